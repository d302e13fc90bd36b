r08: release 1.0
=================

The release run. We cloned commit a2c95b6 into a new folder beside the
working copy, with an empty build folder, and ran ``make signoff
SIGNOFF_FLAGS=--release``. It rebuilt every stage from synthesis to the
merged GDS and the hand-off views, ran the whole sign-off under the release
bars and then the project's own checks on the final database. Every step
passed, and the verdict was SIGNOFF PASS with nothing open (``report.json``:
release true, nothing left unrun). The record check compared the 17 figures
with ``runs/signoff.csv`` and all lay within its bounds.

The final DEF, the sign-off timing reports, the per-region clock report and
the views check report of this run are the same files as those of run r07,
which ran from commit 8945483 in another folder. The commits between them
added the views, the ``[[rebuilt]]`` entries, documents and the order of the
steps, and changed no input of the layout.

Steps
-----

Four threads for the layout tools and eight cores for sign-off
(``build/signoff_run/summary.txt``)::

    synth          pass          9 s
    floorplan      pass          3 s
    pdn            pass          2 s
    place          pass         23 s
    cts            pass         71 s
    route          pass        156 s
    eco            pass         56 s
    final          pass         64 s
    gds            pass         13 s
    views          pass         20 s
    signoff        pass       1453 s
    clock-report   pass          4 s
    gating-report  pass          4 s
    cell-report    pass          2 s
    scan-sim       pass          3 s
    reset-x        pass          4 s
    views-check    pass        136 s

The whole command took 34 minutes.

Sign-off
--------

In the order printed::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 39 s
    PASS  size         2 of 2 items passed, 52 s
    PASS  structure    7 of 7 items passed, 57 s
    PASS  design       14 of 14 items passed, 62 s
    PASS  grid         7 of 7 items passed, 62 s
    PASS  crossings    8 of 8 items passed, 171 s
    PASS  coverage     4 of 4 items passed, 208 s
    PASS  equiv        6 of 6 items passed, 236 s
    PASS  macros       11 of 11 items passed, 238 s
    PASS  lvs          7 of 7 items passed, 277 s
    PASS  bench        18 of 18 items passed, 290 s
    PASS  electrical   19 of 19 items passed, 451 s
    PASS  parasitics   3 of 3 items passed, 451 s
    PASS  corners      11 of 11 items passed, 452 s
    PASS  slack        39 of 39 items passed, 452 s
    PASS  rtl          7 of 7 items passed, 462 s
    PASS  routing      6 of 6 items passed, 918 s
    PASS  constrained  19 of 19 items passed, 965 s
    PASS  clocks       16 of 16 items passed, 965 s
    PASS  exceptions   3 of 3 items passed, 965 s
    PASS  sdc          25 of 25 items passed, 965 s
    PASS  power        6 of 6 items passed, 1203 s
    PASS  gatesim      24 of 24 items passed, 1309 s
    PASS  drc          3 of 3 items passed, 1380 s
    PASS  ir           2 of 2 items passed, 1420 s
    PASS  mutants      2 of 2 items passed, 1446 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_towers_per_crossing=84 bench_latency_cycles=15 synth_cells=38296 die_area_um2=32041 core_area_um2=30423 cell_area_um2=6941.3 wire_length_um=4.462e+05 power_mw=39.481 period_ns=0.891 setup_slack_ns=0.086126 hold_slack_ns=0.005104 timed_endpoints=33044 exceptions=13 excepted_endpoints=1639 max_delays_ns=0.891
    SIGNOFF PASS tpg_quadrant: 30 passed; not applicable: frozen, antenna, levels, faults

The four checks that did not apply, and why, are listed in the README. The
mutants check caught 29 of 30 drawn mutants and 20 of 20 in control logic.
The one survivor holds the crossbar's clock gate open (README, What is open).

Worst setup path at SS, mode func (``timing/func/SS/setup.rpt``, slack
+86.1 ps), from the slot control's busy flags to the sorter's list register::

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
+5.1 ps), a scan connection from the tower region into the sorter region::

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
timing models against flat timing           16.2 ps         20 ps
==========================================  ==============  ===================

The per-region insertion and skew report is ``r08_clock_latency_skew.txt``,
and the views check table is in ``r07_make_signoff.rst`` and
``doc/integration.rst``.

Not checked
-----------

- Paths through the SRAMs rest on their typical timing views with a 10%
  derate, so their slack, the timing models there and the power are
  estimates.
- The timing models hold mode func only.
- No top level has placed the views.
