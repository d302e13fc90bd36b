tpg_quadrant specification
==========================

tpg_quadrant is one quadrant of the hadron calorimeter trigger-primitive ASIC.
It takes 12 input lanes of depth readings, linearizes each reading through a
per-lane lookup SRAM, routes the readings of each bunch crossing to 84 towers
of up to eight depths, builds each tower's compressed ET and six fine-grain
bits, keeps the 24 highest towers of each crossing, and sends everything east
on 8 link lanes at fixed latency. Four copies sit on one chip, for 336 towers.
The block is implemented flat in ASAP7 at 1122.2 MHz.

The lookup-table linearization and the fixed-latency pipeline follow "The
ATLAS Level-1 Calorimeter Trigger" (section 4, the PreProcessor). The
programmable timing windows per channel follow "The DIALOG Chip in the
Front-End Electronics of the LHCb Muon Detector" (sections II and III).

Ports, registers and the outcome of every collision are in "tpg_quadrant
interface". The floorplan and clocking are in "Floorplan and clocking".

Crossings and slots
-------------------

clk_core runs at 28 times the 40.079 MHz bunch-crossing rate, so a crossing is
28 core cycles, called slots 0 to 27. In each slot every lane delivers one
16-bit reading, so a crossing carries 12 x 28 = 336 readings.

We number core cycles by the cycle in which a value is on the pins. For a
crossing N, c0 is the core cycle in which slot 0 is on ``lane_data``. Slot s
is then on the pins in cycle c0 + s.

A reading is ``lane_data[16l+15:16l]`` for lane l:

=========  =====================
bits       field
=========  =====================
[7:0]      ADC code (nonlinear)
[13:8]     TDC
[15:14]    capacitor ID
=========  =====================

``lane_mark[l]`` is high in cycle c0 - 1 (slot 27 of crossing N-1) when
crossing N carries data on lane l. A lane sends no marker for an empty
crossing.

Units
-----

========================  ===========  ==========================================================================
unit                      region       function
========================  ===========  ==========================================================================
lane_linearizer (x12)     lane0..11    ``WINDOW_l``, input register, LUT read, curve select, TDC window flags
lut_sram (x12)            lane0..11    wrapper of fakeram_256x64
slot_control              control      alignment, slot counter, crossing flags, gate enables
geometry_crossbar         crossbar     current and previous slot words, map read, 24:1 selection
map_sram                  crossbar     wrapper of fakeram7_64x256
tower_builder             tower        threshold, fraction and ET shift registers, sums, fraction products,
                                       thresholds, compression
tower_sorter              sorter       presort, one-cycle insert, completed list
link_framer               framer       link words, header, CRC-32, core-to-link hand-off
ring_node                 ring         packet decode on clk_ring, handshake into clk_core
config_regs               control      mask, page, status, register decode and the SRAM access arbiter; the
                                       SRAM access buffer and ``READBACK`` are on the crossbar clock
========================  ===========  ==========================================================================

The size parameter ``TOWERS_PER_CYCLE`` is 3. It is the only value that gives
84 towers per crossing and the 1,960-bit frame below, and everything here is
written for it.

Linearization
-------------

Each lane has a 256 x 64 LUT addressed by the ADC code. A LUT word holds four
16-bit calibration curves, and the capacitor ID c picks bits [16c+15:16c] as
the linearized energy E.

The TDC value t is compared with the lane's two windows (register
``WINDOW_l``)::

    prompt  = prompt_lo  <= t <= prompt_hi
    delayed = delayed_lo <= t <= delayed_hi

The lane word is 18 bits: [15:0] E, [16] prompt, [17] delayed. The word of a
lane that is masked, or that has no data in the crossing, is all zero.

Geometry
--------

Tower t of a crossing is built in slot s = t / 3 as tower k = t mod 3 of that
slot, from 24 depth positions. Position p = 8k + d is depth d of tower k.

The map SRAM holds 64 words of 256 bits, in two pages of 32 slot words. The
word for slot s of page g is at address 32g + s; addresses 28 to 31 of each
page are not read. Map word fields:

===================  ==========================================================
bits                 field
===================  ==========================================================
[5p+4:5p]            select of position p (p = 0 to 23)
[120+4k+2:120+4k]    first deep depth of tower k (k = 0 to 2)
[120+4k+3]           enable of tower k
[255:132]            unused, stored and read back
===================  ==========================================================

