r24: release run of the new layout of release 2.0
=================================================

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 0dcc6cd
(``/work/r24``, beside the working copy), with an empty build folder on its
own disk area and four threads for the layout tools. It built release 1.0
through placement for the frozen start, release 2.0 from synthesis to the
merged GDS with its spare list and views, ran the sign-off of release 2.0
under the release bars with seven jobs and every own check on its database.

Every one of the 27 steps passed, and the verdict was SIGNOFF PASS with
nothing open; the record check compared the 17 figures with
``runs/signoff.csv`` and found them within their bounds::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  frozen       3 of 3 items passed, 100 s
    PASS  mutants      2 of 2 items passed, 1257 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... synth_cells=38587 ... cell_area_um2=7623.9 wire_length_um=4.599e+05 power_mw=39.568
    period_ns=0.891 setup_slack_ns=0.10892 hold_slack_ns=0.011432 timed_endpoints=50140
    SIGNOFF PASS tpg_quadrant_2_0: 31 passed; not applicable: antenna, levels, faults
    make signoff: PASS

The command took 29 minutes, 00:18 to 00:47 UTC; the sign-off run took
1263 s, and the layout stages 107 s (tree) and 207 s (routing). The mutant
draw caught 28 of 30 and 20 of 20 in control logic, with survivors 10 and 11
(``runs/r23_handshake_relayout.rst``). A CI run (``.ci/run`` in a clean
clone of the same commit, empty HOME) shared the machine from 00:18 to 00:24
and ended ``ci: all steps passed`` after 325 s.

The same files
--------------

The final DEF and netlist, the spare list, the chain file, the views (LEF,
pin order, netlist, the four timing models) and the release 1.0 placed DEF
equal those of run r23 byte for byte, the SPEF too without its date line.
The two GDS files have the same size and differ in 1,296 bytes from byte 16
on, the date record of the library header; that was not decoded further.
``runs/r24_hand_off.sha256`` keeps the digests of this run's files for later
compares.

The own checks gave the figures of r23: insertion 278.9 and 270.4 ps, skew
26.1 ps and 11.0 ps at crossings, enable slack +215.1 ps at the sorter gate,
gated share 86.9%, SLVT 1.3%, 72 spare groups of 17 cells, layout check 0
failed, the capture seeds 12, 3617, 4454 and 21287 with every gate seen open
and closed, and 18.3 ps as the largest difference of the views check.
