Release 1.2 patch
=================

``release_1_2.patch`` turns the release sources into those of release 1.2, in
which the header's crossing number counts the 3,564 crossings of the orbit and
register 0x09 ``CROSSING_OFFSET`` sets it to the orbit position. It holds the
changes to ``rtl/``, ``tb/``, ``model/``, ``tests/cases/``,
``tests/test_model.py`` and ``design.json``. The sources in the project stay
those of releases 1.0 and 1.1.

``make source-1.2`` copies those sources to ``build/flow/release_1_2`` and
applies the patch there with no fuzz, and the design description of the copy
names its files by their path from the project's root. The release 1.2
sign-off configuration reads that copy. The new vectors in the patch come from
the patched ``model/gen_cases.py``, run in the copy.

The patch is a unified diff against the release tree, made with
``git diff --no-prefix`` in a patched working copy, so ``patch -p0`` applies
it from the copy's root.

Release 1.4 patch
=================

``release_1_4.patch`` turns the release 1.2 sources into those of release
1.4, which adds header bit 25 (crossing number set) and bit 26 (alignment
parity) and the write-only bit 12 of ``CROSSING_OFFSET``. It holds the
changes to ``rtl/``, ``tb/``, ``model/``, ``tests/cases/``,
``tests/test_model.py`` and ``design.json`` against the tree that
``release_1_2.patch`` gives. Every vector file changes with it, since every
frame after an alignment carries the parity and with it another CRC.

``make source-1.4`` copies the release sources to ``build/flow/release_1_4``
and applies ``release_1_2.patch`` and then ``release_1_4.patch`` there, each
with no fuzz. The release 1.4 sign-off configuration reads that copy. The
patch is made with ``git diff --no-prefix`` in a working copy of the patched
release 1.2 tree, after ``python3 model/gen_cases.py`` has been run in it.
