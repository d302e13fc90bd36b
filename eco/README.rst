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