Select codes 0 to 11 take the current slot's word of lane c. Codes 12 to 23
take the previous slot's word of lane c - 12. Codes 24 to 31 give zero. At
slot 0 the previous-slot words read as zero, whatever the map says.

Tower builder
-------------

For each tower with words w(d) of its eight depths (E energy, P prompt, D
delayed flag) and first deep depth f::

    shallow = sum of E(d) for d <  f
    deep    = sum of E(d) for d >= f
    total   = shallow + deep                   (19 bits)
    prompt  = sum of E(d) with P(d) set
    delayed = sum of E(d) with D(d) set

The fine-grain bits use the thresholds and fractions of "tpg_quadrant
interface", section Registers (all compares unsigned, fractions in units of
1/256)::

    fg[0] = total > THR_MIN
    fg[1] = fg[0] and 256 * deep    >= F_DEEP    * total
    fg[2] = fg[0] and 256 * deep    <= F_LOW     * total
    fg[3] = fg[0] and prompt  > THR_PROMPT
    fg[4] = fg[0] and delayed > THR_DELAYED
    fg[5] = fg[0] and 256 * delayed >= F_DELAYED * total

The compressed ET is ``min(total >> ET_SHIFT, 1023)``. The tower word is 16
bits, [9:0] ET and [15:10] fg. A tower whose enable bit is 0, or any tower of
an empty crossing, has the word 0.

Sorter
------

The sorter keeps the 24 highest towers of each crossing by ET. Of two towers
with equal ET, the lower tower index ranks higher. A tower of ET 0 never
enters, so unused entries are zero. A sorted entry is 23 bits: [6:0] tower
index, [16:7] ET, [22:17] fg. The list of crossing N is sent in frame N+1,
qualified by crossing N's data flag. An empty crossing N+1 still carries the
list of a data crossing N.

Link frame
----------

The frame of crossing N is 14 words of 160 bits, one word per link cycle.
Word w (0 to 13) carries the towers of slots 2w and 2w + 1:

==================  =====================================================
bits                content
==================  =====================================================
[16k+15:16k]        tower k of slot 2w (k = 0 to 2)
[48+16k+15:48+16k]  tower k of slot 2w + 1
[127:96]            word 0: header
[118:96]            words 1 to 12: sorted entry 2(w - 1) of crossing N-1
[141:119]           words 1 to 12: sorted entry 2(w - 1) + 1
[127:96]            word 13: CRC-32
==================  =====================================================

All other bits are zero. That is 14 x 96 tower bits, the 32-bit header, 24
entries of 23 bits and the 32-bit CRC: 1,960 of the 2,240 bits.

Header fields:

=========  ============================================================
bits       field
=========  ============================================================
[7:0]      sync pattern 0xBC
[19:8]     crossing number, the bunch-crossing ID (0 to 3563)
[20]       crossing N carries data
[21]       list valid (crossing N-1 carried data)
[22]       map page used by crossing N
[23]       link phase error (sticky, ``STATUS[2]``)
[24]       any lane alignment error (OR of ``STATUS[27:16]``)
[25]       crossing number set
[26]       alignment parity
[31:27]    zero
=========  ============================================================

The crossing number counts the 3,564 crossings of the LHC orbit. The crossing
count is 0 at the first crossing framed after alignment, whether or not the
link sends that frame (for example while ``rst_link_n`` holds the link domain
in reset). It goes up by one every crossing and runs from 3563 back to 0. The
crossing number of frame N is::

    number(N) = (count(N) + CROSSING_OFFSET) mod 3564

``CROSSING_OFFSET`` is read when slot 0 of crossing N enters TWR (see
Configuration changes). With the offset at 0 the number is the count itself.

Every alignment restarts the count from 0 and keeps ``CROSSING_OFFSET`` (see
Alignment), so the offset in the register still belongs to the previous
alignment, and the crossing number is in general not the orbit position until
software writes the offset again. Header bits 25 and 26 mark those frames:

- Bit 26 is the alignment parity. It is held per crossing at TWR and toggles
  at the edge at which TWR takes slot 0 of the first framed crossing of each
  alignment, the crossing whose count is 0. Every frame therefore carries the
  parity of the alignment that counted it, including frames that had started
  before a realign. A ring reset clears the parity. A core reset keeps it, so
  the realign after a core reset changes it.
