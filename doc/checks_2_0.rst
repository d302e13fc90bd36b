Checks of release 2.0
=====================

Release 2.0 is built again from synthesis in its own build folder, ``build/flow_2_0``. Its own checks
and hand-off views are in ``flow/checks_2_0.mk``. They read the stages of that folder (synth,
floorplan, place and final, with the spare lists of the spares and spare_list stages) and build nothing, so a check on
a database that is not there fails. The top make file passes each target on::

    make checks-2.0                   # every target below except capture-seeds-2.0 and layout-check-place-2.0
    make views-2.0 BUILD_2_0=/path    # another build folder

A missing or empty input fails a target before anything runs. Each step writes its log to
``build/flow_2_0/checks/`` and passes only when it exits with 0 and the log holds the step's own pass
line, so a crash or a report that the step could not read is a failure.

Targets
-------

==========================  =============================================  ===============================
target                      runs                                           passes on
==========================  =============================================  ===============================
``clock-report-2.0``        ``scripts/clock_report.tcl`` on the final      ``clock-report: PASS``
                            database and its parasitics
``gating-report-2.0``       ``scripts/gating_report.tcl`` on the final     ``gating-report: PASS`` and
                            database, then ``scripts/enable_slack.py`` on  ``enable-slack: PASS``
                            its report
``cell-report-2.0``         ``scripts/cell_report.py`` on the final DEF,   ``cell-report: PASS`` and
                            then ``scripts/spare_count.py`` on the final   ``spare-count: PASS``
                            DEF and spare list
``scan-sim-2.0``            shift through the eight chains of the final    ``scan shift: PASS``
                            netlist in the order of
                            ``place/scan_chains.json``
``capture-seeds-2.0``       seed search on the chain file, written to      ``seeds N ...``
                            ``flow/2_0/capture_seeds.txt``
``capture-sim-2.0``         capture on the final netlist for each seed,    ``CAPTURE-GATES PASS``
                            deposit into the synthesis, gate check
``reset-x-2.0``             reset from an unknown start on the RTL of      the bench's pass line, the
                            ``design.json`` and on ``synth/``              offset and header lines
``views-2.0``               abstract, four timing models, pin order and    a pass line for each of the
                            copies into ``views/``, then their check       seven steps
``views-check-2.0``         each timing model against flat timing of the   ``views 2.0 check: PASS``
                            final database
``ir-final-2.0``            static drop on the final database              ``ir: PASS``
``layout-check-2.0``        ``scripts/check_layout.py`` on the final DEF   ``tpg_quadrant.def: 0 failed``
                            with the spare stage's list
``layout-check-place-2.0``  the same on the placed DEF of the spares       ``tpg_quadrant.def: 0 failed``
                            stage, with its list and the release 2.0
                            floorplan
==========================  =============================================  ===============================

The clock, gating and cell reports are those of release 1.0 and write to ``build/flow_2_0/reports/``.
The layout check takes the options of release 2.0 in ``LAYOUT_CHECK_2_0_FLAGS``: the release 2.0
settings, ``--spares-unchanged`` and ``--tie-fanout``. It holds the design and the flow's settings to
the floorplan and scan targets: utilization, aspect, SRAM places, orientation and halos, channels and
their blockages, pin sides, scan enable and chains, routing and power layers, and the spare cells.
``layout-check-place-2.0`` runs it on the last placed design, the DEF of the spares stage
(``LAYOUT_CHECK_PLACE_2_0_DEF`` names another), and CI runs that target after ``make spares-2.0``.
It is outside ``make checks-2.0``, whose ``layout-check-2.0`` holds the final DEF to the same items.
Run r25 records it passing in CI and failing on placed designs and settings with one target broken.

Gate enables
------------

The tower gate had the worst enable slack in releases 1.0 to 1.4. Release 2.0 must not fall below
release 1.4, so ``scripts/enable_slack.py`` fails when the worst of the 15 regional gates is
under +145.6 ps (``GATING_2_0_FLOOR``). It lists every gate against the worst slack of release 1.1
(+170.6 ps) and of release 1.4, and fails as well when the gated share of the clk_core flops is under
85%. It reads every gate line of the gating report and fails on a line that it cannot read, such as
an enable that was not timed, on a region without its gate, and on a report that was timed with ideal
clocks.

