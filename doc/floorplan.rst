Floorplan and clocking
======================

The block is laid out along its data flow. Lane data enters on the west edge, is linearized in twelve
LUT SRAMs that line the south and north edges, crosses the geometry crossbar in the centre and leaves
the tower builder, sorter and framer on the east edge. Clocks, resets, the ring and scan enter at the
north centre, where the north row of SRAMs leaves an opening.

The figures in this note come from run r05 (``runs/r05_full_flow.rst``), the whole flow from the
synthesis of the frozen RTL (38,309 cells, 7,695 registers) to the GDS.

Outline
-------

The core follows from 52% utilization of cells and macros at the first synthesis, with a 2:1 aspect
ratio from west to east. The outline is frozen at RTL freeze by setting ``frozen_cell_area`` in
``flow/settings.tcl`` to the cell area of that synthesis, so later netlists do not move it.

=============================  ===============================================
quantity                       run r05
=============================  ===============================================
cell area (LEF, as mapped)     5,713.2 um\ :sup:`2`
macro area                     12 x 16.72 x 42 + 33.25 x 46.8 = 9,983.0 um\ :sup:`2`
core area at 52%               15,696.2 / 0.52 = 30,185 um\ :sup:`2`
core height                    122.85 um, rounded up to 123.12 um (57 x 2.16)
core width                     the north row binds (below): 247.104 um
utilization of the outline     51.59%
core                           247.104 x 123.120 um
die                            251.424 x 127.440 um (core margin 2.16 um)
=============================  ===============================================

The height moves in steps of 2.16 um, which is eight rows and a whole number of M4 tracks, so that
the north SRAMs, flush with the top of the core, keep their M4 pins on track. The width moves in steps
of 0.432 um (eight sites, nine M4 tracks). The margin of 2.16 um puts the core origin on the same
grids. It holds only pin escapes, because the grid is fed from bumps above the block and there is no
supply ring.

The north row sets the least width. It holds three channels and two LUT pairs on each side of the
opening, so with a pair width p = 2 x 16.72 + 0.216 = 33.656 um::

    W >= 2 (3 x 14 + 2 p) + 28 = 246.6 um

The width from utilization is 245.2 um, so the north row binds and the utilization of the outline is
51.59%, just under the 52% of the plan. The outline is frozen at these figures.

SRAM placement
--------------

The LUT SRAMs (fakeram_256x64, 16.72 x 42 um) carry all their pins on the left edge in M4. They stand
in back-to-back pairs, R0 then MY, so that each pin edge faces a lane channel. Lanes 0 to 5 sit on the
south edge and lanes 6 to 11 on the north edge, both flush with the core. A pair has a gap of 0.216 um
between the backs of its two SRAMs, because two abutting obstructions on M1 to M4 break the wide-metal
spacing.

The channel width comes from the north row and is used in both rows::

    c = (W/2 - 28/2 - 2 p) / 3 = 14.08 um, on the site grid 14.04 um

The north opening is then W - 6c - 4p = 28.24 um, centred on the core. The third north pair (lanes 10
and 11) moves east of the opening, beside the crossbar. The map SRAM (fakeram7_64x256, 33.25 x 46.8 um)
sits on the south edge east of lane 5, turned MY so that its pins face east towards the select
registers of the crossbar and the open area above and beside it.

=========  ============  ========  ======  =========
SRAM       x (um)        y (um)    orient  pin edge
=========  ============  ========  ======  =========
lane 0     16.200        2.160     R0      west
lane 1     33.136        2.160     MY      east
lane 2     63.896        2.160     R0      west
lane 3     80.832        2.160     MY      east
lane 4     111.592       2.160     R0      west
lane 5     128.528       2.160     MY      east
lane 6     16.200        83.280    R0      west
lane 7     33.136        83.280    MY      east
lane 8     63.896        83.280    R0      west
lane 9     80.832        83.280    MY      east
lane 10    139.832       83.280    R0      west
lane 11    156.768       83.280    MY      east
map        159.288       2.160     MY      east
=========  ============  ========  ======  =========

Between the rows, a middle band of 41.28 um (y from 44.16 to 85.44 um) carries the lane words east to
the crossbar and holds the clock trunk. The map reaches 4.8 um into it. East of the map, 57.4 um of the
core width is left for the tower builder, sorter and framer.

Pins
----