- Bit 25 is the flag "crossing number set". TWR takes it at the edge at which
  it takes the number (the edge that starts c0 + 11), so the flag and the
  number of a frame always belong together. The flag register behind it is set
  by an accepted write of ``CROSSING_OFFSET`` whose bit 12 equals the parity
  in force at TWR when the core loads the write.
- The flag register is cleared at the TWR slot-0 edge of the first framed
  crossing of each alignment, and by a ring reset. That crossing always
  carries flag 0, and a write loaded at that same edge leaves the flag clear.
- A refused write (status error), a write whose bit 12 differs from the
  parity and a read leave the flag as it is. A core reset also leaves it,
  until the realign that follows clears it, and no frame is sent in between.

So from the first frame after an alignment, the frames have bit 25 clear up to
the last one whose slot 0 enters TWR at or before the edge that loads the first
write of ``CROSSING_OFFSET`` with the new parity in bit 12. The next frame
carries the number of the new offset with bit 25 set. A write with the other
parity sets the offset all the same and leaves bit 25 clear. ``STATUS[0]``
reads 1 throughout. A ring reset clears offset, flag and parity while the count
runs on, so from the first frame whose slot 0 enters TWR after the clear the
number is the bare count with both bits clear, until the offset is written
again with bit 12 at 0.

The parity tells one alignment from the next and no more. When two alignments
fall between the frame on which software measured the offset and the load of
its write, the parity is the same again, and the flag is set on a stale
offset. Software that writes bit 12 as 0, as the release 1.2 procedure does,
still sets the offset, and sets the flag only while the parity is 0.

Flag and number are registers loaded at the TWR slot-0 edge, but the framer
reads bit 26 straight from the parity register when it forms word 0, in
cycle c0 + 11 in the specified link phase and in cycle c0 + 12 in the other.
A ring reset whose clear lands at the edge that starts c0 + 11 therefore gives
frame N its old number and flag with bit 26 clear, and in the other phase a
clear at the edge that starts c0 + 12 does the same. A clear at the edge that
starts c0 + 10 or earlier clears all three for frame N, and a later clear
leaves frame N as it was.

The CRC-32 uses the polynomial 0x04C11DB7, starts each frame at 0xFFFFFFFF,
and takes words 0 to 12 whole and then bits [95:0] of word 13, each from its
highest bit down, with no reflection and no final inversion. CRC bit 31 is
frame bit 127 of word 13.

Link lane k is ``link_data[20k+19:20k]``. Before alignment and while the link
domain is in reset, ``link_data`` is zero. A frame is sent whole or not at
all: it starts only if the link domain works at the link edge that puts its
word 0 on the pins.

Pipeline and latency
--------------------

=====  ======  ===============================================================
stage  name    content
=====  ======  ===============================================================
1      IN      input port register, west edge
2      LUT     SRAM read, address is the ADC code
3      LIN     curve select, TDC window flags, lane word register
4      XIN     crossbar input register, history register of the previous slot
5      XB1     crossbar level 1 (current and previous candidate per position)
6      XB2     crossbar level 2, positions with no select read zero
7-9    TS1-3   adder trees, fraction products as carry-save terms
10     TQ      threshold compares and compression
11     TWR     tower register
12     FRM     link word on clk_core, loaded on the core edge between link edges
13     LNK     link output register on clk_link, east edge
=====  ======  ===============================================================

Slot s of crossing N is in stage n in core cycle c0 + s + n, so its towers are
in TWR in cycle c0 + s + 11. Word w pairs slots 2w and 2w + 1, so FRM loads on
the edge that starts cycle c0 + 2w + 13, from TWR (slot 2w + 1) and the held
towers of slot 2w.

Link phase. clk_link and clk_core are phase-aligned, and clk_link has a
rising edge at every second core edge. The block is built for the link phase
in which a link edge starts cycle c0 of every crossing (the core edge that
captures slot 27 into the input register is also a link edge). In that phase
word w of frame N is on ``link_data`` in core cycles c0 + 2w + 14 and
c0 + 2w + 15. The core learns the phase from a toggle register on clk_link,
sampled on clk_core.

