r07: make signoff from a fresh clone
=====================================

We cloned commit 8945483 into a new folder with an empty build folder and ran
``make signoff``. It rebuilt every stage from synthesis to the merged GDS,
ran the whole sign-off and then the project's own checks on the final
database. Every step passed, and the sign-off verdict was SIGNOFF PASS. The
record check compared the run's 17 figures with ``runs/signoff.csv``,
written by run r06 on the working build, and all lay within its bounds. The
final DEF of the clone was the same file as that of run r06, so the build
repeats.

Steps
-----

Four threads for the layout tools and eight cores for sign-off, with the
other jobs running beside it (``build/signoff_run/summary.txt``)::

    synth          pass          9 s
    floorplan      pass          2 s
    pdn            pass          2 s
    place          pass         28 s
    cts            pass         72 s
    route          pass        159 s
    eco            pass         72 s
    final          pass         65 s
    gds            pass         13 s
    signoff        pass       1545 s
    clock-report   pass          4 s
    gating-report  pass          4 s
    cell-report    pass          2 s
    scan-sim       pass          3 s
    reset-x        pass          3 s
    views          pass         18 s
    views-check    pass        123 s

The whole command took 35 minutes.

Sign-off
--------

In the order printed, with the reason of the lock line shortened::

    N/A   lock         [nothing to compare, see below]
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 38 s
    PASS  size         2 of 2 items passed, 48 s
    PASS  structure    7 of 7 items passed, 54 s
    PASS  grid         7 of 7 items passed, 62 s
    PASS  design       14 of 14 items passed, 67 s
    PASS  crossings    8 of 8 items passed, 152 s
    PASS  equiv        6 of 6 items passed, 278 s
    PASS  electrical   19 of 19 items passed, 303 s
    PASS  parasitics   3 of 3 items passed, 304 s
    PASS  slack        39 of 39 items passed, 309 s
    PASS  corners      11 of 11 items passed, 310 s
    PASS  lvs          7 of 7 items passed, 327 s
    PASS  macros       11 of 11 items passed, 333 s
    PASS  coverage     4 of 4 items passed, 529 s
    PASS  rtl          7 of 7 items passed, 731 s
    PASS  bench        18 of 18 items passed, 786 s
    PASS  exceptions   3 of 3 items passed, 866 s
    PASS  clocks       16 of 16 items passed, 866 s
    PASS  constrained  19 of 19 items passed, 866 s
    PASS  sdc          25 of 25 items passed, 867 s
    PASS  routing      6 of 6 items passed, 1060 s
    PASS  power        6 of 6 items passed, 1360 s
    PASS  gatesim      24 of 24 items passed, 1360 s
    PASS  drc          3 of 3 items passed, 1416 s
    PASS  mutants      2 of 2 items passed, 1506 s
    PASS  ir           2 of 2 items passed, 1538 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_towers_per_crossing=84 bench_latency_cycles=15 synth_cells=38296 die_area_um2=32041 core_area_um2=30423 cell_area_um2=6941.3 wire_length_um=4.462e+05 power_mw=39.481 period_ns=0.891 setup_slack_ns=0.086126 hold_slack_ns=0.005104 timed_endpoints=33044 exceptions=13 excepted_endpoints=1639 max_delays_ns=0.891
    SIGNOFF PASS tpg_quadrant: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check had nothing to compare, because the clone stood outside the
folder that holds the locked files. The same limits file passed the lock
check in run r06, in the working copy. The rebuilt check had no
view to hold at this commit. The views built here were committed afterwards
(commit 926c1d9), and a sign-off run of the rebuilt check alone on this build
passed 4 of 4.