Spare cells
-----------

``scripts/spare_count.py`` counts the spare cells of ``spare_list/spares.csv`` by master and group and
finds each one in the final DEF. It fails when a spare is missing from the DEF, has another master
there or is not ``FIXED``, and when the groups differ in their mix. Every group must hold 17 cells, two
of them tie cells (``SPARE_2_0_GROUP_CELLS`` and ``SPARE_2_0_GROUP_TIES``). The share of the spares
among the logic cells is reported.

Capture seeds
-------------

A load pattern sets each register from its chain and position, so a seed closes other gates on
another chain file. The seeds of release 2.0 must therefore be searched on its own chain file, once the
placement has been stitched:

#. ``make capture-seeds-2.0`` runs ``scripts/capture_gates.py seeds`` on
   ``build/flow_2_0/place/scan_chains.json``, keeping seed 12 and adding at most four seeds
   (``CAPTURE_2_0_KEEP``, ``CAPTURE_2_0_MOST``). Release 1.4 needed three, and on the release 2.0
   chain file of run r17 no three closed every gate.
#. It writes ``flow/2_0/capture_seeds.txt`` with the sha256 of the chain file and the seeds.
#. The seed file is committed.

``make capture-sim-2.0`` takes its seeds from that file and fails before any simulation when the
chain file's sha256 differs from the one in the file. After every new stitching the search is run and
the file committed again. Each seed loads the final netlist through its chains with the spare flops
left out, deposits the state into ``synth/tpg_quadrant.v``, and the gate check then needs every gate
open at one seed and closed at another. ``CAPTURE_2_0_UNSEEN`` can name a file of gates that no seed
shows both ways, each with its reason.

Reset
-----

``make reset-x-2.0`` runs the bench of ``tests/reset_x/`` with ``+crossing_offset +crossing_set``, as
for release 1.4, on the RTL that ``design.json`` lists and on the synthesized netlist of release 2.0.
The synthesized netlist has no chains, so the netlist run takes no ``+layout_netlist``. A run passes
with ``RESET-X PASS``, no failure, five reads of ``CROSSING_OFFSET`` and the line of the header checks.

Views
-----

``flow/2_0/views.tcl`` is the views script of release 1.2, which release 1.4 used, reading the final
database of release 2.0 and marking every view as written by ``make views-2.0``. Each timing model is
written in a session of its own with only its corner loaded, because with both corners loaded the FF
model takes the clock-to-output of the SS one. The models read copies of ``func.sdc`` and
``shift.sdc`` without their ``set_driving_cell`` lines.

==========================================  ==========================================
file in ``build/flow_2_0/views/``            contents
==========================================  ==========================================
``tpg_quadrant.lef``                        abstract
``tpg_quadrant_ss.lib``                     timing model of mode func, SS
``tpg_quadrant_ff.lib``                     timing model of mode func, FF
``tpg_quadrant_test_ss.lib``                timing model of mode shift, SS
``tpg_quadrant_test_ff.lib``                timing model of mode shift, FF
``tpg_quadrant.pins``                       pin order
``tpg_quadrant.v``, ``.spef``, ``.gds``     copies of the final netlist, parasitics and layout
``sdc/``                                    copies of the constraints
==========================================  ==========================================

Pins and pin order must stay those of release 1.4. The target fails unless the pin order file equals
``views/1.4/tpg_quadrant.pins`` below its first line, which names the target that wrote it. The check
step then holds the abstract and the four models to the ports of ``doc/interface.rst`` and the final
DEF. ``make views-check-2.0`` runs ``scripts/check_views_1_2.tcl`` on the views of release 2.0, each
port group within 20 ps of flat timing in modes func and shift at SS and FF.

Static drop
-----------