Pins are placed on the die edge by ``scripts/floorplan.py`` and snapped to the routing tracks.

=========  ==============================================  =======  =====================================
side       ports                                           layer    order
=========  ==============================================  =======  =====================================
west       ``lane_data``, ``lane_mark`` (204)              M4       lane 0 at the south, each lane's 16
                                                                    data bits then its marker, 0.60 um
east       ``link_data`` (160)                             M4       bit 0 at the south, 0.77 um
north      clocks, resets, ``ring_*``, ``scan_*`` (43)     M5       0.576 um, inside the opening, ring
                                                                    west, clocks and resets in the
                                                                    middle, scan east
=========  ==============================================  =======  =====================================

No pin is placed on the south edge. The placer puts each lane's input register between its pins and
its LUT. Lane 11's input register lies well inside the core, on the way to its LUT east of the opening.

Keep-outs and taps
------------------

* Rows are cut back 1.08 um from every SRAM edge, so no cell touches an SRAM.
* Tap cells (TAPCELL_ASAP7_75t_L) are placed every 25 um, and the same cell closes both ends of every
  row piece. A lane channel row is about 12 um long, so every cell lies well within the 30 um rule of
  ASAP7.
* Each lane channel carries a partial placement blockage of 70%. A channel takes 139 pins on each of
  its two edges, and the blockage keeps out a third of the logic that the placer put there without it
  (412 against 621 um\ :sup:`2` in a trial global placement). The blockages
  stop short of the end caps, which are fixed.
* The north opening has no blockage, because the control logic and the root of the clock tree belong
  there.

Power grid
----------

The grid runs from the M1 and M2 rails to an M8 and M9 mesh, and is fed only at the bumps. Signals
keep to M2 to M7. M7 carries only minimum-width supply straps that join M6 to M8.

=====  =========  ==================  ===================================================
layer  width      pitch of each net   role
=====  =========  ==================  ===================================================
M1/M2  0.018 um   0.54 um (rows)      rails along the cell rows
M5     0.12 um    5.4 um              vertical straps over the core and the SRAMs
M6     0.288 um   5.4 um              horizontal straps
M7     0.032 um   1.28 um             vertical, joining M6 to M8, one track in twenty
M8     1.6 um     5.4 um              horizontal, each strap over the M6 strap of its net
M9     1.6 um     5.4 um              vertical
=====  =========  ==================  ===================================================

VDD and VSS alternate every 2.7 um on M5, M6, M8 and M9. The vias are:

* M2 to M5 stacks at every crossing of a rail with a strap of its net, and M5 to M6 at every crossing.
* M6 to M7 and M7 to M8 at every crossing of the thin M7 straps with the M6 and M8 straps of their
  net, with a cut pitch of 0.078 um for the V6 spacing rule. The M7 straps run to the die edge, so
  that no cut sits at the end of a strap.
* A first grid joined M6 to M8 by single stacked cuts and kept M7 free. Their M7 landings were 32 nm
  tall, and the rule deck asks 44 nm of every M7 shape (M7.W.5, 3,748 markers at sign-off), so the
  thin straps replaced them.
* M8 to M9 at every crossing, with a cut pitch of 0.114 um.
* The SRAM supply pins are M4 bars across each macro, and the M5 straps that run over them take vias
  to every bar of their net.

Each rail has its own bump lattice with a pitch of 50 um, and VSS is offset from VDD by 25 um in x and
in y. The lattice is centred on the die, and only bumps whose 16 um pad lies fully on the die feed it.
Each pad is modelled as pins of its net on the M9 straps of that net under the pad outline, so the
grid is fed there and nowhere else.

=====  =====================================  ===============  =======
rail   columns x (um)                         rows y (um)      bumps
=====  =====================================  ===============  =======
VDD    13.21, 63.21, 113.21, 163.21, 213.21   13.72, 63.72,    15
                                              113.72
VSS    38.21, 88.21, 138.21, 188.21, 238.21   38.72, 88.72     10
=====  =====================================  ===============  =======

Static drop
-----------

``flow/ir.tcl`` solves the grid of the placed design at TT (0.7 V). Every LUT SRAM draws 2.5 mW and
the map SRAM 4 mW, and every other net switches 0.2 times per core period until the workload gives its
own activity. Activity propagated from the inputs is no substitute, since it piles up in the CRC and
adder trees and gave 256 mW of combinational power, against 34 mW for all thirteen SRAMs.

