Floorplan and clocking
======================

The block is laid out along its data flow. Lane data enters on the west edge, is linearized in twelve
LUT SRAMs that line the south and north edges, crosses the geometry crossbar in the centre and leaves
the tower builder, sorter and framer on the east edge. Clocks, resets, the ring and scan enter at the
north centre, where the north row of SRAMs leaves an opening.

The figures in this note come from one run of the floorplan, power grid, placement and drop stages on
the first synthesis of the complete RTL (41,799 cells, 8,042 registers). We call it the first layout
run below. Its timing is set by the RTL as it stood then, so only its geometry and drop figures are
meant to hold.

Outline
-------

The core follows from 52% utilization of cells and macros at the first synthesis, with a 2:1 aspect
ratio from west to east. The outline is frozen at RTL freeze by setting ``frozen_cell_area`` in
``flow/settings.tcl`` to the cell area of that synthesis, so later netlists do not move it.

=============================  ===============================================
quantity                       first layout run
=============================  ===============================================
cell area (LEF, as mapped)     6,228.2 um\ :sup:`2`
macro area                     12 x 16.72 x 42 + 33.25 x 46.8 = 9,983.0 um\ :sup:`2`
core area at 52%               16,211.2 / 0.52 = 31,175 um\ :sup:`2`
core height                    124.85 um, rounded up to 125.28 um (58 x 2.16)
core width                     31,175 / 125.28 = 248.84 um, rounded up to 249.264 um
utilization of the outline     51.91%
die                            253.584 x 129.600 um (core margin 2.16 um)
=============================  ===============================================

The height moves in steps of 2.16 um, which is eight rows and a whole number of M4 tracks, so that
the north SRAMs, flush with the top of the core, keep their M4 pins on track. The width moves in steps
of 0.432 um (eight sites, nine M4 tracks). The margin of 2.16 um puts the core origin on the same
grids. It holds only pin escapes, because the grid is fed from bumps above the block and there is no
supply ring.

The north row sets the least width. It holds three channels and two LUT pairs on each side of the
opening, so with a pair width p = 2 x 16.72 + 0.216 = 33.656 um::

    W >= 2 (3 x 14 + 2 p) + 28 = 246.6 um

The width from utilization is larger, so utilization binds in this run. If a later netlist gave a
narrower core, the width would grow to this bound and the utilization would fall below 52%.

SRAM placement
--------------

The LUT SRAMs (fakeram_256x64, 16.72 x 42 um) carry all their pins on the left edge in M4. They stand
in back-to-back pairs, R0 then MY, so that each pin edge faces a lane channel. Lanes 0 to 5 sit on the
south edge and lanes 6 to 11 on the north edge, both flush with the core. A pair has a gap of 0.216 um
between the backs of its two SRAMs, because two abutting obstructions on M1 to M4 break the wide-metal
spacing.

The channel width comes from the north row and is used in both rows::

    c = (W/2 - 28/2 - 2 p) / 3 = 14.44 um, on the site grid 14.418 um

The north opening is then W - 6c - 4p = 28.132 um, centred on the core. The third north pair (lanes 10
and 11) moves east of the opening, beside the crossbar. The map SRAM (fakeram7_64x256, 33.25 x 46.8 um)
sits on the south edge east of lane 5, turned MY so that its pins face east towards the select
registers of the crossbar and the open area above and beside it.

=========  ============  ========  ======  =========  ==================================
SRAM       x (um)        y (um)    orient  pin edge   channel in front of the pins
=========  ============  ========  ======  =========  ==================================
lane 0     16.578        2.160     R0      west       west edge, 2.160 to 16.578
lane 1     33.514        2.160     MY      east       50.234 to 64.652, with lane 2
lane 2     64.652        2.160     R0      west       50.234 to 64.652, with lane 1
lane 3     81.588        2.160     MY      east       98.308 to 112.726, with lane 4
lane 4     112.726       2.160     R0      west       98.308 to 112.726, with lane 3
lane 5     129.662       2.160     MY      east       146.382 to 160.800
lane 6     16.578        85.440    R0      west       west edge, 2.160 to 16.578
lane 7     33.514        85.440    MY      east       50.234 to 64.652, with lane 8
lane 8     64.652        85.440    R0      west       50.234 to 64.652, with lane 7
lane 9     81.588        85.440    MY      east       98.308 to 112.726
lane 10    140.858       85.440    R0      west       north opening, 112.726 to 140.858
lane 11    157.794       85.440    MY      east       crossbar area east of 174.514
map        160.800       2.160     MY      east       east area from 194.050
=========  ============  ========  ======  =========  ==================================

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
its LUT. In the first layout run lane 0's register lies within 14 um of the west edge, while lane 11's
lies 43 to 80 um in, on the way to its LUT east of the opening.

Keep-outs and taps
------------------

* Rows are cut back 1.08 um from every SRAM edge, so no cell touches an SRAM.
* Tap cells (TAPCELL_ASAP7_75t_L) are placed every 25 um, and the same cell closes both ends of every
  row piece. A lane channel row is about 12 um long, so every cell lies well within the 30 um rule of
  ASAP7.
* Each lane channel carries a partial placement blockage of 70%. A channel takes 139 pins on each of
  its two edges, and the blockage keeps out a third of the logic that the placer put there without it
  (412 against 621 um\ :sup:`2` in a trial global placement of the first layout run). The blockages
  stop short of the end caps, which are fixed.
* The north opening has no blockage, because the control logic and the root of the clock tree belong
  there.

Power grid
----------

The grid runs from the M1 and M2 rails to an M8 and M9 mesh, and is fed only at the bumps. Signals
keep to M2 to M7, and M7 carries no supply strap.

