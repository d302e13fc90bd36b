r12: release 1.2
================

The release run of release 1.2. We cloned commit 839b281 into a new folder
beside the working copy, with an empty build folder, and ran ``make signoff
SIGNOFF_FLAGS=--release``. It rebuilt release 1.0 from synthesis to the
merged GDS and its views, the capture ECO of release 1.1 and its views, the
patched sources of release 1.2, their synthesis, the register rounds, the
functional ECO and its views, ran the whole sign-off of the three
configurations under the release bars, and ran the project's own checks on
the three databases. Every step passed. The three verdicts were SIGNOFF PASS
with nothing open (``report.json`` of each: release true, nothing left
unrun), and each record check compared 17 figures with ``runs/signoff.csv``
and found all within their bounds.

The machine had been replaced since run r11, with the same tool versions
(``tools/README.rst``). The per-region clock report of the release 1.2
database is byte for byte ``r11_clock_latency_skew.txt``, the views checks
give the worst differences of r10 and r11, and every sign-off figure of the
three configurations equals its row in ``runs/signoff.csv``. The commits
between r11 and r12 added the make target of the picture, a make dependency
of ``make function-patch`` on the placed design (whose chain file it
converts), the CI steps of release 1.2, documents and run records. None of
them changed an input of a stage.

Steps
-----

Four threads for the layout tools and eight cores for each sign-off run
(``build/signoff_run/summary.txt``). The sign-off of each release ran in the
background while the next one was built, and a CI run of the same commit
shared the machine for the first 22 minutes::

    synth                pass       12 s
    floorplan            pass        4 s
    pdn                  pass        4 s
    place                pass       37 s
    cts                  pass      141 s
    route                pass      246 s
    eco                  pass       96 s
    final                pass      107 s
    gds                  pass       20 s
    views                pass       35 s
    clock-report         pass        7 s
    gating-report        pass        6 s
    cell-report          pass        3 s
    scan-sim             pass        6 s
    capture-sim          pass        8 s
    reset-x              pass        6 s
    views-check          pass      253 s
    capture-eco          pass      266 s
    eco-views            pass       50 s
    signoff-1.0          pass     2015 s
    clock-report-eco     pass        6 s
    gating-report-eco    pass        6 s
    cell-report-eco      pass        3 s
    scan-sim-eco         pass        7 s
    capture-sim-eco      pass       10 s
    reset-x-eco          pass       15 s
    eco-views-check      pass      558 s
    source-1.2           pass        1 s
    synth-1.2            pass       15 s
    function-patch       pass       39 s
    function-eco         pass      333 s
    views-1.2            pass       58 s
    equiv-1.2            pass       33 s
    clock-report-1.2     pass        7 s
    gating-report-1.2    pass        5 s
    cell-report-1.2      pass        3 s
    layout-check-1.2     pass       17 s
    scan-sim-1.2         pass       10 s
    capture-sim-1.2      pass       16 s
    reset-x-1.2          pass       18 s
    views-check-1.2      pass      564 s
    signoff-1.1          pass     2175 s
    signoff-1.2          pass     2539 s

The whole command took 124 minutes, against 86 in r11 on the earlier
machine.

Sign-off of release 1.0
-----------------------

``signoff/tpg_quadrant.toml`` on the final database, in the order printed::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 49 s
    PASS  size         2 of 2 items passed, 64 s
    PASS  structure    7 of 7 items passed, 70 s
    PASS  design       14 of 14 items passed, 70 s
    PASS  grid         7 of 7 items passed, 75 s
    PASS  crossings    8 of 8 items passed, 270 s
    PASS  equiv        6 of 6 items passed, 284 s
    PASS  macros       11 of 11 items passed, 400 s
    PASS  bench        18 of 18 items passed, 426 s
    PASS  electrical   19 of 19 items passed, 441 s
    PASS  parasitics   3 of 3 items passed, 447 s
    PASS  slack        39 of 39 items passed, 450 s
    PASS  corners      11 of 11 items passed, 451 s
    PASS  lvs          7 of 7 items passed, 480 s
    PASS  rtl          7 of 7 items passed, 732 s
    PASS  routing      6 of 6 items passed, 1043 s
    PASS  coverage     4 of 4 items passed, 1052 s
    PASS  exceptions   3 of 3 items passed, 1484 s
    PASS  constrained  19 of 19 items passed, 1484 s
    PASS  clocks       16 of 16 items passed, 1485 s
    PASS  sdc          25 of 25 items passed, 1485 s
    PASS  gatesim      24 of 24 items passed, 1625 s
    PASS  power        6 of 6 items passed, 1628 s
    PASS  drc          3 of 3 items passed, 1921 s
    PASS  ir           2 of 2 items passed, 1952 s
    PASS  mutants      2 of 2 items passed, 2006 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_towers_per_crossing=84 bench_latency_cycles=15 synth_cells=38296 die_area_um2=32041 core_area_um2=30423 cell_area_um2=6941.3 wire_length_um=4.462e+05 power_mw=39.481 period_ns=0.891 setup_slack_ns=0.086126 hold_slack_ns=0.005104 timed_endpoints=33044 exceptions=13 excepted_endpoints=1639 max_delays_ns=0.891
    SIGNOFF PASS tpg_quadrant: 30 passed; not applicable: frozen, antenna, levels, faults