In the other phase FRM can only load one edge later, from the held towers of
both slots, so every word leaves one core cycle later and the link phase error
bit is set. The phase is a boundary condition of the block, since the outputs
change only on link edges and no framer can give both phases equal latency.

Latency is counted from the cycle in which a reading is on ``lane_data`` to
the first cycle in which its tower is on ``link_data``. The worst reading is a
previous-slot word used by the even slot of a pair:

==========================================  ===============  ================
reading                                     specified phase  other phase
==========================================  ===============  ================
current word of slot 2w + 1                 13               14
current word of slot 2w                     14               15
previous-slot word used by slot 2w          15               16
==========================================  ===============  ================

The limit is 16 cycles, and no stage is in reserve. A long path is mended by
moving logic between stages, never by adding one.

The crossing number is formed from registers alone, so that no select lies
ahead of its modular add. The registers below are in ``slot_control`` and
load at every edge unless stated.

==================  ====  ===========================================================
register            bits  content
==================  ====  ===========================================================
``number_count``    12    count that the next framed crossing takes, 0 for the first
                          one after an alignment
``offset_sum``      12    (``number_count`` + ``CROSSING_OFFSET``) mod 3564
``write_sum``       12    (``number_count`` + write data [11:0]) mod 3564, loaded at
                          the edge that decodes a write of ``CROSSING_OFFSET``
``offset_loaded``   1     ``CROSSING_OFFSET`` was loaded at the last edge
``offset_cleared``  1     a ring reset cleared ``CROSSING_OFFSET`` at the last edge
==================  ====  ===========================================================

At the edge that brings slot 0 into TWR the number takes ``number_count``
after a clear, ``write_sum`` after a load and ``offset_sum`` otherwise, with
the clear first. The number is the one given in Configuration changes.

Regional clock gates
--------------------

The 15 regional gates (lane0 to lane11, crossbar, tower, sorter) stop their
regions' clocks in empty crossings and for masked lanes. The framer, the
control logic and the ring node are not gated. Each region's enable covers
every edge of a crossing, from its earliest access to its last register, and
is the OR of the crossing flags of those stages, of a ring access to a
resource in the region, and of the core and configuration resets (so that
synchronous reset acts on gated registers). The settings are resources of the
regions that read them (the windows of the lanes, and the thresholds,
fractions and ET shift of the tower builder). The crossbar clock also carries
the SRAM access buffer and ``READBACK``. A register write, a buffer load or a
``READBACK`` load therefore opens its region's gate for one edge. In mode
``shift`` ``scan_en`` forces every gate open.

===========  ===============================================  ======================
region       edges it must pass for crossing N                 first enable
===========  ===============================================  ======================
lane l       IN, LUT and LIN of slots 0 to 27: c0+1 to c0+30  first flop of lane_mark
crossbar     map reads of slots 0 to 27, then XIN to XB2      marker flags delayed
tower        TS1 to TWR of slots 0 to 27                       marker flags delayed
sorter       inserts of slots 0 to 27 and the hand-off edge    marker flags delayed
===========  ===============================================  ======================

The lane gate must pass the edge that captures slot 0 (the start of c0 + 1).
So the first flop of ``lane_mark[l]``, which holds the marker in cycle c0, is
the lane's crossing flag and drives the gate directly, with the mask and the
slot-27 decode of the counter, and ORed with the later stage flags and the
ring request. There is no second enable register.

Outputs of a gated region are qualified downstream by flags held outside it:
the crossbar takes lane words only with their lane's flag, and the sorter and
framer take tower words only with the crossing's flag.

Alignment
---------

After core reset the slot counter is not aligned. The lanes are taken as empty
and ``link_data`` is zero. Let a marker be a cycle in which ``lane_mark[l]`` is
high for an unmasked lane l while the core works. In every core cycle t, the
counter considers the cycle t0 = t - 14::

    agree  = number of lanes with a marker in cycle t0
    recent = number of lanes with a marker in cycles t - 27 to t
    align when agree >= 1 and 2 * agree >= recent

When it aligns, cycle t0 is slot 27, so cycles t0 + 1 + 28j are slot 0 of
later crossings. The crossing that starts at t0 + 1 is taken as empty, and the
first crossing whose data is taken starts at t0 + 29. Its frame is the first
sent, with a crossing count of 0, so its crossing number is the value of
``CROSSING_OFFSET``. Its bit 25 is clear and its bit 26 is the parity of the
new alignment.

