tpg_quadrant integration
========================

tpg_quadrant is a flat ASAP7 block that builds the towers of one quadrant of the trigger at
1122.2 MHz. The chip places four copies, each with its own 12 input lanes and 8 link lanes, on one
configuration ring. These notes cover what the chip needs to place, feed, clock, reset, load and test
the copies. The ports and registers are in "tpg_quadrant interface" and the function in
"tpg_quadrant specification".

Every figure names its source. "r07" is run r07, in which ``make signoff`` rebuilt the block from a
fresh clone at commit 8945483, from synthesis to GDS, and then ran the whole sign-off and the
project's own checks on the final database, ``make views`` and ``make views-check`` included. Every
step passed, and the sign-off verdict was SIGNOFF PASS.

The chip's first revision takes release 1.4, and its second revision takes release 2.0 at commit
0dcc6cd (release run r24), which the last section describes. Release 1.1 is the final database of release 1.0 with 63 delay cells added
ahead of lane input registers for hold in mode capture (``make capture-eco``). Release 1.2 is the
release 1.1 database with a functional ECO that makes the header's crossing number the bunch-crossing
ID (``make function-eco``): 512 cells added and 242 removed between the north opening and the map SRAM,
with the pins, outline, clock tree and every other cell of release 1.1. Release 1.3 is the release
1.2 database with 72 groups of spare cells (``make spare-eco``), tied low and with open outputs, and
nothing else changed. Release 1.4 is the release 1.3 database with 21 of those spare cells joined in
metal and vias alone (``make metal-eco``) for the alignment parity and crossing-number-set flag of
the header, and every cell and fill cell in its place. The figures of r07 hold for it unless r09,
r11, r13 or r15 is named. "r09" is run r09, in which ``make signoff`` from a fresh clone at commit
3231a26 rebuilt release 1.0 and the capture ECO, ran the whole sign-off of both and the own checks on
both databases, ``make eco-views`` and ``make eco-views-check`` included. "r11" is run r11, in which
``make signoff`` from a fresh clone at commit a646713 rebuilt the three releases and ran the three
sign-off configurations and the own checks on the three databases, ``make views-1.2`` and ``make
views-1.2-check`` included. "r13" is run r13, in which ``make signoff`` from a fresh clone at commit
f7d16a4 did the same for the four releases, ``make views-1.3`` and ``make views-1.3-check`` included.
Run r14, the release run at commit 6c0c3e8, gave the same figures. "r15" is run r15, in which ``make
signoff`` from a fresh clone at commit a20fba5 did the same for the five releases, ``make views-1.4``
and ``make views-1.4-check`` included. Run r16, the release run at commit 8468a3f, gave the same
figures.

Hand-off views
--------------

``make views-1.4`` writes the views of release 1.4 from its database, with the scripts of release
1.2. The abstract, the four timing models, the pin order file, the spare list and the spare map are
committed under ``views/1.4/``, and the rebuilt check of the release 1.4 configuration holds them
equal to a fresh build. The netlist, parasitics, layout and constraints are copies that the same
command leaves in ``build/flow/views_1_4/``. The abstract and the pin order file are those of release
1.0 below their first line. ``views/1.3/`` keeps the views of release 1.3 (``make views-1.3``),
``views/1.2/`` those of release 1.2 (``make views-1.2``), ``views/1.1/`` those of release 1.1 (``make
eco-views``) and ``views/`` those of release 1.0 (``make views``).

==========================================  ==============================================
file                                        contents
==========================================  ==============================================
``views/1.4/tpg_quadrant.lef``              abstract
``views/1.4/tpg_quadrant_ss.lib``           timing model of mode func, SS
``views/1.4/tpg_quadrant_ff.lib``           timing model of mode func, FF
``views/1.4/tpg_quadrant_test_ss.lib``      timing model of mode shift, SS
``views/1.4/tpg_quadrant_test_ff.lib``      timing model of mode shift, FF
``views/1.4/tpg_quadrant.pins``             pin order
``views/1.4/tpg_quadrant_spares.csv``       spare list with the used cells marked (section Spare cells)
``views/1.4/tpg_quadrant_spare_map.csv``    register or gate that each used spare cell builds
``build/flow/views_1_4/tpg_quadrant.v``     final netlist
``build/flow/views_1_4/tpg_quadrant.spef``  final parasitics, the file that sign-off times
``build/flow/views_1_4/tpg_quadrant.gds``   merged layout
``build/flow/views_1_4/sdc/``               constraints of modes func, shift and capture
==========================================  ==============================================

Abstract
--------

``tpg_quadrant.lef`` is a block of the die size with its origin at the lower left corner.

=====================  ==============================================================  ======
item                   value                                                           source
=====================  ==============================================================  ======
die                    251.424 x 127.440 um (32,041.5 um\ :sup:`2`)                    r07
core                   247.104 x 123.120 um, lower left corner at (2.16, 2.16) um      r07
signal ports           407 (204 west, 160 east, 43 north, none south)                  r07
pin layers             M4 on the west and east edges, M5 on the north edge             r07
pin shape              0.024 um wide, 0.084 um deep, on the die edge                   r07
pin pitch              0.576 and 0.624 um in turn (west), 0.768 um (east),             r07
                       0.576 um (north)