``flow/2_0/ir.tcl`` is the drop analysis of release 1.0 with a stage to choose. On the final database
(``make ir-final-2.0``) it reads the extraction of the final stage and propagates the
clocks through the built tree, whose buffers carry their own power. On the placed database
(the ``ir-2.0`` stage of the flow) it estimates the wires and spreads the switching power of each unbuffered
clock net over its sinks, as release 1.0 did. Both feed the grid at the bump pads of
``floorplan/geometry.tcl`` and fail over 3% on either rail.

Seeing them fail
----------------

Before the database of release 2.0 stood, the targets were run on a copy of the release 1.0 stages
of run r16 (synth, floorplan, place and final) in ``build/flow_2_0``, with the spare list of
release 1.3 in place of that of release 2.0. Each new or changed check was then given one bad input:

=====================  ===============================================  ==============================================
target                 bad input                                        result
=====================  ===============================================  ==============================================
every target           an empty build folder                            fails on the missing inputs, before any step
``clock-report-2.0``   the placed database as the final one, with the   ``clock tree not built for clk_core and
                       final parasitics                                 clk_link``
``gating-report-2.0``  ``GATING_2_0_FLOOR=180.0``                       ``enable slack +170.6 ps at u_gate_tower
                                                                        under +180.0 ps``
``enable_slack.py``    the gating report with the tower gate's          ``gate line not understood``
                       enable untimed
``cell-report-2.0``    the release 1.3 spare list with the release 1.0  ``1152 spare cells of the list are not in
                       DEF                                              the DEF``
``spare_count.py``     the release 1.4 DEF and spare list               ``cells in every group 16, not 17`` and
                                                                        ``tie cells in every group 1, not 2``
``scan-sim-2.0``       positions 100 and 101 of chain 3 swapped in a    14 mismatches
                       copy of the chain file
``capture-sim-2.0``    no seed file                                     fails before any simulation
``capture-sim-2.0``    seeds 12, 1752, 5998 and 29130 with the sha256   fails before any simulation, on the sha256
                       of the release 1.4 chain file
``capture-sim-2.0``    seed 12 alone                                    the gate check, 15 gates not seen both ways
``capture-sim-2.0``    the release 1.4 synthesis as the reference       28 registers pair with no other, the first
                                                                        ``u_config.crossing_offset[0]``
``reset-x-2.0``        the release 1.0 synthesis as the netlist         the netlist run, at the first alignment and
                                                                        every access to ``CROSSING_OFFSET``
``views-2.0``          the release 1.4 pin order file with two north    the pin step, on the two lines
                       pins in each other's place
``views-check-2.0``    the func models of SS and FF in each other's     19 port group checks beyond 20 ps, up to
                       place                                            441 ps
``ir-final-2.0``       a copy of ``geometry.tcl`` with one bump a rail  16.43% on VDD and 9.67% on VSS
``layout-check-2.0``   the release 1.3 spare list with the release 1.0  the spare list item
                       DEF
=====================  ===============================================  ==============================================

On the copy, the clock, gating, scan, capture, views, views check and drop targets pass. The clock
report gives the insertion and skew of release 1.0, the enable slack is +170.6 ps at the tower gate,
the pin order file equals that of release 1.4 below its first line, and the largest difference of
the views check is 16.3 ps (``lane_inputs`` setup, FF, mode func). The placed drop is 0.84% on VDD
and 0.51% on VSS, as ``make ir`` gave on release 1.0, and the final drop 1.00% and 0.73%. The seeds
that ``make capture-seeds-2.0`` found on the release 1.0 chain file were 12, 2762, 9730 and 29983.
That file is not the chain file of release 2.0, so no seed file is committed from it. The reset
target passes on the RTL, and on the netlist only with ``RESET_X_2_0_NETLIST`` naming the release 1.4
synthesis, since release 1.0 has no ``CROSSING_OFFSET``. The spare count and the layout check can only
be judged on the database of release 2.0, because release 1.0 has no spare cells. The same holds for
every figure above, which is that of release 1.0.