The rule needs at least one marker, so a block with every lane masked never
aligns, and it counts only lanes that sent a marker near the candidate, so
five lanes of data out of twelve still align. A lane one slot early loses the
vote to the others.

Once aligned, the counter runs free. From cycle t0 + 15, a marker of an
unmasked lane in any slot but 27 sets that lane's sticky alignment error bit
and is otherwise ignored. A lane whose marker moved to another slot sent none
at slot 27, so it is taken as empty in the crossing that follows. The counter
aligns again only after a core reset or a write of ``CONTROL[1]``. That write
drops alignment at once: no data crossing starts after it, frames already
started are completed, and the search above starts again with the cycle that
starts one edge after the write completes. Every new alignment restarts the
crossing count from 0 at its first framed crossing, toggles the alignment
parity there, clears the flag and keeps ``CROSSING_OFFSET``. The crossing
number is then not the orbit position, and bit 25 is clear, until the offset
is written again with the new parity (see Link frame). Frames of crossings
that had started before a realign write keep their number, flag and parity.

Crossing flags. Crossing N carries data on lane l when lane l is unmasked and
its marker is at slot 27 of crossing N-1. Crossing N carries data when any
lane does.

Configuration changes
---------------------

Each setting is held in one register, and every stage that reads it keeps its
own copy, which switches at the edge at which that stage takes slot 0 of a
crossing. A write that has completed in the core before that edge of crossing
N applies to all of crossing N in that stage. A write that completes at that
edge or later applies from crossing N+1, because the stage takes the old
value at that edge. The end of crossing N-1 in later stages still uses N-1's
settings, and the list of crossing N-1, sent in frame N, is the one built with
N-1's settings.

The copies of crossing N switch at these edges:

==========================================  =======  =========================================================
setting                                     cycle    the edge that starts the cycle
==========================================  =======  =========================================================
LANE_MASK, CONTROL[0] (map page)            c0       captures the slot-27 marker that opens crossing N
WINDOW_l                                    c0 + 1   captures slot 0 into IN, whose TDC is tested
FRACTIONS                                   c0 + 8   brings slot 0 into TS2, from which the fraction products
                                                     are formed
THR_MIN, THR_PROMPT, THR_DELAYED, ET_SHIFT  c0 + 9   brings slot 0 into TS3, from which TQ compares and
                                                     compresses
CROSSING_OFFSET, flag of bit 25             c0 + 11  brings slot 0 into TWR, which forms the crossing number
                                                     and header bits 25 and 26 of frame N
==========================================  =======  =========================================================

A write that completes between c0 and c0 + 9 can therefore apply to crossing N
in the tower builder and only from crossing N+1 at the input.

A write of ``CROSSING_OFFSET`` is loaded at the edge at which the core
acknowledges it. It applies to frame N when that edge comes before the edge
that starts c0 + 11. A write that completes at that same edge collides with
it: the TWR stage takes the old offset, so frame N carries the old number and
the new offset applies from frame N+1. No realign is needed after an offset
write, and the count runs on. A write that sets the flag follows the same
rule, so bit 25 is set in exactly the frames that carry its offset.

A ring reset clears every register, completed at the third core edge after
``rst_ring_n`` falls, and the copies switch as they would for a write of 0.
It also clears the flag of bit 25 and the alignment parity. That clear is not
a write of ``CROSSING_OFFSET``, so it never sets the flag, although 0 is an
offset in range.

SRAM access
-----------

Each SRAM is single-port, and the datapath has priority. LUT l is read at the
edges that start cycles c0 + 2 to c0 + 29 of a crossing with data on lane l,
one edge for each slot. The map is read at the edges that start c0 + 3 to
c0 + 30 of a data crossing. A ring access is taken at the edge at which the
core completes its request, the edge of a write to ``CONTROL`` (section
Configuration ring). It is performed at the first edge, from the second edge
after the one that took it, at which the datapath does not read that SRAM.
An access to LUT l taken at the edge that starts c0 - 1 of a crossing with
data on lane l, when the lane had none in the crossing before, is therefore
performed at c0 + 1, the last idle edge, and every slot of the crossing reads
the new word. One taken at c0 waits until the crossing's reads are over. The
datapath sees a write from the next edge on. The data of a read stands in
``READBACK`` from the edge after the one that performed it, and
``STATUS[1]`` falls at that edge.
With data in every crossing there is no idle edge, so the access waits until
the lane is masked or a crossing is empty (the machine's abort gap gives
empty crossings). One SRAM access may be pending at a time. Register
accesses complete while it waits.