obstructions           M1 to M9, LVTN, LVTP, SLVTN and SLVTP, each over the whole die  r07
supply pins            VDD and VSS, on M9 under the bump pads (51 and 34 shapes)       r07
=====================  ==============================================================  ======

Nothing of the chip can be routed over a copy, on any layer, so the chip's wiring to and between the
copies runs in channels around them. The margin of 2.16 um between core and die holds pin escapes
only. There is no supply ring.

The pin order file ``tpg_quadrant.pins`` lists every signal port with its side, its order along the
side, its direction, layer and the centre of its shape in um from the lower left corner. It is read
from the final DEF by ``scripts/pin_order.py``, and ``make views`` fails if it, the abstract or a
timing model disagrees with the port table of the interface. The sides are:

* west: ``lane_data`` and ``lane_mark``, lane 0 at the south, each lane's 16 data bits and then its
  marker, y from 3.468 to 123.996 um,
* east: ``link_data``, bit 0 at the south, y from 3.516 to 123.900 um,
* north: ring, resets, clocks and scan, x from 113.628 to 137.820 um, inside the opening of the north
  row of SRAMs.

Supply mesh
~~~~~~~~~~~

The grid runs from the cell rails up to an M8 and M9 mesh and is fed only at the bumps. On both
layers VDD and VSS alternate every 2.7 um. The straps below M8 are internal.

=====  ==========  ======  =============  ==================================================  ======
layer  direction   width   pitch per net  strap centres                                       source
=====  ==========  ======  =============  ==================================================  ======
M8     horizontal  1.6 um  5.4 um         23 per net, VDD at y = 5.204 to 124.004 um,         r07
                                          VSS at y = 2.504 to 121.304 um
M9     vertical    1.6 um  5.4 um         46 per net, VDD at x = 5.86 to 248.86 um,           r07
                                          VSS at x = 3.16 to 246.16 um
=====  ==========  ======  =============  ==================================================  ======

M9 takes the bumps. Each rail has its own lattice with a pitch of 50 um, VSS is offset from VDD by
25 um in x and in y, and the lattice is centred on the die. Only sites whose 16 um square pad lies
wholly on the die are used. Under each pad outline the M9 straps of the pad's net are pins of that net
in the abstract, and the chip's V9 and Pad layers land on them. The grid has no other feed.

=====  ==============================  ======================  ====  ======
rail   pad centres x (um)              pad centres y (um)      pads  source
=====  ==============================  ======================  ====  ======
VDD    13.212 + 50 i, i = 0 to 4       13.72, 63.72, 113.72    15    r07
VSS    38.212 + 50 i, i = 0 to 4       38.72, 88.72            10    r07
=====  ==============================  ======================  ====  ======

A copy must sit with its pads on the chip's bumps of the same net. In R0 and MX the VDD columns lie
13.212 um (modulo 50 um) east of the copy's origin, and in MY and R180 38.212 um. The VDD rows lie
13.72 um (modulo 50 um) north of the origin in every orientation, because the lattice is centred in
the die height. The closest pitches are therefore 300 um for two R0 copies side by side, 275 um for
an R0 and an MY copy side by side, and 150 um for copies above one another.

The abstract also shows the ends of the thin M7 straps, 32 x 32 nm on the north and south die edges,
as VDD and VSS pins. They are not feeds, since the straps only run to the edge for a via rule, and the
drop below was analysed with the M9 pads alone.

Clocks
------

All clocks enter on the north edge, on M5. Each goes through a port buffer and a root mux, which
selects clk_scan when ``scan_mode`` is high, to a root buffer just below the pins. The trunks of
clk_core and clk_link run west and east along y = 64.8 um.

=========  =================  ============================================  ======  ===============
clock      pin centre x (um)  period                                        mode    pin capacitance
                                                                                    SS / FF (fF)
=========  =================  ============================================  ======  ===============
clk_ring   124.572            20 ns (50 MHz), asynchronous to the others    func    2.57 / 3.07
clk_core   125.724            891 ps (1122.2 MHz)                           func    2.61 / 3.10
clk_link   126.300            1782 ps, from the PLL of clk_core             func    2.53 / 3.03
clk_scan   127.452            10 ns (100 MHz)                               shift   2.53 / 3.03
=========  =================  ============================================  ======  ===============

Pin positions and capacitances are from r07 (pin order file and timing models). The block was
closed with each clock ideal at its pin, a ``BUFx2_ASAP7_75t_R`` driving it, and 27 ps of setup and
8 ps of hold uncertainty on every clock. Hold is closed at FF to +5 ps or more on sign-off's
extraction, and r07 reads +5.1 ps at FF in both modes. The margin is kept for the hold that a block
loses when a top times it flat with its neighbours.

Insertion delay
~~~~~~~~~~~~~~~