Sign-off of release 1.1
-----------------------

``signoff/tpg_quadrant_eco.toml`` on the database of the capture ECO::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 3 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 63 s
    PASS  grid         7 of 7 items passed, 86 s
    PASS  size         2 of 2 items passed, 89 s
    PASS  structure    7 of 7 items passed, 99 s
    PASS  design       14 of 14 items passed, 108 s
    PASS  frozen       6 of 6 items passed, 340 s
    PASS  equiv        6 of 6 items passed, 428 s
    PASS  lvs          7 of 7 items passed, 479 s
    PASS  crossings    10 of 10 items passed, 499 s
    PASS  parasitics   3 of 3 items passed, 657 s
    PASS  electrical   28 of 28 items passed, 658 s
    PASS  corners      14 of 14 items passed, 660 s
    PASS  slack        57 of 57 items passed, 661 s
    PASS  macros       11 of 11 items passed, 1186 s
    PASS  bench        18 of 18 items passed, 1189 s
    PASS  coverage     4 of 4 items passed, 1313 s
    PASS  constrained  26 of 26 items passed, 1403 s
    PASS  clocks       21 of 21 items passed, 1404 s
    PASS  exceptions   3 of 3 items passed, 1404 s
    PASS  sdc          35 of 35 items passed, 1405 s
    PASS  power        6 of 6 items passed, 1470 s
    PASS  rtl          7 of 7 items passed, 1475 s
    PASS  routing      6 of 6 items passed, 1490 s
    PASS  gatesim      24 of 24 items passed, 1735 s
    PASS  ir           2 of 2 items passed, 1796 s
    PASS  drc          3 of 3 items passed, 2060 s
    PASS  mutants      2 of 2 items passed, 2162 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_towers_per_crossing=84 bench_latency_cycles=15 synth_cells=38296 die_area_um2=32041 core_area_um2=30423 cell_area_um2=6945.3 wire_length_um=4.4653e+05 power_mw=39.481 period_ns=0.891 setup_slack_ns=0.086126 hold_slack_ns=0.003014 timed_endpoints=49746 exceptions=17 excepted_endpoints=1639 max_delays_ns=0.891
    SIGNOFF PASS tpg_quadrant_eco: 31 passed; not applicable: antenna, levels, faults

Sign-off of release 1.2
-----------------------

``signoff/tpg_quadrant_1_2.toml`` on the database of the functional ECO::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 3 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 66 s
    PASS  size         2 of 2 items passed, 87 s
    PASS  grid         7 of 7 items passed, 92 s
    PASS  structure    7 of 7 items passed, 98 s
    PASS  design       14 of 14 items passed, 145 s
    PASS  frozen       6 of 6 items passed, 278 s
    PASS  crossings    10 of 10 items passed, 425 s
    PASS  lvs          7 of 7 items passed, 456 s
    PASS  equiv        6 of 6 items passed, 474 s
    PASS  parasitics   3 of 3 items passed, 632 s
    PASS  electrical   28 of 28 items passed, 633 s
    PASS  slack        57 of 57 items passed, 636 s
    PASS  corners      14 of 14 items passed, 636 s
    PASS  macros       11 of 11 items passed, 788 s
    PASS  coverage     4 of 4 items passed, 984 s
    PASS  routing      6 of 6 items passed, 1180 s
    PASS  power        6 of 6 items passed, 1689 s
    PASS  bench        18 of 18 items passed, 1733 s
    PASS  rtl          7 of 7 items passed, 1740 s
    PASS  exceptions   3 of 3 items passed, 1865 s
    PASS  constrained  26 of 26 items passed, 1866 s
    PASS  clocks       21 of 21 items passed, 1866 s
    PASS  sdc          35 of 35 items passed, 1867 s
    PASS  ir           2 of 2 items passed, 2075 s
    PASS  gatesim      24 of 24 items passed, 2311 s
    PASS  drc          3 of 3 items passed, 2403 s
    PASS  mutants      2 of 2 items passed, 2527 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_towers_per_crossing=84 bench_latency_cycles=15 synth_cells=38401 die_area_um2=32041 core_area_um2=30423 cell_area_um2=6974.7 wire_length_um=4.519e+05 power_mw=39.528 period_ns=0.891 setup_slack_ns=0.044043 hold_slack_ns=0.003193 timed_endpoints=49896 exceptions=17 excepted_endpoints=1665 max_delays_ns=0.891
    SIGNOFF PASS tpg_quadrant_1_2: 31 passed; not applicable: antenna, levels, faults

