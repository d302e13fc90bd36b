r13: release 1.3, spare cells on the release 1.2 database
=========================================================

From release 1.3 the chip freezes the block's base layers, so every later
logic change must be made in metal and vias with cells that already stand in
the layout. Release 1.3 adds groups of spare cells to the signed-off database
of release 1.2 by a scripted ECO stage (``make spare-eco``) and changes
nothing else. Releases 1.0 to 1.2 rebuild and sign off as before.

Run r13 is ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone at
commit f7d16a4. It rebuilt the four releases with their views, ran the four
sign-off configurations, two at a time, and every own check on the four
databases, and wrote the figures of the new configuration into
``runs/signoff.csv``.

Every step passed, and the four verdicts were SIGNOFF PASS. The record
check of each configuration wrote its figures into ``runs/signoff.csv``: the
rows of releases 1.0 to 1.2 came out unchanged, and release 1.3 gained 15
rows. The whole command took 78 minutes on this machine, 13:38 to 14:57
UTC, with four threads for the layout tools and seven jobs for each
sign-off run.

Steps (``build/signoff_run/summary.txt``, in the order they ended)::

    synth           8 s    capture-eco      128 s    function-eco     282 s
    floorplan       3 s    eco-views         28 s    views-1.2         49 s
    pdn             2 s    views-check      166 s    equiv-1.2         18 s
    place          23 s    clock-report-eco   4 s    layout-check-1.2   9 s
    cts            67 s    scan-sim-eco       7 s    scan-sim-1.2       5 s
    route         136 s    capture-sim-eco   14 s    capture-sim-1.2   44 s
    eco            51 s    reset-x-eco       17 s    reset-x-1.2       14 s
    final          50 s    eco-views-check  528 s    views-check-1.2  389 s
    gds             9 s    source-1.2         1 s    spare-eco        131 s
    views          17 s    synth-1.2         19 s    views-1.3         26 s
    scan-sim        3 s    function-patch    30 s    equiv-1.3         17 s
    capture-sim     5 s    signoff-1.0     1653 s    layout-check-1.3   6 s
    reset-x         3 s    signoff-1.1     1760 s    scan-sim-1.3       4 s
                                                     capture-sim-1.3   23 s
                                                     reset-x-1.3        7 s
                                                     views-check-1.3  357 s
                                                     signoff-1.3     1938 s
                                                     signoff-1.2     1977 s

The clock, gating and cell reports of each release took 1 to 6 s and are
left out above. Sign-off of release 1.3 (``signoff/tpg_quadrant_1_3.toml``),
in the order printed::

    PASS  lock         1 of 1 items passed
    PASS  rebuilt      7 of 7 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  grid         7 of 7 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        57 of 57 items passed
    PASS  corners      14 of 14 items passed
    PASS  macros       11 of 11 items passed
    PASS  crossings    10 of 10 items passed
    PASS  coverage     4 of 4 items passed
    PASS  bench        18 of 18 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  26 of 26 items passed
    PASS  clocks       21 of 21 items passed
    PASS  sdc          35 of 35 items passed
    PASS  power        6 of 6 items passed
    PASS  routing      6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tpg_quadrant_1_3: 30 passed; not applicable: antenna, levels, faults, record

Frozen: pins, pin order, outline, clock tree, placement and logic of the
release 1.2 DEF each show 0 changes outside ``spare_*``, and the listed item
finds no excepted name that matches no change. Goals: 1,152 cells added (at
most 1,152), and 0 removed, resized and moved (at most 0 each). The spare
flops have no clock, and neither the constrained nor the clocks check
reports them, so they were not put on a leaf, and the gated share is that
of the logic alone.

The other three verdicts::

    SIGNOFF PASS tpg_quadrant: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS tpg_quadrant_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS tpg_quadrant_1_2: 30 passed; not applicable: antenna, levels, faults, record

The grid
--------