The chip's tree sees each copy's clock pins as sinks with the insertion below, in mode func (mode
shift for clk_scan).

=========  ==================  ==================  ==========================================
clock      sign-off arrival    sign-off arrival    timing models, min to max clock tree path,
           at SS (r07)         at FF (r07)         SS / FF (r07)
=========  ==================  ==================  ==========================================
clk_core   258.9 ps            163.9 ps            225.9 to 282.5 ps / 142.8 to 187.1 ps
clk_link   278.4 ps            175.3 ps            230.5 to 276.8 ps / 143.8 to 176.6 ps
clk_ring   251.3 ps            158.5 ps            223.4 to 248.5 ps / 144.4 to 158.5 ps
clk_scan   258.8 ps            163.8 ps            not in the models
=========  ==================  ==================  ==========================================

The sign-off arrivals are sign-off's clock arrival figures, the mean arrival at the registers behind
the ports of each clock. The model figures are the rising-edge arcs at the smallest input slew of
their tables. The clock report of r07 (``make clock-report STAGE=final``, without derates and with
the port driver of the constraints) reads 294.7 ps at the worst register of clk_core and 291.1 ps at
that of clk_link at SS, against a limit of 350 ps.

Balance of clk_core and clk_link
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

clk_link must rise with every second rising edge of clk_core, from the same PLL. Paths cross between
the two in both directions: the framer's link word (FRM on clk_core) into the link output register
(LNK on clk_link), and the link toggle and the scan lockup latch of chain 7 back into clk_core. These
paths are inside the block, so the timing models do not carry them and the chip's timing cannot see
them. Whatever skew the chip's tree leaves between the clk_core and clk_link pins of one copy comes
straight off their slack:

==========================  ============  ==========  ==========  =============
direction                   setup at SS   hold at SS  hold at FF  source
==========================  ============  ==========  ==========  =============
clk_core to clk_link        +609.2 ps     +48.0 ps    +15.9 ps    r07, measured
clk_link to clk_core        +276.8 ps     +66.9 ps    +23.0 ps    r07, measured
==========================  ============  ==========  ==========  =============

These are the worst paths of ``report_checks`` between the two clocks, both ways. We measured them
on the r07 final database with ``sta``, one corner per session, from the final netlist and SPEF, the
kit's libraries of the corner and the constraints of mode func. The final SPEF is the file that
sign-off times, and the sign-off of r07 reads the same +15.9 ps at FF on the worst clk_core to
clk_link endpoint (``u_framer.lnk[9]``) and +23.0 ps on the link toggle into clk_core. The slacks
already hold the skew that the block spends itself. Its 325 crossing registers (180 on clk_core, 145
on clk_link) spread over 18.4 ps at SS, and the worst launch and capture pair is 13.0 ps apart (r07
clock report, limit 80 ps).

The chip's tree must therefore deliver clk_core and clk_link to the pins of each copy with their
rising edges at most 15 ps apart at FF, whichever comes first, and at most 48 ps apart at SS. Balance
the two at the pins, not at the registers, since the trees inside are already balanced against each
other.

Link phase
~~~~~~~~~~

The phase of clk_link is a boundary condition of the interface (tpg_quadrant interface, Ports). A
link edge must coincide with the clk_core edge that captures the slot-27 marker, which starts cycle
c0 of every crossing. A crossing is 28 core cycles, so a phase that is right once stays right. The
chip's clk_link divider and the lane sources of a copy must agree on which core edges are even, and
copies on one clk_link net need their slot 0 on core cycles of the same parity.

In the other phase the block still runs. The framer loads each link word one core edge later from the
held towers, so every word leaves one core cycle later. The latency is then 16 cycles instead of 15
(r07 sign-off bench, runs ``workload`` and ``phase_other``). The link phase error (``STATUS[2]``,
sticky) is set and is carried in bit 23 of every frame header. A write of ``CONTROL[2]`` clears it,
but the next frame sets it again as long as the phase stays wrong. We read ``STATUS`` of every copy
after alignment at bring-up, and bit 2 must be 0. A restart of the chip's divider can move the phase,
and the bit shows it.

Resets
------

Each domain has its own reset pin, asserted low and asynchronously. Each synchronizer is two flops
with an asynchronous clear (``DFFASRHQN``) followed by two plain flops, so both edges of the domain's
reset leave on its clock. A domain is cleared at the third rising edge of its clock after the pin
falls and works from the fifth rising edge after the pin rises.

==========  ======================================  ==================================================
reset       synchronizers (clock)                   alone, it
==========  ======================================  ==================================================
rst_core_n  ``u_reset_core`` (clk_core)             clears the datapath, slot counter, framer, status
                                                    bits and a pending SRAM access, keeps the
                                                    configuration and the SRAMs, and sets
                                                    ``link_data`` to zero. Ring accesses to the core
                                                    answer with the error status. The counter aligns
                                                    again after the release and the crossing count
                                                    restarts from 0. The crossing offset is kept, and
                                                    so are the alignment parity, which the realign
                                                    toggles, and the flag, which it clears.