Worst setup path at SS, mode func (``timing/func/SS/setup.rpt``, slack
+86.1 ps). It runs from the slot control's busy flags to the sorter's list
register, clocked from tap E2 and captured behind the sorter gate::

    Startpoint: u_slot_control.busy[9]$_DFF_P_ (clk_core)
    Endpoint: u_sorter.list[384]$_DFF_P_ (clk_core)
      0.2938 ^ u_slot_control.busy[9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.4875 v _48427_/Y (INVx11_ASAP7_75t_L)          fanout 28
      0.7436 ^ _57551_/Y (MAJx2_ASAP7_75t_L)
      0.8782 ^ _57890_/Y (OR2x6_ASAP7_75t_L)           fanout 23
      1.0199 v u_sorter.list[384]$_DFF_P_/D             data arrival time
      1.1290 ^ u_sorter.list[384]$_DFF_P_/CLK           capture clock
     -0.0270   clock uncertainty
      0.0215   clock reconvergence pessimism
     -0.0174   library setup time
      0.0861   slack (MET)

Worst hold path at FF, mode func (``timing/func/FF/hold.rpt``, slack
+5.1 ps). A scan connection from the tower region to the sorter region, whose
capture clock passes the sorter gate 34 ps after the launch passes the tower
gate::

    Startpoint: u_tower.total_ts3[21]$_DFF_P_ (clk_core)
    Endpoint: u_sorter.done_list[150]$_DFFE_PP_ (clk_core)
      0.1491 ^ u_tower.total_ts3[21]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.1874 v u_sorter.done_list[150]$_DFFE_PP_/SI     data arrival time
      0.1819 ^ u_sorter.done_list[150]$_DFFE_PP_/CLK    capture clock
      0.0080   clock uncertainty
     -0.0126   clock reconvergence pessimism
      0.0050   library hold time
      0.0051   slack (MET)

Own checks
----------

From ``build/flow/reports/*_final.rpt``, ``build/flow/scan_sim`` and
``build/flow/reset_x`` of the clone:

==========================================  ==============  ===================
figure                                      result          limit
==========================================  ==============  ===================
clk_core insertion, worst register          294.7 ps        350 ps
clk_link insertion, worst register          291.1 ps        350 ps
clk_core skew over all regions              36.3 ps         80 ps
clk_core to clk_link skew at crossings      18.4 ps         80 ps
clk_core flops behind a regional gate       87.7%           85%
worst enable slack (tower gate)             +170.6 ps       0
SLVT share of standard cells                1.4%            25%
scan shift through 8 chains (960, 961)      pass
no unknown output after each reset          pass            RTL and netlist
==========================================  ==============  ===================

The layout reports now read the final SPEF of OpenROAD's extraction (run
r06). On r05, with the router's extraction, the skew over the regions read
25.2 ps. The per-region report of this run equals that of the release run, ``r08_clock_latency_skew.txt``.

Views check (``build/flow/views_check/views_check.rpt``), slacks in ps, the
model's figure less the flat one:

=============  ======  ==========  ==========  ============  ===========
group          corner  setup diff  hold diff   model setup   model hold
=============  ======  ==========  ==========  ============  ===========
lane_inputs    SS      -10.16      -3.31       133.44        13.96
ring_inputs    SS      +3.96       +2.65       9022.78       50.53
resets         SS      -10.09                  850.00
link_outputs   SS      -14.08      +14.33      775.08        96.76
ring_outputs   SS      -11.35      -3.51       9690.11       148.71
scan_outputs   SS      +7.82       +1.24       220.39        114.86
lane_inputs    FF      -16.21      -4.47       286.90        3.32
ring_inputs    FF      +1.83       +1.95       9465.75       19.07
resets         FF      -5.19                   869.53
link_outputs   FF      -8.65       +13.41      862.81        51.85
ring_outputs   FF      -6.75       -3.21       9831.09       71.37
scan_outputs   FF      +14.28      +2.85       369.27        55.56
=============  ======  ==========  ==========  ============  ===========

The largest difference is 16.2 ps against the 20 ps tolerance (lane inputs,
setup at FF). The scan inputs have no arc in either view. The check was seen
failing on two broken copies of the SS model of the r05 database, made in the
build folder: without the arcs of ``ring_out_data`` it printed ``FAIL
ring_outputs SS hold: model 229.99 ps, flat 152.65 ps, difference +77.34 ps
beyond 20.0 ps``, and with the clock-to-output tables of ``link_data``
scaled by 1.05 it printed ``FAIL link_outputs SS setup: model 748.94 ps,
flat 786.40 ps, difference -37.46 ps beyond 20.0 ps``. Both exited non-zero.

Not checked
-----------

- The lock and rebuilt checks, for the reasons above.
- Paths through the SRAMs rest on their typical timing views with a 10%
  derate.
- The shift mode is not in the timing models, so the views check covers mode
  func only.