=====  =========  ==================  ===================================================
layer  width      pitch of each net   role
=====  =========  ==================  ===================================================
M1/M2  0.018 um   0.54 um (rows)      rails along the cell rows
M5     0.12 um    5.4 um              vertical straps over the core and the SRAMs
M6     0.288 um   5.4 um              horizontal straps
M7     -          -                   landings of the M6 to M8 cuts only
M8     1.6 um     5.4 um              horizontal, each strap over the M6 strap of its net
M9     1.6 um     5.4 um              vertical
=====  =========  ==================  ===================================================

VDD and VSS alternate every 2.7 um on M5, M6, M8 and M9. The vias are:

* M2 to M5 stacks at every crossing of a rail with a strap of its net, and M5 to M6 at every crossing.
* M6 to M8 through single stacked cuts every 1.28 um along the overlap of each M8 strap with its M6
  strap. A whole-length via array along that overlap would put an M7 bar across every vertical M7
  track, so the cuts are split on M7. The V6 cut pitch is 0.078 um for the V6 spacing rule.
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
VDD    14.29, 64.29, 114.29, 164.29, 214.29   14.8, 64.8,      15
                                              114.8
VSS    39.29, 89.29, 139.29, 189.29, 239.29   39.8, 89.8       10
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
switching power over the sinks, where the leaf buffers will be. The drop must be run again on the
clock tree.

The limit is 3% of the supply on each rail.

====================================  ================  ================  ==============
grid, on the first layout run         VDD drop          VSS drop          note
====================================  ================  ================  ==============
M9 every 10.8 um per net              7.34 mV, 1.05%    5.54 mV, 0.79%
M8 and M9 every 10.8 um per net       8.95 mV, 1.28%    7.66 mV, 1.09%
M9 every 5.4 um per net               6.47 mV, 0.92%    4.03 mV, 0.58%    chosen
as chosen, M5 every 2.7 um per net    2.33 mV, 0.33%    3.10 mV, 0.44%
====================================  ================  ================  ==============

The chosen grid gave 6.47 mV (0.92%) on VDD and 4.03 mV (0.58%) on VSS in the first layout run, at a
total of 62.7 mW, of which 34 mW is in the SRAMs. Denser M5 straps would cut the drop to a third, but
they would take twice the M5 tracks from the crossbar's vertical routes, and the margin is already
wide. M8 and M9 carry no signal, so they are used densely.

Scan flops
----------

The floorplan stage replaces every DFFHQN with the SDFH of the same drive and threshold, ties SE to
``scan_en`` and leaves SI open for stitching after the first global placement. The reset
synchronizers use DFFASRHQN, which keeps its asynchronous clear, has no scan twin and is left alone.
In the first layout run 8,034 flops were replaced and 8 synchronizer flops kept, which added
585.7 um\ :sup:`2` (9.4% of the cell area) after the outline was set.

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
first layout run               result
=============================  ======================================================
utilization after placement    55.1% (cells, taps and SRAMs over the core)
repair                         110 buffers inserted, 144 cells resized
setup at SS                    WNS -739.7 ps, TNS -48,197 ps
worst path                     framer CRC register to CRC register, as in synthesis
hold at SS (ideal clocks)      +18.3 ps
=============================  ======================================================

Clocking
--------

The clock tree stage is not written yet, so this section gives the plan it is to follow. The four
clocks enter at the north centre, in the opening, where the scan clock muxes sit beside the
pins. The clk_core trunk drops from the opening into the middle band and runs west to the lane
channels and east over the crossbar to the tower builder, sorter and framer, on M6 and M7 with double
width and double spacing. From the pins at x = 126 um the longest trunk runs about 63 um south and
120 um east or west.

The 15 regional gates are to sit at the trunk taps where their regions begin, not at the root, so
that an enable is due only about one subtree delay before the edge it gates. Placement leaves them
where their enables and flops pull them, and the tree stage moves them:

* lane l at the mouth of its lane channel in the middle band,
* the crossbar above the map SRAM,
* the tower builder and the sorter east of the map.

The framer, the control logic and the ring node hang on the trunk without a gate. clk_link is built as
a second tree from the same entry, balanced against clk_core at the framer's crossing registers. clk_ring
and clk_scan have trees of their own.

===============================================  ================  ==============================
budget                                           limit             first netlist
===============================================  ================  ==============================
insertion delay, clk_core and clk_link           350 ps at most    not built yet
skew over the clk_core regions, and clk_core     80 ps at most     not built yet
to clk_link at crossing registers
share of clk_core flops behind a regional gate   85% at least      71.8% (5,417 of 7,542)
enable slack at every regional gate              0 or more         not built yet
===============================================  ================  ==============================

In the first netlist the crossbar gate drives 2,100 flops and the map SRAM, the tower gate 1,469, the
sorter gate 1,104 and each lane gate 62 flops and its LUT, while 2,125 clk_core flops hang on the
ungated trunk.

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
  eight chains from ``scan_in`` to ``scan_out`` that hold every scan flop once,
* signal layers up to M7, no signal wire above M7, VDD and VSS straps on M8 and M9 and none on M7.

It passed on the first layout run. With a LUT turned to R0, ``scan_en`` moved to the south edge and
the signal layers raised to M8 in a copy of the settings, it failed those three items and no other.

Not yet run
-----------

* The drop has not been run on a clock tree or with the workload's activity.
* The grid has passed the router's checker on the power grid stage, but not yet the GDS rule deck.
* Scan chains are not stitched, so the chain check has only been exercised on a trial stitching.