rst_link_n  ``u_reset_link`` (clk_link)             sets ``link_data`` to zero while the core runs
                                                    on. Frames restart whole at the first word 0 after
                                                    the link domain works.
rst_ring_n  ``u_reset_ring`` (clk_ring) and         clears the ring node and, through the second
            ``u_reset_ring_core`` (clk_core)        synchronizer, every configuration register and a
                                                    pending SRAM access, the crossing offset included,
                                                    and the flag and parity of header bits 25 and 26.
                                                    Frames go on with the cleared settings, and the
                                                    crossing count runs on without a new alignment. A
                                                    packet cut by the reset is dropped.
==========  ======================================  ==================================================

The reset pins reach only the clear pins of the synchronizers, within 891 ps inside the block, and
removal is not checked. The chip needs no timing relation between a reset and its clock, and a reset
can be shared by the four copies. In ``scan_mode`` every synchronizer is held released.

At power-up:

#. Start every functional clock with ``scan_mode`` and ``scan_en`` low.
#. Hold all three resets low together for at least four cycles of their own clock, 80 ns for
   clk_ring. From release 1.4, rst_core_n must be low before rst_ring_n rises, or the alignment
   parity starts at 0 or 1 ("tpg_quadrant specification", section Resets).
#. Release them in any order.
#. Start configuration once rst_core_n and rst_ring_n have been high for five edges of clk_core and
   of clk_ring. The ring node takes a header only after a cycle with ``ring_in_valid`` low.

Configuration ring
------------------

The four copies are one daisy chain on clk_ring. The controller drives ``ring_in_data`` and
``ring_in_valid`` of copy 0, the ring outputs of copy n drive the ring inputs of copy n + 1, and copy
3 drives the controller.

Copies are addressed by the hop count in byte 0 of a request. Copy n takes a request sent with hop
count n, and every copy before it forwards the request with the count one lower. Responses are
forwarded unchanged, so they reach the controller through the copies downstream. A copy forwards
every packet that is not its own exactly two ring cycles later, so a request and its response pass
the other three copies and spend 6 ring cycles in them, whichever copy answers. The controller keeps
one request outstanding on the whole chain. The packet format is in "tpg_quadrant specification",
section Configuration ring, and the registers, SRAM access words and collisions are in
"tpg_quadrant interface", sections Registers and Collisions.

The ring ports have 10 ns budgets in and out of the 20 ns period. The chip times the hops between
copies with the timing models, which carry the arcs of the ring ports, so the skew of clk_ring
between neighbouring copies is checked there.

Loading order
~~~~~~~~~~~~~

After rst_ring_n every register is 0, so every lane is unmasked, page 0 of the map is selected and
every threshold is 0. An SRAM waits for a ring access until its lane, or the map, has no data
crossing, so we mask the lanes before loading and unmask them last:

#. Write ``LANE_MASK`` = 0xFFF. No crossing then carries data, so each SRAM access is performed at
   once, and the counter cannot align before the setup is complete.
#. Write the 256 words of each lane's LUT. Each SRAM access answers with the status pending, and
   a second one is refused as busy while it is pending, so wait for ``STATUS[1]`` to fall before the
   next.
#. Write the map words of both pages, addresses 0 to 27 and 32 to 59. Addresses 28 to 31 and 60 to
   63 are not read.
#. Write ``WINDOW_l``, ``FRACTIONS``, ``THR_MIN``, ``THR_PROMPT``, ``THR_DELAYED``, ``ET_SHIFT``
   and the page in ``CONTROL[0]``.
#. Read back what is needed through ``READBACK``.
#. Write ``LANE_MASK`` with the lanes that carry data. The counter aligns on their markers, and the
   crossing count starts from 0 at the first crossing framed after alignment.
#. Read ``STATUS``. Bit 0 must be 1 and bit 2 must be 0.
#. Read ``CROSSING_OFFSET`` (0x09) as the old offset. From one frame whose orbit position B the chip
   knows, read the crossing number K and the alignment parity P (header bit 26).
#. Write ``CROSSING_OFFSET`` with bits [11:0] = (B - K + old offset) mod 3564 and bit 12 = P. From
   the first frame whose slot 0 enters TWR after the write completes, the crossing number is the
   orbit position. The count runs on, and no realign is needed.
#. Check header bit 25 in the frames that carry the new number. It is set when the copy was still in
   the alignment of step 8 as the write completed. If it stays clear, the copy has aligned again in
   between, and steps 7 to 9 are repeated.

Copies of releases 1.2 and 1.3 ignore bit 12 and send bits 25 and 26 as 0, so steps 7 to 9 set
their offset and step 10 does not apply. Copies of releases 1.0 and 1.1 have no offset
("tpg_quadrant specification", section Earlier releases).

