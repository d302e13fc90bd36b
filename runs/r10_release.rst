r10: release 1.1
================

The release run of release 1.1. We cloned commit 013a737 into a new folder
beside the working copy, with an empty build folder, and ran ``make signoff
SIGNOFF_FLAGS=--release``. It rebuilt release 1.0 from synthesis to the
merged GDS and its views, the capture ECO and the views of release 1.1, ran
the whole sign-off of both configurations under the release bars and then
the project's own checks on both databases. Every step passed. Both verdicts
were SIGNOFF PASS with nothing open (``report.json``: release true, nothing
left unrun), and both record checks compared 17 figures with
``runs/signoff.csv`` and found all within their bounds.

The final DEF of release 1.0, the ECO's DEF, the views of release 1.1 and
the per-region clock report of the ECO database are the same files as those
of run r09. The commits between r09 and r10 added the CI steps and the make
target of the early sign-off of release 1.1, documents and run records, and
changed no input of the layout.

Steps
-----

Four threads for the layout tools and eight cores for each sign-off run
(``build/signoff_run/summary.txt``)::

    synth                pass        9 s
    floorplan            pass        3 s
    pdn                  pass        2 s
    place                pass       27 s
    cts                  pass       75 s
    route                pass      142 s
    eco                  pass       52 s
    final                pass       61 s
    gds                  pass       11 s
    views                pass       19 s
    clock-report         pass        4 s
    gating-report        pass        4 s
    cell-report          pass        2 s
    scan-sim             pass        3 s
    capture-sim          pass        4 s
    reset-x              pass        4 s
    views-check          pass      137 s
    capture-eco          pass      152 s
    eco-views            pass       35 s
    signoff-1.0          pass     1424 s
    signoff-1.1          pass     1657 s
    clock-report-eco     pass        5 s
    gating-report-eco    pass        3 s
    cell-report-eco      pass        3 s
    scan-sim-eco         pass        3 s
    capture-sim-eco      pass        5 s
    reset-x-eco          pass        7 s
    eco-views-check      pass      374 s

The whole command took 65 minutes.

Sign-off of release 1.0
-----------------------

``signoff/tpg_quadrant.toml`` on the final database, in the order printed::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 32 s
    PASS  size         2 of 2 items passed, 43 s
    PASS  structure    7 of 7 items passed, 49 s
    PASS  grid         7 of 7 items passed, 50 s
    PASS  design       14 of 14 items passed, 61 s
    PASS  equiv        6 of 6 items passed, 128 s
    PASS  lvs          7 of 7 items passed, 197 s
    PASS  electrical   19 of 19 items passed, 235 s
    PASS  parasitics   3 of 3 items passed, 238 s
    PASS  corners      11 of 11 items passed, 239 s
    PASS  slack        39 of 39 items passed, 239 s
    PASS  crossings    8 of 8 items passed, 334 s
    PASS  coverage     4 of 4 items passed, 436 s
    PASS  macros       11 of 11 items passed, 518 s
    PASS  bench        18 of 18 items passed, 695 s
    PASS  exceptions   3 of 3 items passed, 709 s
    PASS  clocks       16 of 16 items passed, 709 s
    PASS  constrained  19 of 19 items passed, 709 s
    PASS  sdc          25 of 25 items passed, 709 s
    PASS  routing      6 of 6 items passed, 927 s
    PASS  rtl          7 of 7 items passed, 1004 s
    PASS  power        6 of 6 items passed, 1104 s
    PASS  gatesim      24 of 24 items passed, 1307 s
    PASS  drc          3 of 3 items passed, 1342 s
    PASS  ir           2 of 2 items passed, 1395 s
    PASS  mutants      2 of 2 items passed, 1417 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_towers_per_crossing=84 bench_latency_cycles=15 synth_cells=38296 die_area_um2=32041 core_area_um2=30423 cell_area_um2=6941.3 wire_length_um=4.462e+05 power_mw=39.481 period_ns=0.891 setup_slack_ns=0.086126 hold_slack_ns=0.005104 timed_endpoints=33044 exceptions=13 excepted_endpoints=1639 max_delays_ns=0.891
    SIGNOFF PASS tpg_quadrant: 30 passed; not applicable: frozen, antenna, levels, faults

The same 30 checks passed as in run r08. The capture entries of the locked
limits are optional, and this configuration has no mode capture, so the
``sdc`` check noted that they match no mode.

Sign-off of release 1.1
-----------------------