Before the tree is built, each clock net is a single wire from its root or gate to all of its sinks,
so all of its switching power sits in that one driver (0.6 mW in the crossbar gate). With the power
left there, a trial on the same netlist read 4.7% at the crossbar gate and at the core clock root. The
drop stage therefore gives each clock driver its own internal and leakage power and spreads the
switching power over the sinks, where the leaf buffers will be. The sign-off drop, with the workload's
own activity, is in the run records.

The limit is 3% of the supply on each rail.

====================================  ================  ================  ==============
grid, trial on an earlier netlist     VDD drop          VSS drop          note
====================================  ================  ================  ==============
M9 every 10.8 um per net              7.34 mV, 1.05%    5.54 mV, 0.79%
M8 and M9 every 10.8 um per net       8.95 mV, 1.28%    7.66 mV, 1.09%
M9 every 5.4 um per net               6.47 mV, 0.92%    4.03 mV, 0.58%    chosen
as chosen, M5 every 2.7 um per net    2.33 mV, 0.33%    3.10 mV, 0.44%
====================================  ================  ================  ==============

The chosen grid, with the M7 straps, gave 0.84% on VDD and 0.51% on VSS on the placed design of run
r05 (``make ir``), at a total of 61.3 mW, of which 34 mW is in the SRAMs. Denser M5 straps would cut the drop to a third, but
they would take twice the M5 tracks from the crossbar's vertical routes, and the margin is already
wide. M8 and M9 carry no signal, so they are used densely.

Scan flops
----------

The floorplan stage replaces every DFFHQN with the SDFH of the same drive and threshold, ties SE to
``scan_en`` and leaves SI open for stitching after the first global placement. The reset
synchronizers use DFFASRHQN, which keeps its asynchronous clear, has no scan twin and is left alone.
In run r05, 7,687 flops were replaced and 8 synchronizer flops kept. Eight chains of 960 and 961
flops are stitched by location after global placement, split by clock domain with a lockup latch where
a chain passes from clk_ring or clk_link to clk_core.

Placement
---------

Placement is timing driven at a target density of 0.62, followed by ``repair_design`` and detailed
placement. ``scan_en`` is under case analysis in mode ``func``, so its net is buffered only because
repair is told to include such ports. Repair and sizing use LVT and SLVT cells. Signals are routed on
M2 to M7, clock nets from M4 to M7.

The timing report at SS takes the derates and uncertainty of the constraints, with the clock gates and
scan flops in place. Clocks are ideal, with an estimated insertion latency of 300 ps on every clock.
Port budgets count from the mean arrival at the registers, so the estimate moves no slack before the
tree exists.

=============================  ======================================================
run r05, placed                result
=============================  ======================================================
utilization after placement    54.8% (cells, taps and SRAMs over the core)
setup at SS                    WNS +43.3 ps, TNS 0 (ideal clocks)
hold at SS (ideal clocks)      +25.0 ps
=============================  ======================================================

Clocking
--------

The four clocks enter at the north centre, in the opening. Each goes through a port buffer and its
root mux, which selects clk_scan in mode ``shift``, to a root buffer just below the pins. The
clk_core and clk_link trunks drop on M7 to the middle band at y = 64.8 um and run west and east on M6,
with trunk buffers at taps from x = 9 to 232 um. Double width is not legal on M6 and M7 of this kit
(the width table steps from 0.032 to 0.16 um, and the router tapers a double-width wire back), so the
trunk uses 0.16 um wires with 0.072 um spacing.

Each of the 15 regional gates sits at the trunk tap nearest the middle of its registers, not at the
root, so that an enable is due only one subtree delay early. The placed regions straddle the trunk,
because every lane's window registers sit near the centre, so the lane gates sit at the west, centre
and east taps rather than at the mouths of their channels: mouths made the lane trees 15 to 20 ps
longer. Below each tap and each gate the tree builder makes a local tree of SLVT buffers, and a
script pads every branch to the mean arrival of the latest one at SS. The framer, the control logic
and the ring node hang on the trunk without a gate. The SRAM clock pins are taken off before the tree
is built and hung on their region's register tree afterwards, each through its own buffer.

The clock tree is in SLVT cells, since an LVT tree gave 380 ps of insertion against the limit of
350 ps. The figures below come from ``make clock-report`` and ``make gating-report`` on the final
database of run r05, at SS with the extracted parasitics.