Every alignment restarts the crossing count from 0, keeps ``CROSSING_OFFSET`` and toggles the parity,
so the frames that follow carry the new count plus the offset that was set for the alignment before.
Their crossing number is in general not the orbit position, and their bit 25 is clear until a write
with the new parity completes ("tpg_quadrant specification", section Link frame). ``STATUS[0]`` reads 1
while they are sent. A copy aligns first at step 6 and again after every core reset and every write
of ``CONTROL[1]``, so after each alignment the chip software measures K, B and P again and writes the
offset again (steps 8 to 10), even when the old value was right before the alignment. The receiver
takes the number of a frame as the orbit position only when bit 25 is set.

Two alignments between the frame of step 8 and the completion of the write give the same parity
again, and bit 25 is then set on a stale offset. A core reset realigns by itself about 50 ns after its
release, while a ring write takes microseconds, so software that has reset a core, or seen
``STATUS[0]`` low, between step 8 and the response of step 9 repeats steps 7 to 10.

A ring reset does not realign, but it clears offset, flag and parity while the count runs on, so the
number is the bare count with bits 25 and 26 clear until steps 8 to 10 are repeated. The parity read
in step 8 is then 0.

The copies are loaded one after the other. In running operation a new map goes into the page not in
use and takes effect with a write of ``CONTROL[0]``, taken with the marker that opens a crossing. Map
and LUT writes still wait for crossings without data on their SRAM, or a LUT can be rewritten after
its lane is masked. Thresholds, fractions, windows and the crossing offset can be written at any
time and apply to whole crossings in each stage. rst_core_n keeps the registers and the SRAM
contents, so only steps 7 to 10 are repeated after it. rst_ring_n clears the registers, the
crossing offset included, but leaves the SRAM contents and the alignment, so after a ring reset steps
4 and 6 to 10 are repeated. Either reset drops an SRAM access that is pending at the reset, with
nothing written, and ``STATUS[1]`` falls as it does after a performed one, so software sends that
LUT or map access again as well.

Scan
----

``scan_mode`` puts every clock root on clk_scan and holds the reset synchronizers released.
``scan_en`` shifts and opens every regional clock gate. Both are low in mode func, and ``scan_mode``
changes only while all four clocks are low, because the clock roots are plain muxes.

=============  =====  ====================================================================
port           width  use
=============  =====  ====================================================================
clk_scan       1      shift clock, 10 ns
scan_mode      1      test mode, static
scan_en        1      shift enable
scan_in        8      chain inputs, 4 ns budget from the mean clk_scan arrival
scan_out       8      chain outputs, 4 ns budget
=============  =====  ====================================================================

There are eight chains with 7,687 scan flops and 2 lockup latches (r07). The reset synchronizers' 8
flops keep their asynchronous clear and are on no chain.

=========  ======  ========================================  ======================================
chain      flops   domains along the chain                   lockup latch
=========  ======  ========================================  ======================================
0 to 4, 6  961     clk_core                                  none
5          961     353 on clk_ring, then 608 on clk_core     ``scan_lockup_5_0``, after position 352
7          960     145 on clk_link, then 815 on clk_core     ``scan_lockup_7_0``, after position 144
=========  ======  ========================================  ======================================

Chain figures are from r07 (``build/flow/place/scan_chains.json``, written by ``make place``). A
lockup latch is clocked by the clock of the flop before it and is open while that clock is low, so
the next domain takes the bit half a period later whatever the skew between the two trees. Every
chain ends on clk_core. Each scan input takes the inverted output of the flop before it, so the data
inverts at every stage, and the file gives the order and polarity of every flop.

In mode shift the functional clocks are low, the resets are high and the functional inputs are
ignored. ``link_data`` and the ring outputs toggle during a shift. The worst shift slack is +4.76 ns
for setup at SS and +5.1 ps for hold at FF (r07), and a shift through all eight chains of the final
netlist passes (r07, ``make scan-sim``).

Capture
~~~~~~~

Capture is ``scan_mode`` high and ``scan_en`` low, for the clk_scan pulses between a load and an
unload. Every root takes clk_scan, so the core, link and ring registers run on one clock, and the
regional gates follow their enables. The chip's scan logic may drive the lanes in capture, so the
lane inputs get 4 ns of the 10 ns period outside the block and 0 ps of minimum delay, against the
mean clk_scan arrival, as do the link, ring and scan ports (tpg_quadrant interface, Ports). The
25 ps of minimum input delay that mode func takes from the deserializers is not assumed.

Release 1.0 missed capture hold at 56 lane input registers at FF, by up to 19.3 ps, because those
registers are clocked up to 38 ps after the mean arrival. Release 1.1 pads them with one delay cell
each. Sign-off gives capture +3.0 ps of hold at FF, +10.5 ps at TT and +19.0 ps at SS, and more
than 4.7 ns of setup (r09). A capture pulse between a load and an unload of every chain gives each
flop its own next state in the ECO netlist, the same as in release 1.0 (r09, ``make capture-sim``).