A group stands at each point of a grid over the core, at the centre of its
grid cell. From any place in a grid cell the route to the point is at most
half a pitch in x plus half a pitch in y, so pitches of about 20 um keep every
logic cell within about 20 um of a group::

    columns = round(247.104 / 20) = 12, pitch 20.592 um
    rows    = round(123.120 / 20) = 6,  pitch 20.520 um
    groups  = 12 x 6 = 72, bound 20.592 / 2 + 20.520 / 2 = 20.56 um

Twenty points fall on an SRAM or its halo. Each moves straight out of the
SRAM to the nearest free row, 1 um beyond the halo, and none is dropped. A
grid over the free area alone would have needed about 50 groups, but the
points on the LUT pairs move into the lane channels and the rows along the
SRAM edges, which a grid of the free area leaves without a group.

Each group holds 16 LVT cells: two INVx2, one BUFx4, two NAND2x1, two
NOR2x1, one AND2x2, three XOR2x1, two AO22x1, one OA22x2, one SDFHx1 and
the TIELOx1 that ties all 35 inputs of the group. The 72 groups are 1,152
cells and 143.8 um\ :sup:`2`, 0.47 points of the core.

.. image:: r13_spare_groups.png
   :width: 800

The groups over the release 1.3 layout (``make picture-1.3``), each boxed
round its cells with its number beside it.

From the stage's report (``build/flow/spare_eco/groups.rpt``)::

    Grid of 12 columns of 20.592 um and 6 rows of 20.520 um over the core from 2.160 2.160; 72 groups, 20 moved off an SRAM or its halo.
    Farthest logic cell from a group: _54028_ at 187.5 104.9, 20.5 um from group 68 (limit 22.0 um).

    Lane channels (x0 y0 x1 y1, um) and the groups that they hold
        3.5     2.2    14.9    44.2  0 12
        3.5    83.3    14.9   125.3  48 60
       51.2     2.2    62.6    44.2  1 2 3 14 15
       51.2    83.3    62.6   125.3  50 51 61 62 63
       98.8     2.2   110.3    44.2  4 5 16 17
       98.8    83.3   110.3   125.3  52 64
      146.5     2.2   158.0    44.2  6 7 18 19

Every one of the 46,930 logic cells lies within 20.5 um of a group along a
route, and every lane channel holds two to five groups.

The stage
---------

``flow/spare_eco.tcl`` follows the order of the release 1.2 stage. It reads
the release 1.2 database with its sign-off parasitics, removes fill and
decap, places each group's cells on its point and legalizes them with every
start cell locked, puts fill and decap back, joins the supplies, and only
then routes, so that the tie nets are the only new wires and no wire is drawn
before the cells beside it. It then checks placement, grid, wiring, antennas
and routing, that no start cell moved, changed master or went away, that no
start net gained or lost a pin, that every spare input is on its group's tie
net and every output open, the route distance to the nearest group and the
groups in each lane channel. Extraction is that of sign-off, and the timing
stage times func, shift and capture at SS, TT and FF against the start.

The first trial legalized the groups with the lane channels' 70% blockages in
place. The router's legalizer takes a partial blockage as a hard one on a
routed layout, so it moved 453 spare cells more than 12 rows, one by 55.9
um, and the five channels C1 to C3 held no group. With the blockages lifted
for legalization, the second trial placed every group on its point, but the
router's placement check then reported the spare cells in the channels as
outside any row (DPL-0033), for the same reason. The stage now lifts the
blockages for legalization and puts them back without the rows that a group
took: the seven channel blockages became 21, and each channel keeps its 70%
limit elsewhere. Legalization then moved no spare cell more than 11.0 um.

The spare list
--------------

The stage writes ``build/flow/spare_eco/spares.csv`` from the database,
committed as ``views/1.3/tpg_quadrant_spares.csv`` and held equal to the
built one by the rebuilt check. For each spare flop it names the nearest leaf
of the ungated clk_core tree and the nearest leaf of each gated region within
30 um. The ungated tree serves the framer, the slot control, the
configuration block and the synchronizers in the middle and east of the
core, so the 22 spare flops west of x = 70 um are 61 to 142 um from an
ungated leaf, and the median over all 72 is 34.6 um. 57 of the 72 spare flops have at
least one gated leaf within 30 um.