===============================================  ================  ==============================
budget                                           limit             run r05, final
===============================================  ================  ==============================
insertion delay, clk_core                        350 ps at most    294.3 ps (worst register)
insertion delay, clk_link                        350 ps at most    292.4 ps
skew over the clk_core regions                   80 ps at most     25.2 ps
skew between clk_core and clk_link at crossing   80 ps at most     19.8 ps
registers
share of clk_core flops behind a regional gate   85% at least      87.7% (6,309 of 7,193)
enable slack at every regional gate              0 or more         +156.0 ps (tower)
===============================================  ================  ==============================

The crossbar gate drives 2,620 flops and the map SRAM, the tower gate 1,553, the sorter gate 1,104 and
each lane gate 86 flops and its LUT. 884 clk_core flops hang on the ungated trunk: the framer, the
slot control, the configuration block's state and the synchronizers.

Spare cells
-----------

Release 1.3 adds groups of spare cells, so that a later logic change can be made in metal and vias
alone once the chip has frozen the block's base layers. A group stands at each point of a grid over
the core. For a cell anywhere in a grid cell, the nearest point is at most half a pitch away in x
and half a pitch in y, so a route of x gap plus y gap from any logic cell to a group is at most
(pitch_x + pitch_y) / 2. With pitches of about 20 um that is about 20 um::

    columns = round(247.104 / 20) = 12, pitch_x = 20.592 um
    rows    = round(123.120 / 20) = 6,  pitch_y = 20.520 um
    groups  = 12 x 6 = 72, bound (20.592 + 20.520) / 2 = 20.56 um

A point that falls on an SRAM or its halo is moved straight out of the SRAM to the nearest free row,
1 um beyond the halo, and none is dropped. That moves 20 of the 72 points, most of them into the lane
channels beside the LUT pairs, so every one of the seven lane channels holds two to five groups. A
grid over the free area alone would need about 50 groups, but it would leave the channels and the
rows along the SRAM edges without one.

Each group holds 16 LVT cells in strengths that the design already uses: two INVx2, one BUFx4, two
NAND2x1, two NOR2x1, one AND2x2, three XOR2x1, two AO22x1, one OA22x2, one SDFHx1 and the TIELOx1
that ties every input of the group. Outputs are open. The 72 groups take 1,152 cells and 143.8 um\
:sup:`2`, 0.47 points of the core. The spare flop has D, SI, SE and its clock pin tied low, so it is
on no chain and no clock tree, and is no clk_core flop in the gated share.

The router's legalizer takes the partial blockages of the lane channels as hard ones. The spare stage
lifts them while the groups are legalized and puts them back without the rows that a group took, so
the channels keep their 70% limit elsewhere and the database stays legal for the router's own checks.

====================================================  ===========================================
run r13                                               result
====================================================  ===========================================
groups, spare cells                                   72, 1,152
points moved off an SRAM or halo                      20
farthest logic cell from a group, along a route       20.5 um
most that legalization moved a spare cell             11.0 um
groups in the lane channels, south C0 to C3            2, 5, 4, 4
groups in the lane channels, north C0 to C2            2, 5, 2
====================================================  ===========================================

Release 1.4 uses 21 of these cells in groups 32, 33, 46 and 59, beside the offset register, the
slot control and the framer's upper-field register, for the header's alignment parity and
crossing-number-set flag. Each used flop takes the nearest leaf of the ungated clk_core trunk,
2.1 to 14.1 um away, and joins the chain hop beside it, so the ungated trunk holds three flops more.
Every cell and fill cell keeps its place, and only the changed nets are routed again. The used
cells, the nets and the wires are in run record r15.

Spare cells of release 2.0
--------------------------

Release 2.0 places the spare groups in a stage of its own between detailed placement and the clock
tree (``flow/2_0/spares.tcl``, settings in ``flow/2_0/spare_settings.tcl``). The core is that of
release 1.0, so the grid above gives the same 72 points and the same bound of 20.56 um, and the
stage fails if any logic cell is more than 22 um from the mean place of its nearest group or if a
lane channel holds no group.

A group has the mix of release 1.3. Its 35 inputs are split over two TIELOx1 cells, because one tie
with 35 loads breaks the fanout limit of 32. The inputs fill the first tie up to 18 loads in the
order of the mix, and a cell is never split between two ties:

