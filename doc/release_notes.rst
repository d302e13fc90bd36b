Release notes
=============

tpg_quadrant is handed off as a signed-off database with its views. Release
1.0 was built from the frozen RTL, and releases 1.1 to 1.4 are ECOs on the
database of the release before. Release 2.0 is built again from synthesis.
The sources, scripts, constraints and sign-off configurations of the earlier
releases stay in the project outside ``make signoff`` and CI, and commit
4e123be is where ``make signoff`` rebuilds and signs off each of them
against its own rows in ``runs/signoff.csv`` (run r22).

A figure in the section of a release is from its release run unless another
run is named.

Release 2.0
-----------

Release 2.0 was first handed off at commit 726eac3, signed off by its
release run r20. It was laid out again after three faults of its RTL were
mended (run r23) and handed off again at commit 0dcc6cd, signed off by the
release run r24, and that layout replaces the first one:

- A request that a core reset meets before the core has performed it is
  answered with the error status within the response deadline, also when
  the reset is shorter than a ring period. The first layout answered it
  after the node's 63-cycle timer, 68 ring cycles after the last byte.
- A core reset just after the core has acknowledged an access no longer
  changes the response that the ring node takes. The first layout could
  answer a register read done with data 0 and an SRAM access done.
- In the other link phase no word is sent in the link cycle between the
  last frame of one alignment and the first frame of the next. The first
  layout could send a stray word there.

Releases 1.0 to 1.4 have all three faults, as the first layout did.

The new layout keeps the pins, pin order and outline; its timing models,
spare list and capture seeds replace those of the first one (figures in the
README, run r24). CI now proves the netlist after placement equal to the
RTL, and ``make signoff`` builds and signs off release 2.0 alone.

Release 2.0 is the block built again in every layer for the chip's second
revision, and what follows holds for both layouts unless a figure names the
first one's runs. It keeps
the function of release 1.4 at every port and register, but for the three
faults mended in its second layout (above), and the pins, pin
order and outline of release 1.4, and it carries that function in the
project's own sources rather than in patches. The one RTL change forms the
crossing number from registers alone (specification, section Pipeline and
latency), so that ``restart_in`` no longer reaches the modular add through a
select. Its flow (``flow/release_2_0.mk``, ``flow/2_0/``,
``build/flow_2_0``) is that of release 1.0 with capture timed in every
stage, the spare groups placed before the clock tree with two tie cells
each, no hold ECO stage, and a trim of the branch balance that brings every
clock branch within a few ps of its target. Releases 1.0 to 1.4 are built
from copies that ``eco/`` restores and give the same files as before.

Run r17 decided the sources and the flow, run r18 (``make signoff
SIGNOFF_FLAGS=--record`` from a fresh clone) showed the 1.x files unchanged
and found the views check 0.98 ps over its bound, and run r19 trimmed the
tree's branches, which closed it, and wrote the record rows again. The
release run r20 rebuilt the six releases from a fresh clone of 726eac3 and
signed off each under the release bars. Run r22 repeated it on a replaced machine with
sign-off 1.6d, from a fresh clone of b606f92, with the same six verdicts and
figures.

What the first layout removed of the ECOs' costs, against release 1.4
(release runs r20 and r16):

=============================  ==============================  ==========================
figure                         release 2.0                     release 1.4
=============================  ==============================  ==========================
setup at SS, mode func         +112.7 ps                       +43.1 ps
enable slack, worst gate       +242.9 ps                       +145.6 ps
capture hold                   closed by the flow's repair,    closed by 63 delay cells
                               +8.4 ps at FF                   after routing, +3.1 ps
largest tie fanout             18                              35
spare flops                    72 unused, tied, no wire        3 used, on wires up to
                                                               104 um
=============================  ==============================  ==========================

The top sees the same pins, pin order and outline; the timing models,
insertion delays, spare list and capture seeds are new (integration notes,
section Release 2.0).

