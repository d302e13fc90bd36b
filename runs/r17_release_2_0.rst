r17: release 2.0, the sources, the first layouts and the 1.x chain
==================================================================

Release 2.0 builds the block again in every layer for the chip's second
revision, with the function of release 1.4. Run r17 covers the working runs
that decided its sources, its flow and its settings, on the working build of
commits aa2ca05 to fb53520. Each figure below names the commit or the flow
settings that made it. The fresh-clone run of the same flow is r18.

Sources and the 1.x chain
-------------------------

``rtl/``, ``tb/``, ``model/``, ``tests/cases/`` and ``design.json`` now
hold the release 1.4 function as the release 1.2 and 1.4 patches gave it,
and ``tb/`` and ``tests/cases/`` equal the locked bench and vectors (sign-off
lock, 2 of 2). ``eco/release_1_0.patch`` turns them back into the release 1.0
sources in ``build/flow/release_1_0``, and the 1.2 and 1.4 copies apply it
first. The copies of releases 1.2 and 1.4 came out equal to those of release
run r16 but for the path prefix in their design descriptions, and the
release 1.0 copy equal to the sources of commit 919ed34.

The release 1.0 bench opens ``tests/cases/<test>`` and has no ``+cases``, so
on the first try its configuration ran the release 1.4 vectors and failed
twelve runs on header bit 26 (``seen ...001000bc... expected
...041000bc...``). The copy's design description now names the copy's cases
through ``+test``, and the bench passes 18 of 18 items.

After the 1.x stages had rebuilt from the copies (flow/Makefile changed, so
every stage ran again), ``scripts/same_files.sh`` compared 46 files with the
build of r16: the five DEFs, the spare lists and spare map, and the
abstracts, timing models, pin files, netlists and parasitics of the five
sets of views. All were equal once the SPEF's ``*DATE`` line was left out; a
pin file with one line added failed the comparison. The GDS files differ
only in the time stamps of their structures, as those of r15 and r16 do. The
sign-off runs of releases 1.0 and 1.1 on the copy gave SIGNOFF PASS with 30
and 31 checks, their record rows unchanged.

The crossing number
-------------------

At the TWR slot-0 edge ``twr_crossing`` now takes one of three registers:
``offset_sum`` (``number_count`` plus the offset register, every edge),
``write_sum`` (``number_count`` plus the write data, at the decode edge of an
offset write) or ``number_count`` itself after a ring reset's clear. The
synthesis estimates of the paths, in ps:

=============================================  ===========  ===========
path                                           release 1.4  release 2.0
=============================================  ===========  ===========
into ``twr_crossing``                          -19.5        +176.3
into ``write_sum``                             none         -22.5
into ``offset_sum``                            none         -1.9
from the new registers into ``twr_crossing``   none         +504.9
=============================================  ===========  ===========

Synthesis counts 7,761 registers (38 more) and 38,509 cells. The netlist is
equivalent to the RTL reference. The checker bound to ``slot_control`` held
in every bench run of the RTL, and a copy that takes the write data alone
failed the bench on it (``took 2407``). A copy that ignores the clear passed
the bench, since no locked case clears the offset at the edge before slot 0,
and failed ``make unit-sim-fault``. ``make unit-sim`` passed 123 cases with
3,894 numbers compared. The mutant draws caught 29 of 30 and 20 of 20 (the
default draw, survivor 11) and 29 of 30 and 17 of 20 (``--seed 2``,
survivors 14, 97, 101 and 109, those of release 1.4); no mutant of either
draw fell in the new logic.

First placement
---------------

On the first placement of release 2.0 the worst path at SS with ideal clocks
is ``u_slot_control.busy[9]`` to ``u_sorter.list[512]`` at +48.9 ps, the
family of release 1.1's worst path. The ring data into ``write_sum`` follows
at +84.8 ps. The crossing number is no longer among the worst paths before
the tree.

Layout runs
-----------

=====  ====================================  ===========  ==========  ============  ===========
run    flow                                  setup, SS    hold, FF    enable, SS    RTL
=====  ====================================  ===========  ==========  ============  ===========
1      release 1.0 settings, capture and TT  +39.7 ps     +1.8 ps     n/a           release 1.4
       in every stage
2      setup margin 35 ps, routed hold       +91.7 ps     +8.2 ps     n/a           release 1.4
       margin 22 ps
3      as 2, hold also on global routes      +89.2 ps     +8.7 ps     +185.4 ps     release 1.4
A      as 3, with the V1 change and the      +70.0 ps     +11.4 ps    +123.1 ps     release 2.0
       spare stage
B      as A, setup margin 70 ps, gate        +104.3 ps    +9.3 ps     +252.2 ps     release 2.0
       enables timed 90 ps early in repair
=====  ====================================  ===========  ==========  ============  ===========

