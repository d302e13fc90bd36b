r22: release bars on a replaced machine
=======================================

``SIGNOFF_JOBS=5 make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of
commit b606f92, the commit that names the release run r20, on a machine of
the same kind that replaced the one of r20, with sign-off version 1.6d and an
empty build folder on its own disk area. Four threads for the layout tools.
It rebuilt releases 1.0 to 1.4 from the copies that ``eco/`` restores and
release 2.0 from synthesis, ran the six sign-off configurations under the
release bars and every own check on the six databases.

Every build step and every own check passed, each record check compared its
17 figures with ``runs/signoff.csv`` and found them within their bounds, and
the six verdicts were SIGNOFF PASS with nothing open::

    SIGNOFF PASS tpg_quadrant: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS tpg_quadrant_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS tpg_quadrant_2_0: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS tpg_quadrant_1_2: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS tpg_quadrant_1_3: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS tpg_quadrant_1_4: 31 passed; not applicable: antenna, levels, faults

The command ended with ``make signoff: PASS`` after 106 minutes, 12:36 to
14:23 UTC. The sign-off runs took 1401 s (1.0), 1550 s (1.1), 1670 s (2.0),
1574 s (1.2), 1647 s (1.3) and 1694 s (1.4). A CI run (``.ci/run`` in a clean
clone of the same commit, empty HOME) shared the machine from 12:37 to 12:55
and ended ``ci: all steps passed``.

Release 2.0 gave the figures of r20::

    setup_slack_ns=0.11273 hold_slack_ns=0.008367 power_mw=39.801 cell_area_um2=7676.4
    wire_length_um=4.4223e+05 timed_endpoints=50140 synth_cells=38496

and its own checks the same: worst enable slack +242.9 ps against +145.6 ps
of release 1.4, 72 spare groups of 1,224 cells, 54,805 logic cells, layout
check 0 failed, and 12.53 ps as the largest difference of the views check
(link outputs, func, SS).

The same files
--------------

The reference build of r16 went with the replaced machine, so the 1.x files
were compared with the hashes that runs r18 and r20 printed: the final DEFs
of releases 1.0 and 1.4, the spare map of release 1.4 and the SS timing model
of release 1.4 have the same leading SHA-256 digits (d09b71aabe648b61,
decfd0915ea6b46c, ebe8db0650b6b75e, b47a1d553c3d9256). The other 42 files
were not compared with an earlier build; their record rows and the sign-off
``rebuilt`` check of each configuration passed. The committed views of
release 2.0, its spare list among them, equal the rebuilt ones byte for byte
(SPEF dates aside). ``runs/r22_hand_off.sha256`` keeps the digests of the 46
files of releases 1.0 to 1.4 and ten of release 2.0 from this run, so a later
build can be compared without a reference folder.

The row of the project's own
----------------------------

The row ``spare_cell_count`` in ``tb/pending`` was tried again under sign-off
1.6d: the 110 figures of release 2.0's report.json hold none that counts
spare cells, and the help topics name none, so the row stays with the own
cell report in its place.