The sizing case is a header flag for the crossing number after an alignment
(doc/integration.rst, section Spare cells): two flops, about five gates and
one AND-OR term into bit 25 of the framer's upper field at word 0, beside
``config_regs``, the slot control and the framer's upper-field register.
``make spare-case`` lists the nearest groups to one register of each::

    anchor           register                                        at  nearest groups (distance; ungated leaf of the flop)
    offset write     u_config.crossing_offset[0]$_DFFE_PP_     177,54    32 (1.1; clknet_leaf_6_clk_core_tap_E1 2.1 um), 31 (20.5; ...)
    alignment        u_slot_control.aligned$_DFFE_PP_          137,69    42 (6.0; clknet_leaf_15_clk_core_tap_C 10.0 um), 30 (16.1; ...)
    TWR slot 0       u_slot_control.twr_first$_DFF_P_          209,66    46 (17.6; clknet_leaf_3_clk_core_tap_E2 14.1 um), ...
    header bit 25    u_framer.upper_q[25]$_DFF_P_              232,86    59 (15.6; clknet_leaf_12_clk_core_tap_E3 14.1 um), ...

Every group holds one flop, two AO22x1, one OA22x2 and nine two-input
gates, so the case fits in two groups: the flag flop in group 46 or 42
beside the slot control, with its set and clear gates, a flop or gate from
group 32 beside the offset register for the write strobe, and an AO22x1 of
group 59 for the term into bit 25. Each of these flops has an ungated leaf
within 15 um, which the flag needs, since a gated leaf beside
``config_regs`` would give it no edge with every lane masked (review finding
S3 of release 1.3). The change itself is not part of any release, and its
bench run with every lane masked is not written.

Before and after
----------------

Sign-off slack in ps, printed by ``scripts/release_table.py`` from the
``report.json`` of each configuration in r13:

=======  ======  =================  ===============
mode     corner  setup, 1.2 / 1.3   hold, 1.2 / 1.3
=======  ======  =================  ===============
func     SS      +44.0 / +44.1      +18.0 / +18.0
func     TT      +251.4 / +251.5    +7.8 / +7.8
func     FF      +304.2 / +303.7    +4.8 / +4.8
shift    SS      +4760.9 / +4760.0  +18.0 / +18.0
shift    TT      +4825.9 / +4825.4  +7.8 / +7.8
shift    FF      +4861.2 / +4860.8  +4.8 / +4.8
capture  SS      +4760.9 / +4760.0  +18.0 / +17.7
capture  TT      +4825.9 / +4825.4  +7.8 / +7.8
capture  FF      +4861.2 / +4860.8  +3.2 / +3.1
=======  ======  =================  ===============

=================  =======  =======
figure             1.2      1.3
=================  =======  =======
placed cells       46,930   48,082
cell area, um2     6,974.7  7,118.5
utilization        56.14%   56.61%
cells added        512      1,152
cells removed      242      0
cells resized      0        0
cells moved        0        0
nets rerouted      1,659    284
wire length, um    451,899  452,537
power, mW          39.53    39.53
leakage power, mW  1.767    1.769
static drop        0.379%   0.379%
drc violations     0        0
=================  =======  =======

Cells added, removed, resized and moved and nets rerouted are the frozen
figures, each against the database before: release 1.1 for release 1.2,
release 1.2 for release 1.3. The clock figures are from the project's own
reports of each database in r13 (``make clock-report``, ``gating-report`` and
``cell-report`` with ``STAGE=function_eco`` and ``spare_eco``):

===================================  =========  =========
figure                               1.2        1.3
===================================  =========  =========
clk_core insertion, worst register   294.7 ps   294.7 ps
clk_link insertion, worst register   291.1 ps   291.1 ps
clk_core skew over all regions       36.1 ps    36.1 ps
skew at the crossings                17.9 ps    17.9 ps
gated share of clk_core flops        87.4%      87.4%
enable slack, worst gate (tower)     +145.7 ps  +145.7 ps
SLVT share of cells                  1.5%       1.5%
===================================  =========  =========