``frozen`` kept pins, pin order, outline, clock tree and the placement of the
start cells, with the 25 new flops and the 242 removed cells that the
configuration lists as exceptions, and found no listed name without a
change: 512 cells added, 242 removed, none resized or moved, 1,659 nets
rerouted. ``goals`` held the added and removed cells to their ceilings of
513 and 242. ``equiv`` and ``rtl`` proved the ECO netlist against the
patched synthesis and the patched RTL. The mutants check caught 29 of 30
drawn mutants of the patched copy and 20 of 20 in control logic. The
survivor is mutant 11, the crossbar's clock gate held open (README, What is
open).

Sign-off slack of release 1.2 in ps, as in run r11:

========  ======  ========  ========
mode      corner  setup     hold
========  ======  ========  ========
func      SS      +44.0     +18.0
func      TT      +251.4    +7.8
func      FF      +304.2    +4.8
shift     SS      +4760.9   +18.0
shift     TT      +4825.9   +7.8
shift     FF      +4861.2   +4.8
capture   SS      +4760.9   +18.0
capture   TT      +4825.9   +7.8
capture   FF      +4861.2   +3.2
========  ======  ========  ========

The worst setup path at SS runs from ``u_slot_control.restart_in`` through
the crossing number's modular add to ``u_slot_control.twr_crossing[8]``, as
in r11.

Own checks
----------

===========================================  ============  ============  ============  ==========
figure                                       release 1.0   release 1.1   release 1.2   limit
===========================================  ============  ============  ============  ==========
clk_core insertion, worst register           294.7 ps      294.7 ps      294.7 ps      350 ps
clk_link insertion, worst register           291.1 ps      291.1 ps      291.1 ps      350 ps
clk_core skew over all regions               36.3 ps       36.3 ps       36.1 ps       80 ps
clk_core to clk_link skew at crossings       18.4 ps       18.4 ps       17.9 ps       80 ps
clk_core flops behind a regional gate        87.7%         87.7%         87.4%         85%
worst enable slack (tower gate)              +170.6 ps     +170.6 ps     +145.7 ps     0
SLVT share of standard cells                 1.4%          1.4%          1.5%          25%
scan shift through the 8 chains              pass          pass          pass
capture pulse against the D pins             pass          pass          pass
no unknown output after each reset           pass          pass          pass          1.1 and 1.2
                                                                                       without
                                                                                       ``scan_out``
timing models against flat timing            16.2 ps       17.2 ps       16.8 ps       20 ps
ECO netlist against the patched RTL                                      equivalent
chains traced in the DEF                                                 pass
===========================================  ============  ============  ============  ==========

Release 1.2 runs ``make equiv-1.2``, ``make layout-check-1.2``, ``make
scan-sim-1.2``, ``make capture-sim-1.2`` (reference: the patched synthesis)
and ``make reset-x-1.2``, the scan items with the ECO's own chain file. The
reset bench skips ``scan_out`` on the layout netlists of releases 1.1 and
1.2, whose chain-end flops are not reset. The worst model differences are
lane input setup at FF (releases 1.0 and 1.2) and ``scan_in`` setup at FF in
mode shift (release 1.1).

Not checked here
----------------

What r11 lists still stands: setup at SS fell from +86.1 to +44.0 ps on the
new path, the gate enables lost about 25 ps through the load on the core
reset's net, the sign-off mutant draw with ``--seed 2`` (not part of ``make
signoff``) leaves seven survivors in release 1.0 logic without better tests,
the capture simulation runs one seed without delays, and the reset bench
does not read 0x09.
