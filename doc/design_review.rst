Design review
=============

The plan of tpg_quadrant was reviewed before design work by working concrete
cases through it: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's
own hazards. Each finding below was shown with a failing case, and the
specification holds its fix. A second reading of the plan and the
requirements gave findings S1 to S5.

The last column names the bench run (``+test=NAME``, vectors in
``tests/cases/NAME``) or flow run that covers the finding. The state of each
run is in the last section. Release 1.1 changes no RTL and adds only delay cells to the
layout of release 1.0, so the bench runs and mutants cover both releases. Findings E1 to E4 come
from a review of the release 1.2 change, and their bench runs are those of the patched bench of
release 1.2 (``eco/release_1_2.patch``). The review of the release 1.3 spare cells has a table of its
own below, since its findings reuse the names S1 to S5. Findings T1 to T4 come from the review of the
release 1.4 flag, and their bench runs are those of the bench patched to release 1.4
(``eco/release_1_4.patch``). The parity of header bit 26 and the bit-12 qualifier are the fix of T1 and
came after that review. Findings V1 to V5 come from the review of release 2.0.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - The marker is registered at slot 27 and again in an enable register
       beside the gate, so the lane gate first passes the edge after slot 0.
       After an empty crossing the input register still holds slot 27 of the
       last data crossing, and that stale word enters towers 0 to 2.
     - The first flop of ``lane_mark`` is the lane's crossing flag and drives
       the gate directly, with no second register.
     - bench ``empty_masked`` (empty crossing, then distinct slot-0 words on
       every lane); enable slack at every lane gate on the routed database
   * - R2
     - high
     - Crossing N-2 has data, N-1 is empty, N has data. A crossbar gate that
       follows flags delayed to XIN gives the map read of slot 0 of N no
       edge, so slot 0 is routed with stale selects.
     - A region's enable covers every edge of its crossing from its earliest
       access (the map read) to its last register.
     - bench ``empty_masked`` (data, empty, data with differing map words)
   * - R3
     - high
     - Crossing 100 has data and 101 is empty. Frame 101 would carry an empty
       list, so crossing 100's list is never sent, and the sorter gate is shut
       at the hand-off edge.
     - Frame N's list is qualified by crossing N-1's flag, and the sorter gate
       stays open through the hand-off edge.
     - bench ``empty_masked`` (data, then empty, list in the next frame)
   * - R4
     - medium
     - In one link phase the worst word reaches the pins after 16 cycles, not
       15, so the claimed reserve stage does not exist.
     - Budget of 16 with no reserve stage. See S1 for the phase.
     - bench ``workload`` and ``phase_other`` (FIGURE latency_cycles)
   * - R5
     - medium
     - A first synthesis of 58,000 cells at T = 3 and 43,000 at T = 2 would
       pick T = 2 by nearest count, giving 56 towers and a 1,512-bit frame.
     - T = 3 is expected, and a count that points to 2 is reported before T
       changes. The throughput goal of 84 stays.
     - runs/ record of the first synthesis
   * - R6
     - high
     - After reset the ring writes the map with no lane data. The crossbar
       gate opens only for data, so the map gets no edge and the write is
       lost or pending forever.
     - Every regional gate also opens for a ring access to a resource in its
       region.
     - bench ``ring_access`` (map and LUTs loaded with every lane masked and
       read back)
   * - R7
     - high
     - After a core reset lane 7 runs one word early and is the first marker,
       so it aligns the counter for every lane.
     - A vote of the lanes aligns the counter, and a lane on another slot is
       empty for that crossing with a sticky error. Configuration is cleared
       by ``rst_ring_n``, so a core reset keeps the masks.
     - bench ``align`` (one lane early after a core reset)
   * - R8
     - medium
     - Lane 3 is unmasked from crossing N while its gate still sees the old
       mask, so a stale word enters all 28 slots. A page or threshold change
       at the input boundary also hits slots 20 to 27 of N-1 in later stages.
     - The mask and the map page are taken with the slot-27 marker, and
       every other setting is taken when the stage that reads it takes
       slot 0, so each crossing sees one set of settings in every stage.
     - bench ``config_change``
   * - R9
     - medium
     - ``rst_ring_n`` is released after byte 4 of a 12-byte packet bound
       downstream. Byte 5 is decoded as a header and payload bytes become a
       write.
     - After a ring reset, a header is taken only after a cycle with
       ``ring_in_valid`` low, and ``ring_out_valid`` stays low until then.
     - bench ``reset_ring``
   * - R10
     - high
     - Six north LUTs with their channels are 142 to 156 um long, and the core
       centre falls inside the pair of lanes 10 and 11, so the north pins,
       clock entry and control logic have no room.
     - A 28 um opening at the north centre, with the third north pair moved
       east beside the crossbar.
     - layout check in CI (pin sides, macro placement, keep-outs); layout
       picture
   * - R11
     - high
     - With VDD and VSS on one interleaved 50 um lattice, each rail's bumps
       are twice as sparse, and the LUTs alone draw about 1.6 W/mm2 on the
       LUT field: about 5% of drop against 3%.
     - Each rail on its own 50 um lattice, offset by half a pitch, bumps
       modelled as pads on M9, and the drop run at the stated SRAM powers
       before the grid is frozen.
     - static drop on the placed design; sign-off ir check
   * - R12
     - medium
     - TQ holding a 19-bit total, a total times fraction product and a wide
       compare takes about 960 ps at SS against 790 ps available.
     - Total and fraction products are formed as carry-save terms in TS1 to
       TS3, and TQ holds only compares and compression. No stage is added.
     - placed timing at SS within 5% of the period
   * - S1
     - high
     - Slot 1 reaches TWR in cycle 12 and FRM in 13. If link edges start odd
       cycles, word 0 can leave only in cycle 13 or 15, never 14, so no
       framer gives both link phases the same latency, and a restart of the
       outside divider in the other phase moves the latency by one cycle.
     - The link phase relative to slot 0 is a boundary condition of the
       interface. The framer is built for it, and the other phase works one
       cycle later with a sticky phase error. The equal-latency rule is gone.
     - bench ``workload`` (15 cycles) and ``phase_other`` (16 cycles, error
       bit)
   * - S2
     - high
     - ``rst_core_n`` falls just before a core edge. The synchronizer's output
       falls at once and reaches the D logic of synchronous-reset flops
       inside their setup window, so a crossing flag that drives a gate can
       go metastable and clock an SRAM with a short pulse, corrupting kept
       calibration data.
     - Each synchronizer feeds two plain flops, and only their output drives
       synchronous resets, so assertion is aligned to the clock too.
     - structure of ``reset_sync``; sign-off crossings check; bench
       ``reset_core``
   * - S3
     - high
     - After core reset, if five lanes or fewer carry data, at most five
       markers agree and a half-of-unmasked rule never aligns. With every lane
       masked, zero of zero agrees and the counter aligns on an arbitrary
       cycle.
     - The vote needs at least one marker and counts only lanes that sent a
       marker within the 28 cycles around the candidate. An aligned counter
       aligns again only after a core reset or a realign command.
     - bench ``align`` (five lanes, every lane masked, realign, lone
       markers of every lane inside the span)
   * - S4
     - high
     - A LUT write waits behind continuous traffic on lane 3, and the mask
       write that would free the SRAM waits behind it in the same handshake,
       so neither completes.
     - Register accesses complete while an SRAM access waits, and a second
       SRAM access is refused with a busy status.
     - bench ``ring_access``
   * - S5
     - high
     - A node is reset in the middle of a packet that it forwards. The next
       node, not reset, takes the next packet's header as the missing data,
       writes a wrong word and then reads data as headers.
     - ``ring_in_valid`` stays high for a whole packet. A packet that ends
       early or runs on is discarded by every node without an access, and
       the node waits for a header after a low cycle.
     - bench ``reset_ring`` (truncated packets at the input)
   * - E1
     - high
     - The first plan of release 1.2 loaded a start value into the crossing
       count at alignment. A realign written from the ring completes at an
       arbitrary core cycle, so the same value lands on crossings one
       apart, and after a core reset alignment returns before any write can
       complete.
     - A persistent ``CROSSING_OFFSET`` is added to the count modulo 3564
       where TWR takes slot 0, under the configuration-change rule. Software
       measures it after each alignment, and no realign is needed.
     - release 1.2 bench ``offset_edge`` (write on each side of the TWR
       slot-0 edge), ``crossing_wrap`` (offset across the wrap),
       ``offset_resets`` (core reset keeps the offset while the count
       restarts)
   * - E2
     - medium
     - With logic not kept in the frozen check, no sign-off item sees the
       rewired chains. The shift and capture simulations would read the
       placement's chain file, short of the new flops, and the capture
       reference of release 1.0 lacks them.
     - The ECO traces its own chain file (order and polarity) from the
       stitched database. The release 1.2 simulations and the layout check
       read it and the ECO DEF, and the capture reference is the patched
       synthesis.
     - ``make scan-sim-1.2``, ``make capture-sim-1.2`` and ``make
       layout-check-1.2``, each seen failing on a bad input
   * - E3
     - medium
     - The interface, the specification and the loading order state the old
       rule (slot-0 switching, "crossing number 0", "modulo 4096", "first
       frame sent"), so a bench written from them checks behaviour that the
       RTL lacks.
     - Every text that states the rule is changed. The count starts at the
       first crossing framed after alignment, whether or not the link sends
       it, and the collision of an offset write with the TWR slot-0 edge is
       stated.
     - release 1.2 bench ``offset_edge`` (write completing one edge before
       and at the TWR slot-0 edge), ``offset_resets`` (link reset released
       after alignment)
   * - E4
     - medium
     - Decoding 0x09 adds a 13th flop (``select_base[9]``), the new
       read-back source changes the next state of the response data, and a
       comparison of netlists by register name finds only added registers.
     - New registers come from the patched synthesis, changed ones from
       rounds of equivalence between the two syntheses, and the counts and
       goals from those runs.
     - ``make function-patch`` (25 new and 27 changed registers), sign-off
       frozen and equiv of the release 1.2 configuration

Findings on release 1.3
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - The first plan sized the spares for about ten CRC XOR2 beside the
       framer, but header bits [31:25] of word 0 share frame bits with list
       entries of words 1 to 12, so the CRC already takes them, and a flag
       needs one AND-OR term. On its 30 x 24 um grid a point in the middle
       of a grid cell is 27 um from a group along a route, not 19 um.
     - The sizing case is taken from the RTL: two flops, about five gates
       and one AND-OR into the upper field at word 0. Distance is measured
       along a route, x gap plus y gap, with a pitch of about 20 x 20 um.
     - ``make spare-eco`` (farthest logic cell from a group, its own limit
       of 22 um), ``make spare-case`` in run r13
   * - S2
     - medium
     - The lane channels repeat every 47.7 um, so no origin of a 30 um
       column grid puts a column in both C1 and C2. Points on LUT pairs are
       dropped, and a cell at (57, 24) is 38 um from any group.
     - No point is dropped. A point on an SRAM or its halo moves to the
       nearest free row, and every lane channel holds at least one group.
     - ``make spare-eco`` (groups per lane channel, fails on an empty
       channel), picture of the groups in run r13
   * - S3
     - medium
     - A spare flop beside ``config_regs`` is nearest a crossbar leaf. With
       every lane masked that gate is closed, so a write of
       ``CROSSING_OFFSET`` would give a flag flop tied to it no edge.
     - The spare list gives, for each spare flop, the nearest leaf of the
       ungated clk_core tree and of each gated region within reach. A used
       flop takes the leaf of the logic it joins. The fallback for a tied
       clock is the ungated tree.
     - spare list ``views/1.3/tpg_quadrant_spares.csv`` (run r13). The bench
       of a later change, with every lane masked, is not yet written.
   * - S4
     - medium
     - The layout check traces the scan enable of every scan flop back to
       ``scan_en``. A spare flop's SE is driven by a TIELO, so the check
       fails on every spare flop.
     - The layout check takes the spare list and leaves its flops out of the
       scan-enable and chain items.
     - ``make layout-check-1.3``, seen failing with one spare flop left out
       of the list (run r13)
   * - S5
     - medium
     - Routing the tie nets before fill and decap go back would let ASAP7
       decaps, whose M1 obstructions reach their edges, land beside routed
       wires, and after release 1.3 fill is frozen and cannot be mended.
     - The order of the release 1.2 stage: fill and decap back and the
       supplies joined before the tie nets are routed.
     - sign-off drc, routing and frozen of the release 1.3 configuration
       (run r13)

Findings on release 1.4
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - T1
     - high
     - A flag set by any accepted offset write: software measures an offset
       on a frame, a core reset pulses and the block realigns about 50 ns
       after release, and the ring write completes microseconds later, after
       the realign. It sets the flag, and every later frame carries the
       restarted count plus a stale offset with bit 25 set.
     - Header bit 26 carries the alignment parity, toggled by the first
       framed crossing of each alignment, cleared by a ring reset and kept
       over a core reset. A write sets the flag only when its bit 12 equals
       the parity in force. The hole of two alignments between read and
       write is stated.
     - ``flag_alignment`` (stale parity after a core reset leaves the flag
       clear, the new parity sets it, bit 12 wrong leaves it clear),
       ``flag_edge``
   * - T2
     - medium
     - The capture simulation pairs registers by instance name, and the used
       spare flops keep their spare names, so the run fails. Each stitch
       also shifts later chain positions, and the capture seeds may no longer
       close the tower gate.
     - The layout ECO writes a map from each used spare cell to its RTL
       register, the deposit pairs through it, and the capture seeds are
       searched again on the release 1.4 chain file.
     - ``make capture-sim-1.4`` (deposit through the spare map, seen
       failing without it; seeds 12, 1752, 5998 and 29130 show every
       regional gate open and closed, run r15)
   * - T3
     - low
     - Clearing the flag while the counter is unaligned marks a good frame
       as not set: a crossing that started up to 8 cycles before a realign
       write completes with its old count and offset, but TWR takes its flag
       after the write and finds it clear.
     - The flag is cleared at the TWR slot-0 edge of the first framed
       crossing of the new alignment, so frames already started keep theirs.
     - ``flag_realign`` (realign completing 0 to 8 cycles after slot 0, and
       a write at the new first frame's TWR edge)
   * - T4
     - low
     - The texts said that a ring reset acts as a write of 0 to every
       register. A write of 0 to 0x09 is in range and would set the flag, so
       a bench written from them expects bit 25 set after a ring reset,
       where the number is the bare count.
     - The ring reset's clear is stated as a clear of flag and parity, not a
       write, in the specification (Configuration changes, Resets) and the
       interface (Collisions).
     - ``flag_edge`` (28 ring resets), ``flag_alignment`` (ring reset in
       traffic on every lane)

Findings on release 2.0
-----------------------

Findings V1 to V5 come from a review of the plan for release 2.0, the second
revision in all layers, which carries the release 1.4 function in the
project's own sources.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - V1
     - high
     - A number precomputed from the offset register's next state keeps the
       shape of the release 1.4 worst path (register, hold term, 12-bit
       select, add, subtract, wrap select), and a count taken after the edge
       puts ``restart_in`` through the increment ahead of the add. The setup
       goal of +80 ps fails.
     - Both operands of every add come from registers and the selects follow
       the add: ``number_count``, ``offset_sum`` every edge, ``write_sum`` at
       the decode edge of an offset write, and ``offset_loaded`` and
       ``offset_cleared`` choosing at the TWR slot-0 edge (specification,
       Pipeline and latency).
     - setup at SS on the release 2.0 database, +104.3 ps in the flow
       (run r17) and +112.7 ps at sign-off under the release bars (runs r19
       and r20); the bound checker and ``make unit-sim`` (V4)
   * - V2
     - high
     - Reusing the release 1.0 flow for release 2.0 changes
       ``flow/settings.tcl``, an input of every 1.x layout stage, so the
       chain that rebuilds releases 1.0 to 1.4 would build other files and
       ``rebuilt`` fails in four configurations. The root design description
       would name the release 2.0 files to the 1.x steps.
     - The 1.x scripts and settings stay as they were. Release 2.0 has its
       own make file, scripts and build folder (``flow/release_2_0.mk``,
       ``flow/2_0/``, ``build/flow_2_0``), and releases 1.0 and 1.1 build
       from a copy that ``eco/release_1_0.patch`` restores.
     - ``scripts/same_files.sh`` against release run r16: 46 DEFs, views,
       spare lists and the spare map equal (runs r17, r18 and r20); the
       1.0 and 1.1 configurations SIGNOFF PASS on the copy with their
       record rows
   * - V3
     - medium
     - ``[frozen]`` of release 2.0 starts at the release 1.4 DEF, which a
       fresh clone does not hold, so the check cannot run there.
     - ``make signoff`` builds releases 1.0 to 1.4 before release 2.0 and
       signs off all six configurations.
     - ``make signoff`` from a fresh clone (runs r18 and r20)
   * - V4
     - medium
     - The offset at 1000 cleared by a ring reset one edge before the TWR
       edge of a crossing with count 37: release 1.4 sends 37, a register
       built from the write alone 1037. No locked case places a clear, a
       write or a refused write that near a TWR edge.
     - A checker bound to ``slot_control`` in every RTL run compares each
       number with the single modular add of release 1.4, and a unit
       simulation places each event at every edge from four before to one
       after a TWR edge.
     - ``rtl/checks/crossing_number_check.sv`` in the bench, coverage and
       reset runs of the RTL; ``make unit-sim`` (123 cases across the wrap)
       and ``make unit-sim-fault`` (the copy that ignores the clear fails)
   * - V5
     - low
     - A group of the release 1.3 mix ties 35 inputs to its one tie cell, so
       a fanout limit of 32 fails on every group, and a spare flop under
       dont_touch stops the clock-tree builder.
     - Two tie cells a group with at most 18 loads each, dont_touch on
       spare gates, ties and tie nets only, spare flops placed and fixed,
       and every layout stage stops if a spare changed.
     - ``make layout-check-2.0`` (tie fanout and spares unchanged, each seen
       failing on a changed DEF); ``make cell-report-2.0`` (72 groups of 17)

Status of the covering runs
---------------------------

=================================  ==========================================  ========
run                                result                                      commit
=================================  ==========================================  ========
bench, all twelve runs             pass in Verilator (sign-off bench check,    8945483
                                   run r07)
bench, all twelve runs             pass in the four-state simulator, run by    6980fdf
                                   hand
bench ``workload``                 84 towers per crossing, latency 15 cycles   8945483
bench ``phase_other``              frames one cycle later, phase error set,    8945483
                                   realign in mid-traffic
sign-off mutants                   29 of 30 caught, 20 of 20 in control logic  8945483
layout check (R10)                 0 failed on the placed design               942e012
static drop (R11)                  0.38% at sign-off, workload activity (r07)  8945483
placed timing (R12)                WNS +43.3 ps at SS, ideal clocks            942e012
routed timing (R12)                setup +86.1 ps at SS (sign-off slack, r07)  8945483
first synthesis (R5)               39,053 cells at T = 3 (r01)                 4a99d55
enable slack (R1)                  +170.6 ps at worst on the final database    8945483
                                   (r07)
reset structure (S2)               sign-off crossings pass, reset scheme       8945483
                                   (r07)
enable slack (R1), release 1.1     +170.6 ps at worst on the ECO database      3231a26
                                   (r09)
routed timing (R12), release 1.1   setup +86.1 ps at SS, hold +3.0 ps at FF    3231a26
                                   in mode capture (sign-off slack, r09)
bench of release 1.2 (E1, E3)      all twelve entries pass in Verilator, four  a646713
                                   new cases among them (sign-off bench, r11)
mutants of release 1.2             29 of 30 caught, 20 of 20 in control logic  a646713
                                   (sign-off, r11)
patch of release 1.2 (E4)          25 new, 27 changed registers, 487 cone      a646713
                                   cells (r11); frozen and equiv pass
chains of release 1.2 (E2)         shift, capture and layout check pass on     a646713
                                   the ECO's own chain file (r11)
routed timing (R12), release 1.2   setup +44.0 ps at SS, hold +3.2 ps at FF    a646713
                                   in mode capture (sign-off slack, r11)
release 1.2 (release run)          SIGNOFF PASS of the three configurations    839b281
                                   under the release bars, every own check
                                   passed, figures as in r11 (r12)
spare grid of release 1.3 (S1,     72 groups, farthest logic cell 20.5 um      f7d16a4
S2)                                from a group, 2 to 5 groups in each lane
                                   channel (r13)
spare list of release 1.3 (S3)     ungated leaf for each of the 72 spare       f7d16a4
                                   flops, gated leaves within 30 um for 57
                                   (r13)
layout check of release 1.3 (S4)   0 failed with the spare list, 2 failed      f7d16a4
                                   with one spare flop left out of it (r13)
sign-off of release 1.3 (S5)       drc, routing, frozen and goals pass (r13)   f7d16a4
release 1.3 (release run)          SIGNOFF PASS of the four configurations     6c0c3e8
                                   under the release bars, every own check
                                   passed, figures as in r13 (r14)
bench of release 1.4 (T1, T3, T4)  sign-off bench, coverage and mutants pass   a20fba5
                                   on the patched copy, 29 of 30 and 20 of
                                   20 mutants caught (r15)
capture of release 1.4 (T2)        deposit paired through the spare map, 4     a20fba5
                                   seeds show every gate open and closed,
                                   fails without the map (r15)
metal change of release 1.4        21 spare cells, frozen base_layers, equiv   a20fba5
                                   and goals pass, 49 nets rerouted (r15)
release 1.4 (release run)          SIGNOFF PASS of the five configurations     8468a3f
                                   under the release bars, every own check
                                   passed, figures as in r15 (r16)
crossing number of release 2.0     bound checker in the bench runs, unit       d352e33
(V1, V4)                           simulation 123 cases, fault copy fails
                                   (r17)
1.x chain on the 2.0 sources (V2)  46 files equal to r16, releases 1.0 and     8cfe4f0
                                   1.1 SIGNOFF PASS with record rows (r17)
layout of release 2.0 (V1, V5)     setup +104.3 ps at SS, hold +9.3 ps at      5d4d4e2
                                   FF, enable +252.2 ps, 72 spare groups
                                   unchanged after routing (r17)
six configurations (V2, V3)        SIGNOFF PASS of releases 1.0 to 1.4 and     fb53520
                                   2.0 from a fresh clone, 1.x files and
                                   record rows unchanged (r18)
branch trim of release 2.0         views check 12.5 ps at worst, SIGNOFF       e48194a
                                   PASS with the record written (r19)
release 2.0 (release run)          SIGNOFF PASS of the six configurations      726eac3
                                   under the release bars, every own check
                                   passed, 1.x files equal to r16 (r20)
=================================  ==========================================  ========