Resets
------

Each domain has its own reset pin, asserted asynchronously and released
through a synchronizer followed by two plain registers, so that both edges of
every synchronous reset are aligned to the domain's clock. The domain's
registers are cleared at the third rising edge of its clock after the pin
falls, and the domain works again from the fifth rising edge after the pin
rises. Clocks must run during reset. A domain in reset accepts nothing at its
ports.

==========  ==================================================================
reset       effect
==========  ==================================================================
rst_core_n  Clears the datapath, the slot counter, the framer, the status bits
            and a pending SRAM access. Configuration registers
            (``CROSSING_OFFSET`` included), the alignment parity, the flag of
            bit 25 and SRAM contents are kept. Lane inputs are ignored,
            ``link_data`` becomes zero, and the ring node answers accesses to
            the core with the error status. After release the counter aligns
            again, and at its first framed crossing the crossing count
            restarts from 0, the parity toggles and the flag is cleared.
rst_link_n  Clears the link output register, so ``link_data`` is zero. The
            core keeps running, and the framer starts again with the first
            frame whose word 0 reaches the pins after the link domain works.
rst_ring_n  Clears the ring node, and through a second synchronizer in
            clk_core the configuration registers (``CROSSING_OFFSET``
            included), the flag of bit 25, the alignment parity and a pending
            SRAM access. The counter stays aligned and the crossing count runs
            on. A packet cut by the reset is
            never decoded. After release the node takes a header only after
            a cycle with ``ring_in_valid`` low, and holds ``ring_out_valid``
            low until then.
==========  ==================================================================

At power-up, ``rst_core_n`` must be asserted before ``rst_ring_n`` is
released, as it is when every reset pin is asserted together. The parity
toggles on the slot control's first framed crossing, and only the ring reset
clears it, so a ring reset that ends while the core has not yet been reset
leaves the parity at 0 or 1. The flag is still cleared at the first
alignment, and every frame carries the parity that a write must match.

Every handshake between clk_ring and clk_core returns to idle on either
side's reset without producing a transfer.

Configuration ring
------------------

The ring is a daisy chain of byte-wide packets on clk_ring. A packet is a run
of cycles with ``ring_in_valid`` high, preceded by at least one cycle with it
low, and ``ring_in_valid`` stays high for the whole packet. Byte 0 is the hop
count, byte 1 the command, byte 2 the address, and data bytes follow, most
significant byte first.

==========  =========================================
byte 1      meaning
==========  =========================================
[7]         response (0 in a request)
[6:4]       opcode
[3:0]       lane, for LUT accesses; else 0
==========  =========================================

======  ==================  ===========  ==============
opcode  access              data bytes   request length
======  ==================  ===========  ==============
0       register write      4            7
1       register read       0            3
2       LUT write           8            11
3       LUT read            0            3
4       map write           32           35
5       map read            0            3
6, 7    reserved            0            3
======  ==================  ===========  ==============

A node forwards every packet that is not its own with a delay of exactly two
ring cycles, byte for byte and with the same valid pattern. A request whose
hop count is not zero is forwarded with the hop count decremented. A response
is forwarded unchanged. A request with hop count 0 is the node's own: it is
not forwarded, and it is decoded only when it is complete, that is when
``ring_in_valid`` falls right after the last byte of its length. A packet that
ends early or runs on is discarded, with no access and no response, and the
node waits for a new header after a low cycle. A cut packet that a node
forwards arrives cut at the next node, which discards it in turn.

For its own request the node performs the access and then sends a response
in place of the request. The response is byte 0 zero, byte 1 with bit 7 set
and the request's opcode and lane, byte 2 the address, byte 3 the status, and
for a register read four data bytes, zero unless the status is done.