The timing models of mode shift (``tpg_quadrant_test_ss.lib`` and ``tpg_quadrant_test_ff.lib``) let
the chip time its chains through the four copies. They carry the setup and hold of every
``scan_in`` against clk_scan and a clk_scan to ``scan_out`` arc for every chain. The least
clock-to-output of ``scan_out`` is 339.6 ps at SS and 204.5 ps at FF (r09). They also carry clk_scan
arcs to ``link_data`` and the ring outputs in release 1.1, because the model writer leaves out the
false paths of mode shift, so a chip that takes release 1.1 must except those outputs in shift
itself. The test models of release 1.2 carry no arcs that the block's shift constraints except:
``make views-1.2`` removes the timing groups of every output that a mode names in a plain
``set_false_path -to``, which in mode shift are ``link_data``, ``ring_out_data`` and
``ring_out_valid``. Those outputs keep their pins, and the chip needs no exception of its own for
them. ``scan_en``, ``scan_mode`` and
the functional inputs have no arcs, since they are constant in shift. Capture has no model, and a
chip times its capture paths to the port budgets above.

Spare cells
-----------

From release 1.3 the chip freezes the block's base layers (cells, their places and fill), so a later
logic change is made in metal and vias alone, with cells that already stand in the layout. Release
1.3 holds 72 groups of 16 spare cells on a grid of 20.592 x 20.520 um over the core, and every logic
cell lies within 20.5 um of a group along a route, x gap plus y gap (r13). Each of the seven lane
channels holds at least two groups. Each group has two INVx2, one BUFx4, two NAND2x1, two NOR2x1, one
AND2x2, three XOR2x1, two AO22x1, one OA22x2 and one SDFHx1, all LVT, with one TIELOx1 that holds
every input low. Outputs are open. Instances are named ``spare_G_KIND_N`` (``spare_12_xor2_1``), so
that a change finds them by query.

``views/1.3/tpg_quadrant_spares.csv`` is the spare list, written by ``make spare-eco`` from the
database. It gives every spare cell's instance, master, group and place in um, and for each spare
flop the nearest leaf of the ungated clk_core tree and the nearest leaf of each gated region within
30 um, as net, driving buffer and route distance. A change that uses a spare cell takes its inputs
off the group's tie net and joins its output to the new load. Inputs that it does not use stay on the
tie net.

A spare flop has D, SI, SE and its clock pin tied low, so it loads no tree and is on no chain. A flop
that a change uses takes the leaf of the logic that it joins, because a gated leaf gets no edge while
its region is closed. Logic that is clocked on the ungated tree, such as ``config_regs`` and the
slot control, needs an ungated leaf even where a gated one is nearer. A used spare flop stays outside
the scan chains unless the change also restitches a chain, and the layout check then still needs it in
the spare list.

Release 1.3 was sized on the weakness of the crossing number after an alignment (section Loading
order). Release 1.4 makes that change with 21 cells of groups 32, 33, 46 and 59: three flops, for the
flag, its TWR copy and the alignment parity, and 18 gates, including one AND-OR term ahead of each of
bits 25 and 26 of the framer's upper field at word 0 (r15). Each used flop is on the nearest leaf of
the ungated clk_core tree, 2.1 to 14.1 um away, and is stitched into the chain hop beside it with an
inverter after it, so every other flop keeps its chain polarity. The used cells keep their spare
names. ``views/1.4/tpg_quadrant_spare_map.csv`` pairs each with the register or gate of the patched
RTL that it builds, and a tool that pairs the netlist with the RTL by name needs it. The spare list of
release 1.4 marks the used cells, and the other 68 groups are untouched for later changes.

Power
-----

================================================  ==================  ======
figure                                            value               source
================================================  ==================  ======
power on the workload, mode func, TT              39.5 mW             r07
of which in the 13 SRAMs                          36.1 mW             r07
stated SRAM powers, added to each instance        2.5 mW a LUT SRAM,  sign-off
                                                  4.0 mW the map      configuration
static drop, VDD                                  0.32%, 2.24 mV      r07
static drop, VSS                                  0.38%, 2.65 mV      r07
================================================  ==================  ======

The SRAMs are the kit's placeholder macros, so the sign-off adds the stated powers, 34 mW for the
thirteen SRAMs, to what their Liberty gives. Power and drop are estimates for that reason, and most
of the power is in that assumption. The drop was solved at the workload's power with each rail fed
only at its M9 pin shapes under the pads, taken as ideal supplies, against a limit of 3% of 0.7 V.
The chip's own drop up to the bumps comes on top. Four copies draw 158 mW on this workload.

Timing views
------------

``tpg_quadrant_ss.lib`` (SS, 0.63 V, 100 C) and ``tpg_quadrant_ff.lib`` (FF, 0.77 V, 0 C) are
written from the final database and the final SPEF, which is OpenROAD's extraction of the final DEF
with the kit's cut resistances and the same file that sign-off times. Each corner is written in a
session of its own, because with both corners loaded the FF model takes the clock-to-output of SS.
Each session reads a copy of mode func without its ``set_driving_cell`` lines. With them, every arc
would count the driver of the clock pin, and the chip adds its own driver to every pin again.