=======  ===================================================  ======
tie      loads                                                inputs
=======  ===================================================  ======
tie_0    INVx2 x2, BUFx4, NAND2x1 x2, NOR2x1 x2, AND2x2,         17
         XOR2x1 x2
tie_1    XOR2x1, AO22x1 x2, OA22x2, SDFHx1 (D, SI, SE, CLK)      18
=======  ===================================================  ======

That gives 17 cells a group, 1,224 cells and 147.0 um\ :sup:`2` for the 72 groups, 0.48 points of the
core. Names follow release 1.3 (``spare_<group>_<kind>_<index>``), with the ties as
``spare_<group>_tie_0`` and ``_tie_1`` on the nets ``spare_<group>_tie_lo_0`` and ``_tie_lo_1``.

Every design cell is locked while the spare cells are legalized, so the spares go into the gaps of
the placement and no design cell moves. As in release 1.3, the channel blockages are lifted for
legalization and put back without the rows that a spare cell took, because the legalizer treats a
partial blockage as a hard one and its placement check fails a fixed cell under one. Every spare
cell is then FIXED.

The spare gates, the ties and the tie nets get dont_touch. The spare flops get none, because the
clock-tree builder stops on a dont_touch flop, but every pin of a spare flop is on a tie net of its
group, so its clock pin is no sink of the tree. Copies of the release 1.0 clock-tree and routing
scripts ran on the stage's database and on two copies with less dont_touch:

* With dont_touch on the gates, ties and tie nets, no spare cell changed through the clock tree and
  routing. The tie repair inside the tree step and every later repair reported the 144 spare ties
  as left alone.
* With no dont_touch at all, the tie repair inside the tree step added 1,800 tie cells and moved
  648 spare cells off their tie nets. Every spare flop was among them, with D, SI, SE and CLK each
  on a new TIELOx1 that is PLACED, not FIXED.
* With dont_touch on the gates and ties but not on the tie nets, the clock tree and routing left
  every spare as it was. A tie repair that also splits the loads of dont_touch cells then parted
  1,069 spare cells from their ties, and with the tie nets kept it parted none. A plain
  ``repair_tie_fanout`` left every spare tie whole in both cases.

Later stages must therefore keep dont_touch on the spare ties and tie nets, and keep ``SDF*`` on the
dont_use list of repair, so that a spare flop is never resized. The flop is on no timed path,
because its clock is constant, so no timing repair selects it.

The stage writes ``build/flow_2_0/spares/spares.csv``, which lists every spare cell with its
master, origin, orientation and connected pins. After routing, ``flow/2_0/spare_list.tcl`` writes
the spare list in the form of ``views/1.3/tpg_quadrant_spares.csv`` to
``build/flow_2_0/spare_list/spares.csv``, with the nearest ungated clk_core leaf of every spare
flop and the nearest leaf of each gated region within 30 um. It reads the routed database by
default, or the stage named by ``SPARE_LIST_STAGE`` (``cts`` for the database after the tree).

In run r17 the stage ran on the release 1.0 placed database of run r16 and on the first release 2.0
placed database, both with the release 1.0 settings. The routing figures come from copies of the release
1.0 clock-tree and routing scripts run on the stage's result:

====================================================  ==============  ==============
figure                                                r16 placement   2.0 placement
====================================================  ==============  ==============
groups, cells a group, spare cells                    72, 17, 1,224   72, 17, 1,224
ties, loads on a tie                                  144, 17 to 18   144, 17 to 18
points moved off an SRAM or halo                      20              20
farthest logic cell from a group, along a route       20.5 um         21.0 um
most that legalization moved a spare cell             5.4 um          6.9 um
design cells moved                                    0               0
cell and macro area of the core                       54.63% to       54.65% to
                                                      55.12%          55.14%
groups in the lane channels, south C0 to C3            2, 5, 4, 4      2, 5, 4, 4
groups in the lane channels, north C0 to C2            2, 5, 2         2, 5, 2
channel blockages put back                            21              22
stage runtime                                         2 s             2 s
setup at SS after routing, with spares                +71.0 ps        +18.4 ps
setup at SS after routing, without spares             +72.3 ps        +60.8 ps
spare flops with a gated leaf within 30 um            57 of 72        57 of 72
nearest ungated leaf of a spare flop                  2.8 to 143.1    2.7 to 61.8
                                                      um              um
====================================================  ==============  ==============