``signoff/tpg_quadrant_eco.toml`` on the ECO database::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 42 s
    PASS  size         2 of 2 items passed, 63 s
    PASS  grid         7 of 7 items passed, 64 s
    PASS  structure    7 of 7 items passed, 73 s
    PASS  design       14 of 14 items passed, 78 s
    PASS  frozen       6 of 6 items passed, 231 s
    PASS  equiv        6 of 6 items passed, 256 s
    PASS  crossings    10 of 10 items passed, 316 s
    PASS  lvs          7 of 7 items passed, 337 s
    PASS  electrical   28 of 28 items passed, 506 s
    PASS  parasitics   3 of 3 items passed, 511 s
    PASS  corners      14 of 14 items passed, 512 s
    PASS  slack        57 of 57 items passed, 513 s
    PASS  macros       11 of 11 items passed, 634 s
    PASS  bench        18 of 18 items passed, 677 s
    PASS  coverage     4 of 4 items passed, 1100 s
    PASS  routing      6 of 6 items passed, 1111 s
    PASS  exceptions   3 of 3 items passed, 1145 s
    PASS  clocks       21 of 21 items passed, 1145 s
    PASS  constrained  26 of 26 items passed, 1145 s
    PASS  sdc          35 of 35 items passed, 1146 s
    PASS  rtl          7 of 7 items passed, 1202 s
    PASS  gatesim      24 of 24 items passed, 1383 s
    PASS  power        6 of 6 items passed, 1461 s
    PASS  drc          3 of 3 items passed, 1514 s
    PASS  mutants      2 of 2 items passed, 1587 s
    PASS  ir           2 of 2 items passed, 1648 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_towers_per_crossing=84 bench_latency_cycles=15 synth_cells=38296 die_area_um2=32041 core_area_um2=30423 cell_area_um2=6945.3 wire_length_um=4.4653e+05 power_mw=39.481 period_ns=0.891 setup_slack_ns=0.086126 hold_slack_ns=0.003014 timed_endpoints=49746 exceptions=17 excepted_endpoints=1639 max_delays_ns=0.891
    SIGNOFF PASS tpg_quadrant_eco: 31 passed; not applicable: antenna, levels, faults

``frozen`` kept pins, pin order, outline, clock tree, the placement of the
start cells and the logic apart from the added buffers: 63 cells added, none
resized, removed or moved, 158 nets rerouted. ``goals`` held capture hold at
every corner and the 63 added cells to their bounds. The mutants check
caught 29 of 30 drawn mutants and 20 of 20 in control logic. The survivor
is mutant 11, the crossbar's clock gate held open (README, What is open).

Worst capture hold path at FF (``timing/capture/FF/hold.rpt``, slack
+3.0 ps), a lane input register that needed no delay cell::

    Startpoint: lane_data[135] (input port clocked by clk_scan)
    Endpoint: g_lane[8].u_lane.in_word[7]$_DFF_P_ (clk_scan)
      0.1498 ^ u_crossbar.previous_level1[332]$_DFF_P_/CLK  mean arrival
      0.1498 v input external delay
      0.1668 v input5185/Y (BUFx2_ASAP7_75t_L)
      0.1931 v _46607_/Y (AND2x2_ASAP7_75t_L)
      0.1937 v g_lane[8].u_lane.in_word[7]$_DFF_P_/D    data arrival time
      0.1777 ^ g_lane[8].u_lane.in_word[7]$_DFF_P_/CLK  capture clock
      0.0080   clock uncertainty
      0.0050   library hold time
      0.0030   slack (MET)

The worst setup path at SS is the func path of release 1.0 (run r08), at
+86.1 ps.

Own checks
----------

==========================================  ==============  ==============  ===================
figure                                      release 1.0     release 1.1     limit
==========================================  ==============  ==============  ===================
clk_core insertion, worst register          294.7 ps        294.7 ps        350 ps
clk_link insertion, worst register          291.1 ps        291.1 ps        350 ps
clk_core skew over all regions              36.3 ps         36.3 ps         80 ps
clk_core to clk_link skew at crossings      18.4 ps         18.4 ps         80 ps
clk_core flops behind a regional gate       87.7%           87.7%           85%
worst enable slack (tower gate)             +170.6 ps       +170.6 ps       0
SLVT share of standard cells                1.4%            1.4%            25%
scan shift through 8 chains (960, 961)      pass            pass
capture pulse, 7,687 flops                  pass            pass, as 1.0
no unknown output after each reset          pass            pass            release 1.1 without
                                                                            ``scan_out``
timing models against flat timing           16.2 ps         17.2 ps         20 ps
==========================================  ==============  ==============  ===================

The per-region insertion and skew report of the ECO database is
``r10_clock_latency_skew.txt``. The views check tables are in
``doc/integration.rst``.

Not checked here
----------------

What r09 lists still stands: the two func setup figures that sign-off reads
1.0 and 0.3 ps lower on the ECO database, the capture simulation without
delays, the reset simulation of the ECO netlist without ``scan_out``, and
the test models' arcs to the functional outputs.