The chip times the ports against the models' arcs, and the port budgets of the interface
(tpg_quadrant interface, Ports) are what the block was closed to. Because a model keeps only one
early and one late insertion delay per clock, a top that checks the ports against the budgets must
count them from the model's insertion delay of the port's clock, the late one for setup and the early
one for hold, as flat timing of the block does. Counted from the clock pin instead, lane setup at SS
reads about 280 ps too good (r07).

The models rest on the following:

* The SRAMs have typical timing only, used at every corner with a derate of 10% (0.90 early, 1.10
  late). Paths through the SRAMs are estimates in both models.
* ``tpg_quadrant_ss.lib`` and ``tpg_quadrant_ff.lib`` hold mode func only, and the test models mode
  shift only. Capture is not modelled.
* Paths inside the block, such as the crossings of clk_core and clk_link, are not in them.
* The model writer leaves out exceptions given with ``-through`` or ``-to`` and warns that the models
  may then be tighter than the block.
* The area in the models is 16,714.3 um\ :sup:`2`, the cells and SRAMs. The footprint is that of
  the abstract.

=========================================  ===========  ===========  ======
figure                                     SS model     FF model     source
=========================================  ===========  ===========  ======
setup slack in the model's session         +76.2 ps     +305.5 ps    r07
hold slack in the model's session          +14.7 ps     +5.1 ps      r07
least clock-to-output of ``link_data``     342.6 ps     208.9 ps     r07
=========================================  ===========  ===========  ======

Views check
~~~~~~~~~~~

``make views-check`` times each corner's model alone in a wrapper and the flat final database, both
under the port budgets of mode func, and fails where the worst setup or hold slack of a port group
differs between the two by more than 20 ps. The two cannot agree exactly, because the model writer
folds each register's own clock arrival into the port arcs and keeps one early and one late insertion
delay per clock. The model's budgets can then only be counted from that insertion delay, while flat
timing counts them from the register nearest the mean arrival. On the r05 database the arcs alone
agreed within 6 ps and the whole figures within 14.3 ps, and 20 ps leaves room above that.

The reset bounds (``set_max_delay 891 -ignore_clock_latency`` on the reset pins) read 220 ps (SS)
and 140 ps (FF) more slack in the model than flat (r07), because the model's reset arcs already
contain the clock arrival at the synchronizers. The check moves them back by the early insertion
delay of the capturing clock, and a top that bounds the resets in the same way must do likewise.

The figures of r07, in ps, model / flat, with both corrections applied to the model:

=============  ===============  =============  ===============  =============
port group     setup at SS      hold at SS     setup at FF      hold at FF
=============  ===============  =============  ===============  =============
lane_inputs    133.4 / 143.6    14.0 / 17.3    286.9 / 303.1    3.3 / 7.8
ring_inputs    9022.8 / 9018.8  50.5 / 47.9    9465.8 / 9463.9  19.1 / 17.1
resets         850.0 / 860.1    none           869.5 / 874.7    none
link_outputs   775.1 / 789.2    96.8 / 82.4    862.8 / 871.5    51.9 / 38.4
ring_outputs   9690.1 / 9701.5  148.7 / 152.2  9831.1 / 9837.8  71.4 / 74.6
scan_outputs   220.4 / 212.6    114.9 / 113.6  369.3 / 355.0    55.6 / 52.7
=============  ===============  =============  ===============  =============

The scan inputs have no arc in either view. The largest difference is 16.2 ps, lane input setup at
FF. Lane input hold at FF reads +3.3 ps in the model against +7.8 ps flat, so a top timed with the FF
model sees 4.5 ps less hold at the lane inputs than the block has.

``make eco-views-check`` does the same for the views of release 1.1, with the test models timed
against the flat ECO database under mode shift. It reads the parasitics before the constraints, as
sign-off does, so that the mean clock arrival of the port budgets is taken from extracted clock
wires. It also times from copies of the kit's sequential libraries without the condition on the
clock gates' first arc, because with ``scan_en`` high the timer otherwise passes no rising edge
through the gates, and only the two chains that start outside them are timed. The figures of r09, in
ps, model / flat:

=====================  ===============  =============  ===============  =============
port group             setup at SS      hold at SS     setup at FF      hold at FF
=====================  ===============  =============  ===============  =============
lane_inputs            133.4 / 150.1    45.1 / 46.3    286.9 / 304.0    25.6 / 29.4
ring_inputs            9022.8 / 9019.9  50.5 / 47.1    9465.8 / 9464.0  19.1 / 16.9
resets                 850.0 / 860.1    none           869.5 / 874.7    none
link_outputs           775.1 / 787.8    96.8 / 83.6    862.8 / 869.9    51.9 / 39.6
ring_outputs           9690.1 / 9700.4  148.7 / 153.1  9831.1 / 9837.8  71.4 / 74.8
scan_outputs           220.4 / 206.1    114.9 / 115.6  369.3 / 354.1    55.6 / 53.4
scan_inputs (shift)    5730.4 / 5744.9  37.9 / 39.8    5834.7 / 5851.9  10.8 / 14.9
scan_outputs (shift)   5685.3 / 5673.5  117.5 / 117.9  5834.3 / 5818.9  55.6 / 53.2
=====================  ===============  =============  ===============  =============