The place of a group is the mean of its legalized cells, not its grid point, so the farthest logic
cell can lie a little beyond the bound of 20.56 um, as it does on the release 2.0 placement.

The setup figures without spares are those of r16 itself and of the same scripts on the release 2.0
placement with no spare stage. On the release 2.0 placement the worst path is the same in both runs
(``u_slot_control.twr_first`` to ``u_sorter.list``). Setup after global routing was +20.1 ps with
spares and -2.4 ps without, and the routing script repairs setup only where it fails, so it gained
0.4 ps in the first run and 57.3 ps in the second. The difference comes from the repair step rather
than from the spare cells, which left setup after global routing better, not worse. The release 2.0
routing should still repair towards its +80 ps goal with a setup margin, or its result will depend on
whether a path happens to fail before repair.

Layout of release 2.0
---------------------

Release 2.0 keeps the floorplan, grid, trunk and chains of release 1.0, and its scripts in
``flow/2_0/`` are copies of the release 1.0 scripts with these changes (run r17):

* Every timing stage from the tree on times modes func, shift and capture at SS, TT and FF, so the
  tree and routing repairs close capture hold with the rest. There is no hold ECO stage.
* Setup repair aims at a margin of 70 ps. With 35 ps the repaired global routes read +54.9 ps on the
  crossing number's add and the final extraction +70.0 ps, against the goal of +80 ps.
* During repair the 15 regional gate enables are timed against a period 90 ps shorter
  (``set_max_delay`` in the stage, not in the constraints). Without it the core reset's fanout to
  ``u_gate_lane[10]`` was left at +123.1 ps with slews of over 100 ps, because the path lay far above
  the setup margin, against the floor of +145.6 ps of release 1.4.
* Hold repair on global and detailed routes aims at 22 ps, since the router's own extraction read
  the worst hold at FF 14 ps better than the final extraction on the same layout.
* The spare stage runs between placement and the tree, and the tree, routing and final stages stop
  if a spare cell's master, place, status or nets changed.
* After the balance, the last pad of each branch that is more than 2 ps off the target takes the
  variant among BUFx2 and BUFx3 in SLVT, LVT and RVT whose arrival at SS lies nearest the target,
  and a branch still off does the same with the pad before it. A pad is about 20 ps, so the balance
  alone left branches up to 10 ps off, and routing kept that order: in run r18 lane 8 held the
  latest registers of the block, 14 ps after lane 1, and the views check failed on ``scan_in``
  setup by 1.0 ps. With the trim every branch was within 2.4 ps of the target at the tree stage, and
  after routing the skew over the clk_core regions was 26.8 ps against 30.5 ps and the views check
  passed with 12.5 ps at worst (run r19).

==============================  ================  ===================  =================
figure (final extraction, SS)   35 ps, no budget  70 ps, 90 ps budget  release 1.4 (r16)
==============================  ================  ===================  =================
setup, mode func                +70.0 ps          +104.3 ps            +43.1 ps
enable slack, worst gate        +123.1 ps         +252.2 ps            +145.6 ps
hold at FF, worst mode          +11.4 ps          +9.3 ps              +3.1 ps
==============================  ================  ===================  =================

Checks
------

``scripts/check_layout.py`` holds the placed DEF, the floorplan geometry and ``flow/settings.tcl`` to
the targets above, and fails on any miss:

* outline, aspect ratio and the utilization at which the core was sized,
* settings for utilization, aspect, lane channel and north opening,
* SRAM count, fixed status, edge, orientation and back-to-back pairs, channel widths, the north
  opening and the map SRAM,
* no cell inside an SRAM halo, and the channel blockages in place,
* pin sides, layers and lane order,
* no DFFHQN left, SE of every SDFH driven from ``scan_en`` through buffers only, and, once stitched,
  eight chains from ``scan_in`` to ``scan_out`` that hold every scan flop once. The flops of a spare
  list given with ``--spares`` stand outside these items, unless the list marks them as used, and
  every cell of the list must be in the DEF with its listed master,
* signal layers up to M7, no signal wire above M7, VDD and VSS straps on M8 and M9, and on M7 only
  minimum-width supply straps,
* with ``--tie-fanout``, at most 32 loads on every tie cell and at most 18 on every tie of the spare
  list,
* with ``--spares-unchanged``, which needs the list of the release 2.0 spare stage as ``--spares``,
  every listed cell FIXED with its master, origin and orientation and on its listed nets alone, no
  other pin on a spare net, and no ``spare_*`` cell outside the list.