Figures are from the final extraction. Runs 1 to 3 had no spare cells. In
run 1 setup repair did nothing once the design met the clock, and global
routes then read the worst paths 29 to 38 ps worse, hence the setup margin.
The router's own extraction read hold at FF 14 ps better than the final
extraction, hence the routed hold margin of 22 ps. Run 3's database gave
SIGNOFF FAIL only on ``record``, with setup +89.5 ps on
``u_config.crossing_offset[1]`` to ``u_slot_control.twr_crossing[5]``, the
path of release 1.4.

In run A the crossing number's add moved into ``offset_sum``, whose ripple
carry through ten full adders from ``number_count[0]`` set +70.0 ps. The
repaired global routes read +54.9 ps, above the margin of 35 ps, so repair
stopped there. The worst gate enable, ``u_gate_lane[10]``, read +123.1 ps
from ``u_reset_core.align_1`` through the core reset's fanout (an INVx2
with 12 loads and 124 ps of slew, then an OR4x1 with 124 ps into the gate),
far above any margin. Run B raised the setup margin to 70 ps and timed the
15 enables against a period 90 ps shorter during repair only. Its figures at
the checks of the final stage are in the table. The spare stage and every
later stage found the 1,224 spare cells unchanged. The same settings ran a
second time from the floorplan on, after a change of comments, and gave the
same spare list, chain file and figures.

Sign-off of run B
-----------------

``signoff run signoff/tpg_quadrant_2_0.toml`` on run B's database passed 30
checks and failed ``record`` alone, since ``runs/signoff.csv`` had no rows
of release 2.0 yet::

    PASS  frozen       3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    10 of 10 items passed
    PASS  slack        57 of 57 items passed
    PASS  rebuilt      7 of 7 items passed
    ERROR record       0 of 1 items passed
    figures: ... setup_slack_ns=0.10496 hold_slack_ns=0.009303 ... power_mw=39.798

================================  ===========================  ==========================
figure                            release 2.0 (r17, run B)     release 1.4 (r16)
================================  ===========================  ==========================
setup, func, SS / TT / FF         +105.0 / +297.0 / +351.9 ps  +43.1 / +250.4 / +303.9 ps
hold, worst (FF)                  +9.3 ps                      +3.1 ps
placed standard cells             55,231                       48,082
cell area                         7,708.5 um2                  7,119 um2
utilization                       58.6%                        not recorded
SLVT share                        1.3%                         1.5%
spare cells                       1,224, 72 groups of 17       1,152, 72 groups of 16
largest tie fanout                18                           35
wire length                       443,516 um                   not recorded
power                             39.80 mW                     39.54 mW
static drop                       0.38%                        0.379%
insertion, clk_core and clk_link  283.1 and 267.9 ps           294.7 and 291.1 ps
skew over clk_core regions        30.5 ps                      36.1 ps
skew at crossings                 8.9 ps                       17.9 ps
enable slack, worst gate          +252.2 ps                    +145.6 ps
gated share                       86.9%                        87.4%
mutants caught                    29 of 30, 20 of 20           29 of 30, 20 of 20
================================  ===========================  ==========================

The clock, gating and cell figures come from ``make clock-report-2.0``,
``gating-report-2.0`` and ``cell-report-2.0``. Run B's database holds
11,232 hold buffers (run 3: 9,771), a fifth of its standard cells, from
closing hold in three modes at three corners with a 22 ps margin on routes.

Own checks of run B
-------------------

* Clock, gating, cell and spare reports pass. The capture seeds, searched
  again on the release 2.0 chain file, are 12, 79, 8190, 8381 and 19725;
  three seeds beside 12 closed no set, four did. Every regional gate is seen
  open and closed.
* Scan shift passes through eight chains of 969 to 970 flops. The reset
  simulation passes on the RTL, with the bound checker, and on the
  synthesized netlist.
* The layout check passes with both new items: 144 spare ties with at most
  18 loads, 6 other ties with at most 18, and the 1,224 spare cells FIXED on
  their listed nets.
* The views have the pins and pin order of release 1.4. The views check
  fails on one item: ``scan_in`` setup at SS in mode shift reads 5716.5 ps in
  the model against 5737.5 ps flat, 21.0 ps apart against 20 ps. The model
  is the pessimistic side. Its early insertion on clk_scan is 206.2 ps
  against 227.5 ps in release 1.4, and its late one 286.3 ps against
  288.7 ps, so the spread from the latest register to the mean, from which
  flat timing counts the budgets, is wider. Lane input setup at SS differs
  by 18.9 ps. Both rest on the tree's spread, and no change to it was tried.
* The drop on the final database is 1.12% (VDD) and 0.81% (VSS), on the
  placed design 0.58% and 0.56%.

What failed or went unchecked
-----------------------------

* The views check of release 2.0, as above.
* The tree's spread on clk_scan was not narrowed. The pad buffers of the
  branch balance are about 20 ps each, so a branch can end about 10 ps off
  the target.
* The hold buffers were not counted per stage, and the HB delay cells,
  which repair may not use, were not tried in their place.
* The capture simulation runs without delays, as in the earlier releases.
