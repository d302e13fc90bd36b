r20: release 2.0
================

The release run of release 2.0: ``SIGNOFF_JOBS=5 make signoff
SIGNOFF_FLAGS=--release`` in a fresh clone of commit 726eac3 beside the
working copy, with an empty build folder on its own disk area. It rebuilt
releases 1.0 to 1.4 from the copies that ``eco/`` restores, with their
ECOs and views, and release 2.0 from synthesis of the project's sources to
the merged GDS, its spare list and views, ran the six sign-off
configurations under the release bars, two at a time with five jobs each,
and ran every own check on the six databases. Four threads for the layout
tools.

Every build step and every own check passed, and the six verdicts were
SIGNOFF PASS with nothing open; each record check compared its figures with
``runs/signoff.csv`` and found all within their bounds::

    SIGNOFF PASS tpg_quadrant: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS tpg_quadrant_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS tpg_quadrant_2_0: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS tpg_quadrant_1_2: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS tpg_quadrant_1_3: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS tpg_quadrant_1_4: 31 passed; not applicable: antenna, levels, faults

The command ended with ``make signoff: PASS`` after 128 minutes, 05:21 to
07:29 UTC. The sign-off runs took 1829 s (1.0), 1970 s (1.1), 1990 s (2.0),
1862 s (1.2), 1646 s (1.3) and 1736 s (1.4), and the layout stages of
release 2.0 122 s (tree), 276 s (routing) and 84 s (final). A CI run (``.ci/run`` in a clean clone of the same commit, empty
HOME) shared the machine from 05:22 to 05:46 and passed.

The same files
--------------

``scripts/same_files.sh /var/cache/tpg_r16/flow build/flow`` compared the
46 hand-off files of releases 1.0 to 1.4 with those of release run r16, and
every one is equal (SPEF dates aside)::

    same    views_1_4/tpg_quadrant.spef cb31df9833b11597
    same files: PASS, 46 files

The final DEF of release 2.0, its four timing models, its abstract and its
spare list are byte for byte those of the working build of run r19, and so
is the views check's table. The committed views of release 2.0 equal the
rebuilt ones (sign-off rebuilt, 7 of 7).

Sign-off of release 2.0
-----------------------

``signoff/tpg_quadrant_2_0.toml``, in the order printed::

    PASS  rebuilt      7 of 7 items passed
    PASS  lock         2 of 2 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  frozen       3 of 3 items passed
    PASS  crossings    10 of 10 items passed
    PASS  lvs          7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        18 of 18 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        57 of 57 items passed
    PASS  corners      14 of 14 items passed
    PASS  rtl          7 of 7 items passed
    PASS  coverage     4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  constrained  26 of 26 items passed
    PASS  clocks       21 of 21 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          35 of 35 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed
    figures: bench_towers_per_crossing=84 bench_latency_cycles=15 synth_cells=38496
      die_area_um2=32041 core_area_um2=30423 cell_area_um2=7676.4 wire_length_um=4.4223e+05
      power_mw=39.801 period_ns=0.891 setup_slack_ns=0.11273 hold_slack_ns=0.008367
      timed_endpoints=50140 exceptions=17 excepted_endpoints=1691 max_delays_ns=0.891
    SIGNOFF PASS tpg_quadrant_2_0: 31 passed; not applicable: antenna, levels, faults

The goal of setup_slack_ns at least 0.080 passed with 0.113. The spare cell
count has no goal, since sign-off measures no figure that counts spare
cells; ``tb/pending`` holds a row of the project's own for it whose reason
starts with ``tool:``, and ``make cell-report-2.0`` counted 72 groups of 17
cells, two ties each, in its place.

Before and after
----------------

Release 2.0 from r20 against release 1.4 from its release run r16. Sign-off
slack per mode and corner, in ps:

==================  ======================  ======================
mode, corner        release 2.0, setup      release 1.4, setup
                    / hold                  / hold
==================  ======================  ======================
func, SS            +112.7 / +41.6          +43.1 / +18.0
func, TT            +323.2 / +21.1          +250.4 / +7.8
func, FF            +374.2 / +8.4           +303.9 / +4.7
shift, SS           +4731.2 / +41.6         +4757.0 / +18.0
shift, TT           +4805.2 / +21.1         +4823.2 / +7.8
shift, FF           +4846.0 / +8.4          +4859.3 / +4.7
capture, SS         +4731.2 / +41.6         +4757.0 / +17.7
capture, TT         +4805.2 / +21.1         +4823.2 / +7.8
capture, FF         +4846.0 / +8.4          +4859.3 / +3.1
==================  ======================  ======================

================================  ===========================  ==========================
figure                            release 2.0                  release 1.4
================================  ===========================  ==========================
insertion, clk_core and clk_link  278.6 and 272.0 ps           294.7 and 291.1 ps
skew over clk_core regions        26.8 ps                      36.1 ps
skew at crossing registers        11.3 ps                      17.9 ps
enable slack, worst gate          +242.9 ps (crossbar)         +145.6 ps (tower)
gated share of clk_core flops     86.9%                        87.4%
SLVT share                        1.3%                         1.5%
placed standard cells             54,805                       48,082
hold buffers                      10,916                       not counted; 63 delay
                                                               cells of the capture ECO
spare cells                       1,224, 72 groups of 17,      1,152, 72 groups of 16,
                                  none used                    21 used
largest tie fanout                18                           35
utilization (sign-off)            58.4%                        56.6%
cell area                         7,676.4 um2                  7,118.5 um2
wire length                       442,229 um                   453,086 um
power                             39.80 mW                     39.54 mW
static drop (sign-off)            0.38%                        0.38%
views check, largest difference   12.5 ps                      17.0 ps
mutants caught                    29 of 30, 20 of 20           29 of 30, 20 of 20
================================  ===========================  ==========================

The clock, gating, cell, layout and views figures are those of the own
checks in this run, which equal r19's.

What went unchecked
-------------------

* The GDS files were compared with no earlier build, since their structures
  carry the time they were written; sign-off's lvs and drc passed on each.
* The second mutant draw (``--seed 2``) is outside ``make signoff``; its
  figures are those of run r17 on the same sources.
* No top level has read the views of release 2.0.