The release 2.0 check gives both options on the routed DEF. The 1.x checks give neither and print
the same items as before. With ``--tie-fanout`` the release 1.3 DEF fails on all 72 spare ties and
the release 1.4 DEF on 68 of them, with 35 loads each.

It passes on run r05. With a LUT turned to R0, ``scan_en`` moved to the south edge and the signal
layers raised to M8 in a copy of the settings, it failed those three items and no other, and it fails
on a copy of the grid with one M7 strap widened to 160 nm. On the release 1.3 DEF, a copy of the spare
list without the flop of group 5 failed the scan-enable and chain items and no other (run r13). On
the release 1.4 DEF, the spare list with the used flop of group 33 marked as unused failed the chain
item and no other (run r15). On the routed DEF of the release 2.0 trial on r16, a copy in which
``spare_0_tie_0`` drives all 35 inputs of group 0 failed the tie fanout item (35 over 18) and the
spare pins item (5 cells rewired), and a copy with ``spare_5_sdfh_0`` one site to the east,
``spare_7_inv_0`` as INVx3 and the clock pin of ``spare_9_sdfh_0`` on a clock leaf failed the spare
list, spare places and spare pins items and no other.

Not yet run
-----------

* The drop of ``make ir`` uses a uniform activity on the placed design. The sign-off ir check, with
  the workload's activity on the final netlist, is in the run records.

Hand-off views
--------------

``make views`` writes the views of the block that a top level needs into ``build/flow/views/``. It
starts from the final database and the GDS, and the figures below are those of run r07's final
database. The abstract, the two timing models and the pin order are also committed in ``views/``, and
the sign-off rebuilt check holds them equal to the ones just built.

=============================  ==============================================================
file                           content and origin
=============================  ==============================================================
``tpg_quadrant.lef``           abstract, 251.424 x 127.440 um (the die), written by
                               ``write_abstract_lef -bloat_occupied_layers``
``tpg_quadrant_ss.lib``        timing model at SS, from ``write_timing_model``
``tpg_quadrant_ff.lib``        timing model at FF, from ``write_timing_model``
``tpg_quadrant.pins``          side, order, layer and centre of every signal port, read from the
                               final DEF by ``scripts/pin_order.py``
``tpg_quadrant.v``             final netlist, without fill, decap and tap cells
``tpg_quadrant.spef``          parasitics of the final stage, extracted by OpenROAD as at sign-off
``tpg_quadrant.gds``           merged GDS
``sdc/``                       the constraints of modes func and shift, as in ``constraints/``
=============================  ==============================================================

The abstract carries the 407 signal ports on their own layers (M4 on the west and east edges, M5 on
the north edge) and the supply pins VDD and VSS as the M9 bump pads and the M7 strap ends at the die
edge. Every layer that the block uses, M1 to M9 and the threshold implants, is blocked over the whole
die, so a top routes over the block only through its supply pins.

Each timing model is written in a session of its own with only its corner loaded, because with both
corners loaded the FF model takes the clock-to-output of SS. The session reads the final SPEF for
that corner, propagates the clocks and reads a copy of mode func without its ``set_driving_cell``
lines (``build/flow/views/model/``). With the port drivers in place the model would count the driver
of the clock port into every arc, and the top adds its own driver to every pin again. The model
writer leaves out exceptions given with ``-through`` or ``-to`` and warns that the models may then be
tighter than the block.

The stage ends with a check in the timer alone, which fails the target on any miss:

* every port of ``interface.rst`` is in the final DEF on its stated edge, and no other,
* the abstract has the die size, every port with the direction of the DEF and a shape, and VDD and
  VSS,
* each timing model reads without error and has every port with the direction of the DEF,
* the least clock-to-output of ``link_data`` is larger at SS than at FF.

On run r07 the models' own sessions read a setup slack of 76.2 ps and a hold slack of 14.7 ps at SS,
and 305.5 ps and 5.1 ps at FF. The least clock-to-output of ``link_data`` is 342.6 ps in the SS model
and 208.9 ps in the FF model. ``make views-check`` compares the models with the flat timing of the
final database, as ``integration.rst`` describes.

The check was seen failing on a copy of the views whose abstract lacked the port ``lane_mark[3]``: it
reported that one fault and exited 1.