======  ========  ============================================================
status  name      meaning
======  ========  ============================================================
0       done      register access performed
1       pending   SRAM access taken, performed when the SRAM is idle
2       busy      SRAM access refused, since another is pending
3       error     core in reset, reserved opcode, lane over 11, map address
                  over 63, register address not assigned, or a write of
                  ``CROSSING_OFFSET`` with data bits [11:0] over 3563
======  ========  ============================================================

Error takes precedence over busy, so a LUT access to lane 12 to 15 or a map
access above 63 is answered error while another access is pending.

The controller keeps one request outstanding on the ring. A response waits
until the node's output has been idle for a cycle. A packet that arrives
while the node sends its response is discarded.

When the node forwards nothing in the meantime, and clk_ring is no faster than
clk_core, the response to a request starts within 32 ring cycles after its
last byte. While the core is in reset, the node answers with the error status
without a handshake with the core, and the response starts within 16 ring
cycles. A register write that completes before the edge at which a core
reset clears the core stands, and its response may be error. A write to a
window, threshold, ``FRACTIONS`` or ``ET_SHIFT`` that completes at that edge
stands too and is answered done. Any other access that has not completed by
that edge, the edge itself included, is not performed and is answered with
the error status.

The edge at which the core completes a register write follows from the last
byte of its packet. Let r be the clk_ring edge that takes the last byte of the
request from ``ring_in_data``. The node raises its request to the core at ring
edge r + 2, and clk_core takes it through a two-flop synchronizer. A write to
``CONTROL``, ``LANE_MASK`` or ``CROSSING_OFFSET`` completes at the fourth
clk_core edge after ring edge r + 2, or at the fifth when the first of them
comes too close to r + 2 for the synchronizer to take the new level. It
therefore completes later than 2 T_ring + 3 T_core and no later than
2 T_ring + 5 T_core after edge r, where T_ring and T_core are the clock
periods. An SRAM access is taken at the same edge. A write to a window, threshold, ``FRACTIONS`` or ``ET_SHIFT``
completes one core edge later. Section Configuration changes counts from
these completion edges. In mode ``capture`` both sides run on clk_scan, and the
two kinds of write complete at clk_scan edges r + 6 and r + 7.

Scan
----

``scan_mode`` puts every flop on clk_scan through a clock mux at each clock
root, and holds the reset synchronizers released. ``scan_en`` shifts and
forces every regional gate open. Eight chains run from ``scan_in[i]`` to
``scan_out[i]``, stitched by location after placement, split by clock domain
with a lockup latch where a chain changes domain. In the RTL the scan outputs
are tied low. In mode ``func`` both scan controls are low.

Scan mode with ``scan_en`` low is mode ``capture``, in which a tester gives
clk_scan pulses between loading and unloading the chains. Each flop then takes
its functional input. In the RTL, which has no chains, this is the functional
block on one clock:

- The core, link and ring domains all run on clk_scan, and clk_core, clk_link
  and clk_ring are ignored. The ring forwards a packet two clk_scan cycles
  later, and register accesses work through the usual handshake.
- The regional gates follow their enables as in mode ``func``. With
  ``scan_en`` high they are all open.
- No reset pin has any effect. A reset that is still on its way through a
  synchronizer when ``scan_mode`` rises is dropped at once, so the
  configuration is kept even if ``rst_ring_n`` is low across the switch.

Earlier releases
----------------

This specification describes release 1.4. Releases 1.2 and 1.3 work as
described here except for the flag and the parity. Header bits 25 and 26 are 0
in every frame, and bit 12 of a ``CROSSING_OFFSET`` write plays no part.
Release 1.3 adds only spare cells to release 1.2.

Releases 1.0 and 1.1 also differ in the crossing number:

- The crossing number is 0 for the first frame after alignment and counts
  every crossing after it, modulo 4096. There is no crossing offset.
- Register 0x09 is not assigned, and every access to it is answered with the
  error status. Software tells the releases apart by a read of 0x09.

With ``CROSSING_OFFSET`` at 0, release 1.2 sends the same frames as release
1.1 until the 3,564th crossing after alignment, which 1.1 numbers 3564 and 1.2
numbers 0. Release 1.4 sends the frames of release 1.2 with bits 25 and 26
added, and so with another CRC wherever one of them is 1. No register
address, pin or status code changes, and ``STATUS[0]`` keeps its meaning.