The largest difference is 17.2 ps, ``scan_in`` setup at FF in mode shift. With the delay cells,
lane input hold at FF reads +25.6 ps in the model against +29.4 ps flat.

``make views-1.2-check`` does the same for the views of release 1.2 against the flat release 1.2
database. It also counts the ports that carry arcs in the model and the outputs that the mode
excepts outright, fails on a model arc at an excepted output, and reports a port group with no arc in
the model and no path flat as such. In mode shift the link outputs (160 excepted) and the ring outputs
(9 excepted) have no arcs in either view. The figures of r11, in ps, model / flat:

=====================  ===============  =============  ===============  =============
port group             setup at SS      hold at SS     setup at FF      hold at FF
=====================  ===============  =============  ===============  =============
lane_inputs            133.4 / 149.0    45.2 / 45.9    286.9 / 303.7    25.6 / 29.6
ring_inputs            9021.1 / 9018.3  50.1 / 46.5    9464.6 / 9463.2  18.9 / 16.9
resets                 850.0 / 860.1    none           869.6 / 874.7    none
link_outputs           775.1 / 787.8    96.7 / 83.6    862.8 / 869.9    51.8 / 39.6
ring_outputs           9690.1 / 9700.4  148.7 / 153.2  9831.4 / 9837.8  71.4 / 74.6
scan_outputs           219.9 / 206.6    115.0 / 116.3  368.9 / 354.0    55.8 / 53.4
scan_inputs (shift)    5730.7 / 5744.9  38.2 / 40.1    5835.0 / 5851.6  10.8 / 14.7
scan_outputs (shift)   5684.8 / 5673.3  117.5 / 117.9  5833.9 / 5819.1  55.8 / 53.6
=====================  ===============  =============  ===============  =============

The largest difference is 16.8 ps, lane input setup at FF in mode func.

``make views-1.3-check`` holds the views of release 1.3 to the flat release 1.3 database in the same
way. Its figures equal those of release 1.2 above within 0.2 ps, and the largest difference is 17.0 ps,
lane input setup at FF in mode func (r13). ``make views-1.4-check`` does the same for release 1.4: its
figures are within 0.6 ps of those of release 1.3 but for the flat scan ports at SS in mode shift,
which moved by up to 2.2 ps with the three stitched flops, and the largest difference is 17.0 ps,
``scan_in`` setup at FF in mode shift (r15).

Release 2.0
-----------

Release 2.0 is the block built again in every layer for the chip's second revision, with the function
of release 1.4 at every port and register, but for the three faults mended in its second layout
("Release notes", section Release 2.0). The top sees no change at the pins: the abstract has the
outline, pins and pin order of release 1.4 (``views/2.0/tpg_quadrant.pins`` equals
``views/1.4/tpg_quadrant.pins`` below its first line, and sign-off's frozen check holds pins, pin
order and outline to the placed design of release 1.0, which releases 1.1 to 1.4 kept). The supply pins, bumps and power mesh follow the same grid.
What changes is inside: every cell, wire and clock branch, so the timing models, insertion delays,
the spare list and the capture seeds are those of release 2.0 and replace the release 1.4 files.

======================================  ==============================================================
file                                    contents
======================================  ==============================================================
``views/2.0/tpg_quadrant.lef``          abstract, with the pins of release 1.4
``views/2.0/tpg_quadrant_ss.lib``,      timing models of mode func at SS and FF
``_ff.lib``
``views/2.0/tpg_quadrant_test_*.lib``   timing models of the test modes at SS and FF
``views/2.0/tpg_quadrant.pins``         pin order
``views/2.0/tpg_quadrant_spares.csv``   72 spare groups of 17 cells, with the nearest leaves of each
                                        spare flop
======================================  ==============================================================

The model's insertion delays at SS are 207.6 to 282.4 ps on clk_core, 233.5 to 261.3 ps on clk_link
and 206.9 to 283.4 ps on clk_scan in mode shift, and at FF 131.2 to 182.4 ps on clk_core (run r23,
whose views are the committed ones and which r24 rebuilt equal). ``make views-check-2.0`` holds the models to flat timing of the
release 2.0 database as the earlier releases do, within 20 ps per port group. The largest difference
is 18.3 ps, lane input hold at SS in mode func (+51.3 ps in the model against +69.7 ps flat, the
model the pessimistic side), and ``scan_in`` setup at SS in mode shift reads 5733.4 ps in the model
against 5751.4 ps flat (18.0 ps). Lane input hold at FF reads +28.6 ps in the model against +42.4 ps
flat. These models replace those of the first layout of release 2.0 (commit 726eac3, run r20).

The reset order of release 1.4 stands: at power-up the core reset must begin before the ring reset
ends, because the alignment parity toggles on a core signal and only the ring reset clears it.