The gated share counts the 7,218 clk_core flops of the logic, 6,309 of them
behind a regional gate, in both releases. The 72 spare flops are on no
clock, so they count in neither figure.

The spare cells change no path. Setup and hold move by at most 0.8 ps,
through the coupling of the 72 tie nets and of the 212 other nets that the
router rerouted beside them. Power and drop rise by the leakage of the
spares.

Own checks
----------

All passed in r13, each on the release 1.3 database:

- ``make spare-eco``: the stage's own checks, above, and its timing against
  the start: every mode meets setup and hold at SS, TT and FF, func is
  unchanged at every corner, and shift and capture setup fall by 0.4 to
  0.7 ps (``build/flow/spare_eco/compare.rpt``). The 15 regional gates'
  enables have +145.7 ps of setup and +100.6 ps of hold at worst.
- ``make equiv-1.3``: the release 1.3 netlist equals the patched RTL in
  mode func (``scan_en`` and ``scan_mode`` at 0), with the 13 SRAMs compared
  at their pins.
- ``make layout-check-1.3``: 0 failed. The spare list item counts 1,152
  spare cells with 72 flops, the scan flop item leaves the 72 spare SDFH
  out, and the chain item traces 8 chains of 960 to 974 flops. With
  ``spare_5_sdfh_0`` left out of a copy of the list, the same DEF fails two
  items (``FAIL scan enable  1 SDFH with SE not driven from scan_en, first
  spare_5_sdfh_0`` and ``FAIL chains  1 scan flops on no chain``), exit 1.
- ``make scan-sim-1.3``: 1,038 shifts through the 8 chains of the release
  1.3 netlist with the chain file of release 1.2, 600 scan output bits and
  123,392 flop states checked.
- ``make capture-sim-1.3``: the four seeds of release 1.2, with the spare
  flops left out of the compare, and the gate check: every one of the 15
  regional gates seen open and closed at the capture pulse.
- ``make reset-x-1.3``: no X after the first reset of each domain, and
  ``CROSSING_OFFSET`` read 5 times, after the ring, core and link resets.
- ``make views-1.3-check``: every port group within 20 ps. Each figure
  equals that of release 1.2 within 0.2 ps, and the largest difference is
  17.0 ps, lane input setup at FF in mode func.

The second mutant draw, ``signoff run signoff/tpg_quadrant_1_2.toml --only
mutants --seed 2 -j 8``, ran outside ``make signoff`` on the r13 build right
after it (255 s): 28 of 30 caught, and 17 of 20 in control logic. The
survivors are mutants 14 and 19 of the first set and 97, 101 and 109 of the
control set (README, What is open). Release 1.3 has the sources of release
1.2, and the draw of ``make signoff`` catches 29 of 30 and 20 of 20 on each.

What failed or went unchecked
-----------------------------

- Each tie net has 35 loads, while the constraints set a fanout limit of 32.
  Neither the stage's timing report nor sign-off's electrical check flags
  it. A probe on the r13 database (``report_check_types -max_fanout`` in
  mode func at SS, outside the flow) names ``_42738_/Y`` at 32 of 32 as the
  worst pin and no tie output, though ``spare_0_tie/L`` drives 35 inputs:
  the timer leaves the tie outputs out of its fanout check. The nets carry
  no switching, so the limit guards nothing there, but the groups were not
  split to meet it.
- The bench of a later metal-only change that uses the spares, with every
  lane masked (S3), is not written, since the change is not made.
- The spare flops have no clock, so a used one needs a new clock wire from
  its leaf. West of x = 70 um the nearest ungated leaf is 61 to 142 um away,
  so a flop there can join only the gated lane logic beside it.
- Mutant 19 of the second draw (the arbiter's issued flag inverted) still
  survives, and four others are left with their reason (README, What is
  open).