A second mutant draw on the release 2.0 sources (``signoff run
signoff/tpg_quadrant_2_0.toml --only mutants --seed 2``, outside ``make
signoff``) caught 29 of 30, and 17 of 20 in control logic, and no mutant of
either draw fell in the new registers (run r17). The four survivors are
those of release 1.4, with the reasons given there. On the mended RTL the
same draw catches 29 of 30 and 18 of 20 (run r23): the framer's
frame-active mutant no longer survives, and the three others are those of
release 1.4.

Left open:

- The spare cell count is held by the own cell report (72 groups of 17
  cells), not by a sign-off goal, because sign-off measures no figure that
  counts spare cells. It stands in ``tb/pending`` as a row of the project's
  own whose reason starts with ``tool:``.
- The checker bound to ``slot_control`` runs in the bench, coverage and
  reset simulations of the RTL, but not in the mutant runs, which read the
  RTL without assertions.
- 10,916 hold buffers in the first layout and 9,736 in the second, a fifth
  and a sixth of the standard cells, close hold in three modes at three
  corners; the HB delay cells were not tried.
- After routing the crossbar, lane 10 and lane 11 regions are clocked 10 to
  15 ps before the western lanes and the sorter (runs r19 and r23).

Release 1.4
-----------

Release 1.4 is commit 8468a3f. It puts the alignment parity into header
bit 26 of word 0 and the crossing-number-set flag into bit 25, and makes bit
12 of ``CROSSING_OFFSET`` a write-only parity qualifier ("tpg_quadrant
specification", section Link frame). A receiver can then tell the frames
whose crossing number is not yet the orbit position. The change is made in
metal and vias alone on the release 1.3 database, with 21 of its spare cells,
by a scripted stage (``make metal-eco``): no cell is added, removed, moved or
resized, and fill is unchanged. The RTL, model, bench and vectors are a
patch on the release 1.2 sources (``eco/release_1_4.patch``), and the
sign-off configuration is ``signoff/tpg_quadrant_1_4.toml``. The sources,
scripts, constraints and configurations of releases 1.0 to 1.3 are
unchanged, and so are their record rows.

Run r15, ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone at
commit a20fba5, rebuilt the five releases, ran the five sign-off
configurations and every own check on the five databases, and wrote the
record rows of release 1.4 (``runs/r15_metal_eco.rst``) in 115
minutes. The release run r16, ``make signoff SIGNOFF_FLAGS=--release`` from
a fresh clone at commit 8468a3f, did the same under the release bars in
80 minutes: the five configurations SIGNOFF PASS with nothing open,
every record figure within its bounds and every own check passed
(``runs/r16_release.rst``).

Closed in this release:

- The window after an alignment, in which frames carry a crossing number
  that is not the orbit position, is now marked in every frame by bit 25,
  and bit 26 tells the alignments apart, so that a write measured before a
  realign does not set the flag. The hole that is left, two alignments
  between the frame that software reads and the write's completion, is
  stated in the specification.
- The ring reset's clear is stated as a clear of flag and parity, not a
  write, and the power-up order that leaves the parity at 0 is stated
  (section Resets).
- The 21 used spare cells are taken by query from the spare list, nearest
  their anchor registers, and the stage writes the spare list with the used
  cells marked, the release 1.4 chain file and a map from each used cell to
  the register or gate that it builds.
- ``[frozen]`` of release 1.4 keeps base_layers, pins, pin order and
  outline of the release 1.3 DEF, and the goals allow no cell added,
  removed, resized or moved and at most 49 nets rerouted. ``make equiv-1.4``
  proves the netlist against the patched RTL.
- The capture simulation pairs the used flops through the map, with capture
  seeds searched again on the release 1.4 chain file, and the reset
  simulation reads 0x09 and both header bits after each reset alone.
- The SRAM access edges are stated in the specification from the arbiter's
  rule, and the case ``lut_edge`` catches mutant 19 of the second draw.

Hand-off views of release 1.4, the database handed off for the chip's first revision:

=============================  ==============================================  ======================================
view                           file                                            make target
=============================  ==============================================  ======================================
abstract                       ``views/1.4/tpg_quadrant.lef``                  ``make views-1.4``
timing model at SS             ``views/1.4/tpg_quadrant_ss.lib``               ``make views-1.4``
timing model at FF             ``views/1.4/tpg_quadrant_ff.lib``               ``make views-1.4``
test-mode timing model at SS   ``views/1.4/tpg_quadrant_test_ss.lib``          ``make views-1.4``
test-mode timing model at FF   ``views/1.4/tpg_quadrant_test_ff.lib``          ``make views-1.4``
pin order                      ``views/1.4/tpg_quadrant.pins``                 ``make views-1.4``
spare list                     ``views/1.4/tpg_quadrant_spares.csv``           ``make metal-eco``
spare map                      ``views/1.4/tpg_quadrant_spare_map.csv``        ``make metal-eco``
netlist                        ``build/flow/views_1_4/tpg_quadrant.v``         ``make views-1.4``
parasitics                     ``build/flow/views_1_4/tpg_quadrant.spef``      ``make views-1.4``
layout                         ``build/flow/views_1_4/tpg_quadrant.gds``       ``make views-1.4``
constraints                    ``build/flow/views_1_4/sdc/``                   ``make views-1.4``
insertion and skew report      ``runs/r16_clock_latency_skew.txt``             ``make clock-report STAGE=metal_eco``
=============================  ==============================================  ======================================

Left open in this release:

- A second mutant draw (``signoff run signoff/tpg_quadrant_1_4.toml --only
  mutants --seed 2``, outside ``make signoff``) catches 29 of 30, and 17 of
  20 in control logic, mutant 19 of the release 1.2 draw among them. Four
  survivors, all in release 1.0 logic, change no output in any run that the
  specification allows:

  * the map SRAM's chip enable held high, since every word that the datapath
    uses is read again at the edge before its use, and the extra reads reach
    only pipeline slots that ``twr_valid`` removes,
  * the window select strobe loaded in every cycle, since the request
    address is stable long before the access starts,
  * the framer's frame-active condition loaded at every core edge, since the
    one link edge between two load edges sees the same value,
  * the sorter gate held open, since the list it would keep differs only
    after an empty crossing, whose list is never sent.

- The bench places no ring reset inside the one or two cycles in which the
  framer takes bit 26 of word 0, which the specification states.
- Setup at SS is 1.0 ps lower than in release 1.3, +43.1 ps on the same path
  from ``restart_in``, whose QN net gained coupling from a rerouted tap
  beside it (run record r15).

Release 1.3
-----------

Release 1.3 is commit 6c0c3e8. It adds spare cells to the release 1.2
database and changes nothing else: no RTL, vector, pin or timing change.
From this release the
chip freezes the block's base layers (cells, their places and fill), so a
later logic change is made in metal and vias alone, with cells that already
stand in the layout. The spare ECO is a scripted stage on the release 1.2
database with its sign-off parasitics (``make spare-eco``), and its own
sign-off configuration is ``signoff/tpg_quadrant_1_3.toml``. The sources,
scripts, constraints and configurations of releases 1.0 to 1.2 are
unchanged, and so are their record rows.

Run r13, ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone at
commit f7d16a4, rebuilt the four releases, ran the four sign-off
configurations and every own check on the four databases, and wrote the
record rows of release 1.3 (``runs/r13_spare_eco.rst``) in 78 minutes.
The release run r14, ``make signoff SIGNOFF_FLAGS=--release`` from a fresh
clone at commit 6c0c3e8, did the same under the release bars in 83 minutes:
the four configurations SIGNOFF PASS with nothing open, every record figure
within its bounds and every own check passed (``runs/r14_release.rst``).

Closed in this release:

- 72 groups of 16 spare cells on a grid of 12 columns and 6 rows over the
  core, with every logic cell within 20.5 um of a group along a route and
  every lane channel holding at least two groups (doc/floorplan.rst,
  section Spare cells). Each group's inputs are tied low by its own TIELO,
  and its outputs are open. The tie nets are routed only after fill and
  decap are back and the supplies are joined.
- The spare list ``views/1.3/tpg_quadrant_spares.csv`` gives every spare
  cell's place and, for each spare flop, the nearest leaves of the ungated
  and the gated clk_core trees.
- ``[frozen]`` of release 1.3 keeps pins, pin order, outline, placement,
  clock tree and logic of the release 1.2 DEF, with ``spare_*`` excepted,
  and the goals allow 1,152 cells added and none removed, resized or moved.
- The layout check takes the spare list and leaves its flops out of the
  scan-enable and chain items. The shift, capture and reset simulations run
  on the release 1.3 netlist with the chain file of release 1.2.
- The completion edge of a register write is stated in the specification,
  from the ring node's synchronizer, and ``offset_edge`` tests both ends.
- The reset simulation of releases 1.2 and 1.3 reads ``CROSSING_OFFSET``
  after each reset alone, and the capture simulation runs four seeds that
  show every regional gate open and closed at the capture pulse.
- New vectors catch two of the seven survivors of the second mutant draw,
  and the README gives the reason for four more.
- The window after an alignment, in which frames carry a crossing number
  that is not the orbit position, is stated in the specification and the
  integration notes, and listed as open.

Hand-off views of release 1.3:

=============================  ==============================================  ======================================
view                           file                                            make target
=============================  ==============================================  ======================================
abstract                       ``views/1.3/tpg_quadrant.lef``                  ``make views-1.3``
timing model at SS             ``views/1.3/tpg_quadrant_ss.lib``               ``make views-1.3``
timing model at FF             ``views/1.3/tpg_quadrant_ff.lib``               ``make views-1.3``
test-mode timing model at SS   ``views/1.3/tpg_quadrant_test_ss.lib``          ``make views-1.3``
test-mode timing model at FF   ``views/1.3/tpg_quadrant_test_ff.lib``          ``make views-1.3``
pin order                      ``views/1.3/tpg_quadrant.pins``                 ``make views-1.3``
spare list                     ``views/1.3/tpg_quadrant_spares.csv``           ``make spare-eco``
netlist                        ``build/flow/views_1_3/tpg_quadrant.v``         ``make views-1.3``
parasitics                     ``build/flow/views_1_3/tpg_quadrant.spef``      ``make views-1.3``
layout                         ``build/flow/views_1_3/tpg_quadrant.gds``       ``make views-1.3``
constraints                    ``build/flow/views_1_3/sdc/``                   ``make views-1.3``
insertion and skew report      ``runs/r14_clock_latency_skew.txt``             ``make clock-report STAGE=spare_eco``
=============================  ==============================================  ======================================

The insertion and skew report is that of the release run r14, and r13 wrote
the same file. Its worst figures equal those of release 1.2, and four
region rows differ from ``runs/r11_clock_latency_skew.txt`` by 0.1 ps.

Release 1.2
-----------

Release 1.2 makes the header's crossing number (word 0, bits [19:8]) the
bunch-crossing ID of the LHC orbit. The crossing count runs from 0 to 3563
and then 0 again, and the new register 0x09 ``CROSSING_OFFSET`` shifts it
modulo 3564, so that software can set the number to the orbit position after
each alignment.

The change was made the way a released block is changed. The RTL, bench,
model and vector changes are a patch in ``eco/``, which make applies to a
copy of the sources in the build folder, and a functional ECO puts the new
and changed registers of the patched synthesis, with their fan-in cones, into
the release 1.1 database. The sources, scripts, constraints and
configurations of releases 1.0 and 1.1 are unchanged, and so are their record
rows.

Release 1.2 is commit 839b281. Its release run r12, ``make signoff
SIGNOFF_FLAGS=--release`` from a fresh clone at that commit, gave SIGNOFF
PASS for the three configurations under the release bars, with nothing on
the pending list and every record figure within its bounds, and every own
check passed on the three databases. Run r11, ``make signoff
SIGNOFF_FLAGS=--record`` from a fresh clone at commit a646713, measured the
ECO and wrote the record rows of release 1.2, and r12 gave the same figures.

Closed in this release:

- The crossing count and ``CROSSING_OFFSET``, with its range check (status 3
  above 3563) and the edge at which TWR takes it, are stated in the
  specification and the interface. The specification, section Earlier
  releases, says what releases 1.0 and 1.1 did, and the integration notes,
  section Loading order, give the procedure that sets the number to the
  orbit.
- The patched bench keeps every run of release 1.1 and adds the cases
  ``crossing_wrap``, ``offset_edge``, ``offset_resets`` and
  ``offset_capture``. Each was seen failing on the release 1.1 RTL.
- The patch of the layout comes from the syntheses (``make
  function-patch``). It holds 25 new registers, 27 changed ones found by
  rounds of equivalence between the synthesis of release 1.1 and that of the
  patched copy, and their 487 cone cells (run r11).
- The ECO stage (``make function-eco``, in ``build/flow/function_eco``) adds
  them to the release 1.1 database with every start cell locked. It clocks the new flops from the
  nearest leaf of the ungated clk_core tree and stitches them into the
  nearest clk_core chains with their polarity kept. It then removes the 242
  cells that drive nothing, repairs only new cells and nets, routes only what
  changed, and writes its own chain file from the stitched database.
- The sign-off configuration of release 1.2 times func, shift and capture.
  It freezes the pins, pin order, outline, placement and clock tree of the
  release 1.1 DEF, with the removed cells and new flops listed as exceptions,
  and sets ceilings on the cells added and removed. Equivalence with the
  patched synthesis and the patched RTL stands for the logic.
- The test-mode timing models of release 1.2 carry no arcs on the outputs
  that mode shift excepts, so the chip needs no exception of its own for
  ``link_data`` and the ring outputs.

On all three databases of run r12, scan shift through all eight chains, a
capture pulse between a load and an unload of the chains, and the four-state
reset simulation pass. Release 1.2 runs them with the ECO's own chain file
(``make scan-sim-1.2``, ``make capture-sim-1.2`` and ``make reset-x-1.2``).
Power on the workload is 39.5 mW (run r12), of which 36.1 mW are in the
thirteen SRAMs (run r07, release 1.0). What stays open in release 1.2 is
listed in the README, section What is open.

Hand-off views
~~~~~~~~~~~~~~

The chip takes four copies of release 1.2. The integration notes give the
abstract, the supply mesh and bumps, the clock balance that the chip's tree
must give, the link phase, resets, the ring chain and its loading order with
the setting of the crossing offset, scan with its test-mode timing, and
power.

The views of release 1.2 are committed in ``views/1.2/``, and the whole
sign-off run of its configuration (``signoff/tpg_quadrant_1_2.toml``) holds
them equal to the ones just built (sign-off rebuilt check). ``views/1.1/``
and ``views/`` keep the views of releases 1.1 and 1.0 under the
configurations of those releases.

=============================  ==============================================  ======================================
view                           file                                            make target
=============================  ==============================================  ======================================
abstract                       ``views/1.2/tpg_quadrant.lef``                  ``make views-1.2``
timing model at SS             ``views/1.2/tpg_quadrant_ss.lib``               ``make views-1.2``
timing model at FF             ``views/1.2/tpg_quadrant_ff.lib``               ``make views-1.2``
test-mode timing model at SS   ``views/1.2/tpg_quadrant_test_ss.lib``          ``make views-1.2``
test-mode timing model at FF   ``views/1.2/tpg_quadrant_test_ff.lib``          ``make views-1.2``
pin order                      ``views/1.2/tpg_quadrant.pins``                 ``make views-1.2``
netlist                        ``build/flow/views_1_2/tpg_quadrant.v``         ``make views-1.2``
parasitics                     ``build/flow/views_1_2/tpg_quadrant.spef``      ``make views-1.2``
layout                         ``build/flow/views_1_2/tpg_quadrant.gds``       ``make views-1.2``
constraints                    ``build/flow/views_1_2/sdc/``                   ``make views-1.2``
insertion and skew report      ``runs/r11_clock_latency_skew.txt``             ``make clock-report STAGE=function_eco``
=============================  ==============================================  ======================================

The insertion and skew report of the release run r12 is the same file as
that of run r11.

Release 1.1
-----------

Release 1.1 is commit 013a737. It adds the capture mode to sign-off and
closes it by an ECO on the signed-off database of release 1.0.

Its release run r10 is ``make signoff SIGNOFF_FLAGS=--release`` from a
fresh clone. It gave SIGNOFF PASS for both configurations under the release
bars, with nothing on the pending list, and every own check passed on both
databases. The committed views of both releases are those that the run
rebuilt.

Closed in this release:

- Capture (``scan_mode`` high, ``scan_en`` low) is a sign-off timing mode,
  with its own constraints (``constraints/capture.sdc``) and the port
  budgets of the locked limits. Timed on the release 1.0 database, 56 lane
  input registers missed hold at FF, by up to 19.3 ps (run r09).
- A scripted ECO stage (``make capture-eco``) puts one delay cell ahead of
  each of the 63 lane input registers under 5 ps of capture hold, on the
  final database of release 1.0. It writes its own database, DEF, netlist,
  parasitics and GDS in ``build/flow/capture_eco``.
- The sign-off configuration of release 1.1 holds the pins, pin order,
  outline, clock tree, placement of the start cells and the logic apart from
  the added buffers unchanged (``[frozen]``). Its goals are capture hold at
  every corner and at most 63 added cells.
- The clock, gating and cell reports and the scan shift, capture and reset
  simulations run on the ECO database too.
- Test-mode timing models at SS and FF give the chip the ``scan_in`` checks
  and the ``clk_scan`` to ``scan_out`` arcs, and ``make eco-views-check``
  holds them to flat timing in mode shift.

Left open in this release:

- The FF timing model reads +25.6 ps of hold at the lane inputs against
  +29.4 ps flat (views check, run r09), so a top timed with it sees less
  hold than the block has.
- Sign-off reads func setup at TT and FF 1.0 and 0.3 ps lower on the ECO
  database than on release 1.0, on the same path with the same delays. The
  register taken for the mean clock arrival of the port budgets changed,
  while the mean moved by 0.004 ps through coupling onto 31 clock nets (run
  r09).
- The test-mode models carry ``clk_scan`` arcs to ``link_data`` and
  ``ring_out``, which mode shift excepts, so a chip taking release 1.1 must
  except them itself. Those of release 1.2 and later do not.

Release 1.0 and its configuration (``signoff/tpg_quadrant.toml``) are
unchanged. ``make signoff`` rebuilds and signs off release 1.0 before the
ECO, with its record check against ``runs/signoff.csv``.

Release 1.0
-----------

Release 1.0 is commit a2c95b6. Its release run r08 is ``make signoff
SIGNOFF_FLAGS=--release`` from a fresh clone. It gave SIGNOFF PASS under the
release bars, with nothing on the pending list, and every own check passed.
The committed views are those that the run rebuilt.

Closed in this release:

- The whole flow runs from the sources to SIGNOFF PASS in one command (runs
  r07 and r08), and the build repeats file for file.
- The flow times the routed design on sign-off's extraction, and a scripted
  ECO stage repairs the last hold misses on it. Flow and sign-off read the
  same hold (run r06).
- The die area goal of the locked limits is met (32,041.5 of 32,042 um2).
- Three of the four surviving mutants are caught by new bench vectors.
- The hand-off views are committed, held equal to the build by sign-off, and
  their port timing is checked against the flat block (``make
  views-check``). The integration notes give what the chip needs.

RTL freeze
~~~~~~~~~~

The RTL is frozen as of commit 25f8e97, declared at commit 754c000. The
outline is fixed from 52% utilization of cells and macros at the synthesis of
that RTL (5,713.2 um2 of cells and 9,983.0 um2 of SRAMs, run r05) and a 2:1
west-east aspect ratio, which gives a die of 251.424 x 127.440 um and a core
of 247.104 x 123.120 um. The north row of SRAMs binds the width, so the
outline holds 51.6%. Floorplan and clocking, section Outline, derives these
sizes.

A later RTL change needs a reason from a report, a review or a failing test.
Release 1.2 changes the RTL only through its patch, and the release sources
stay at the frozen RTL.
