tpg_quadrant interface
======================

This is what is seen at the ports and through the configuration ring of
release 1.4. The function behind it is in "tpg_quadrant specification".

Ports
-----

=================  =====  ======  =========  ================================================================
port               width  side    clock      meaning
=================  =====  ======  =========  ================================================================
clk_core           1      north              1122.2 MHz, period 0.891 ns
clk_link           1      north              561.1 MHz, phase-aligned with clk_core, period 1.782 ns
clk_ring           1      north              asynchronous to both; any period from that of clk_core up works, and the port budgets are for 50 MHz
clk_scan           1      north              100 MHz, modes ``shift`` and ``capture`` only
rst_core_n         1      north   none       core reset, asynchronous assertion
rst_link_n         1      north   none       link reset, asynchronous assertion
rst_ring_n         1      north   none       ring and configuration reset, asynchronous assertion
lane_data          192    west    clk_core   lane l is [16l+15:16l]: [7:0] ADC, [13:8] TDC, [15:14] capacitor ID
lane_mark          12     west    clk_core   lane l high in slot 27 of crossing N-1 when crossing N has data on it
link_data          160    east    clk_link   link lane k is [20k+19:20k]
ring_in_data       8      north   clk_ring   ring byte from the upstream node
ring_in_valid      1      north   clk_ring   high for the whole of a packet
ring_out_data      8      north   clk_ring   ring byte to the downstream node
ring_out_valid     1      north   clk_ring   high for the whole of a packet
scan_mode          1      north   static     every flop on clk_scan, reset synchronizers released
scan_en            1      north   static     shift, and every regional gate open
scan_in            8      north   clk_scan   chain inputs
scan_out           8      north   clk_scan   chain outputs, tied low in the RTL
=================  =====  ======  =========  ================================================================

Timing at the ports, from the mean clock arrival at the registers:

=============  ===========================  ================
ports          budget                       mode
=============  ===========================  ================
lane_*         input 356 ps max, 25 ps min  func
link_*         output 802 ps                func
ring_*         input and output 10 ns       func
scan_in/out    input and output 4 ns        shift
lane_*         input 4 ns max, 0 ps min     capture
link_*         output 4 ns                  capture
ring_*         input and output 4 ns        capture
scan_in/out    input and output 4 ns        capture
=============  ===========================  ================

Boundary conditions:

- clk_link rises with the clk_core edge that starts cycle c0 of each crossing,
  that is with the edge that captures a slot-27 marker. In the other phase the
  block works with one more core cycle of latency and sets ``STATUS[2]``.
- Every clock runs while its reset is asserted, for at least four cycles.
- ``ring_in_valid`` is low for at least one cycle between packets, and the
  controller keeps one request outstanding on the ring.
- ``scan_mode`` and ``scan_en`` are low in mode ``func``.
- ``scan_mode`` changes only while all four clocks are low, since the clock
  roots are plain muxes.

Mode ``capture`` is ``scan_mode`` high and ``scan_en`` low, between a load and
an unload of the chains. Every register then runs on clk_scan and takes its
functional input, and the reset pins, clk_core, clk_link and clk_ring have no
effect. The chip's scan logic, not the deserializers, may drive ``lane_data``
and ``lane_mark`` in this mode, so they may change right at the clk_scan edge
(0 ps minimum), and the 25 ps of mode ``func`` is not assumed. ``link_data``,
``ring_out`` and ``scan_out`` change after each clk_scan edge.

Output timing. Word w of frame N is on ``link_data`` in core cycles c0 + 2w +
14 and c0 + 2w + 15, where c0 is the cycle in which crossing N's slot 0 is on
``lane_data``. ``ring_out`` repeats a forwarded byte exactly two ring cycles
after it is on ``ring_in``. How soon a response follows its request is given
in "tpg_quadrant specification", section Configuration ring.

Registers
---------

32-bit registers, reached by register write and read packets. Unused bits read
0 and ignore writes. After ``rst_ring_n`` every register is 0, and so are the
flag and the parity of header bits 25 and 26. An address not in this table
gives the error status, and so does a write of ``CROSSING_OFFSET`` whose data
bits [11:0] are over 3563. Such a write leaves the register and the flag
unchanged, and bits [31:12] play no part in the check (a write of 0x00001005
writes 5, with bit 12 at 1). A write to an RO register is answered done and
changes nothing.

=======  ===============  ======  ============================================================
address  name             access  fields
=======  ===============  ======  ============================================================
0x00     ID               RO      0x54504751
0x01     CONTROL          RW      [0] map page; [1] realign (write 1, reads 0); [2] clear
                                  errors (write 1, reads 0)
0x02     LANE_MASK        RW      [11:0] lane l masked when bit l is 1
0x03     STATUS           RO      [0] aligned; [1] SRAM access pending; [2] link phase error
                                  (sticky); [3] link domain in reset; [27:16] lane l
                                  alignment error (sticky)
0x04     ET_SHIFT         RW      [2:0] right shift of the total before saturation to 1023
0x05     THR_MIN          RW      [18:0] total threshold of fg[0]
0x06     THR_PROMPT       RW      [18:0] prompt energy threshold of fg[3]
0x07     THR_DELAYED      RW      [18:0] delayed energy threshold of fg[4]
0x08     FRACTIONS        RW      [7:0] F_DEEP; [15:8] F_LOW; [23:16] F_DELAYED (units of 1/256)
0x09     CROSSING_OFFSET  RW      [11:0] added to the crossing count, modulo 3564, to form the
                                  crossing number (0 to 3563); [12] write only, the alignment
                                  parity of the frame on which the offset was measured; [31:12]
                                  read 0
0x10+l   WINDOW_l         RW      [5:0] prompt_lo; [13:8] prompt_hi; [21:16] delayed_lo;
                                  [29:24] delayed_hi (lane l = 0 to 11)
0x20+k   READBACK_k       RO      data of the last SRAM read, bits [32k+31:32k] (k = 0 to 7);
                                  a LUT read fills k = 0 and 1 and clears k = 2 to 7
=======  ===============  ======  ============================================================

``CONTROL[0]`` and every register from 0x02 and 0x04 to 0x1B take effect in
each stage when slot 0 of a crossing reaches the stage that reads them, at the
edges given in "tpg_quadrant specification", section Configuration changes. A
write that completes at that edge or later applies from the next crossing.
``CROSSING_OFFSET`` is read by the TWR stage, which forms the crossing number.
Every accepted write of it applies bits [11:0]. It also sets the flag of
header bit 25 when its bit 12 equals the alignment parity in force, the value
that header bit 26 of the current frames carries ("tpg_quadrant
specification", section Link frame).
The windows are held in the lanes and the thresholds, fractions and ET shift
in the tower builder, and a write to one of them completes one core edge later
than a write to ``CONTROL``, ``LANE_MASK`` or ``CROSSING_OFFSET``.

The sticky bits of ``STATUS`` and ``READBACK`` are cleared by a core reset or
a ring reset, and they stay 0 until the fifth core edge after that reset ends.
A write of ``CONTROL[2]`` clears the bits that stand at the edge at which it
completes, and an error that sets its bit at a later edge stays set. A lane
alignment error sets its bit at the third core edge after its marker is on the
pins. The ring reset reaches the core registers through a synchronizer, so
they read 0 from the fifth core edge after ``rst_ring_n`` rises.

SRAM access words. A LUT write carries the 64-bit word for one ADC code of
one lane. A map write carries one 256-bit map word. A read is taken like a
write, and its data stands in ``READBACK`` once ``STATUS[1]`` has fallen.

Collisions
----------

Where two requests meet on one address or resource, the outcome is:

+--------------------------------------------------+----------------------------------------------------------------+
| case                                             | outcome                                                        |
+==================================================+================================================================+
| ring access to LUT l while lane l has data       | waits; performed at the first edge that reads no slot of a     |
|                                                  | data crossing on lane l; the datapath reads are unchanged;     |
|                                                  | ``STATUS[1]`` is 1 until it is done                            |
+--------------------------------------------------+----------------------------------------------------------------+
| ring access to the map during a data crossing    | the same, at the first edge with no map read of a data         |
|                                                  | crossing                                                       |
+--------------------------------------------------+----------------------------------------------------------------+
| second SRAM access while one is pending          | refused with status busy; nothing is written; an access taken  |
|                                                  | at the edge at which ``STATUS[1]`` falls is refused as busy    |
+--------------------------------------------------+----------------------------------------------------------------+
| register access while an SRAM access is pending  | performed at once (a mask write that frees the SRAM included)  |
+--------------------------------------------------+----------------------------------------------------------------+
| mask, page, window, threshold, fraction, ET      | applies in each stage to the first crossing whose slot 0       |
| shift or offset write during a crossing          | reaches that stage after the write completes; no crossing sees |
|                                                  | two values of one setting                                      |
+--------------------------------------------------+----------------------------------------------------------------+
| offset write completing at the edge that brings  | frame N carries the old offset and flag, which TWR takes at    |
| slot 0 of crossing N into TWR (start of c0 + 11) | that edge; the new offset and flag apply from frame N+1        |
+--------------------------------------------------+----------------------------------------------------------------+
| offset write completing at that edge of the      | the frame carries the old offset and flag 0; the new offset    |
| first framed crossing of an alignment            | applies from the next frame, and the flag stays clear          |
+--------------------------------------------------+----------------------------------------------------------------+
| offset write whose bit 12 differs from the       | the offset applies as for any write; the flag is unchanged     |
| alignment parity in force                        |                                                                |
+--------------------------------------------------+----------------------------------------------------------------+
| offset write with data bits [11:0] over 3563     | refused with status error; the register and the flag are       |
|                                                  | unchanged                                                      |
+--------------------------------------------------+----------------------------------------------------------------+
| realign write (``CONTROL[1]``) loaded at the     | frame N is sent with its number, flag and parity; the first    |
| edge that starts c0 of crossing N or later       | frame of the new alignment has flag 0 and the other parity     |
+--------------------------------------------------+----------------------------------------------------------------+
| write of ``CONTROL[2]`` with a new error         | an error that sets its bit after the edge at which the write   |
|                                                  | completes stays set                                            |
+--------------------------------------------------+----------------------------------------------------------------+
| marker of an unmasked lane on a slot other than  | sticky error bit of the lane, and nothing else; a lane with no |
| 27, after alignment                              | marker at slot 27 is empty in the next crossing; unmasked by   |
|                                                  | ``LANE_MASK`` as it stands in the marker's cycle, not by the   |
|                                                  | crossing's copy                                                |
+--------------------------------------------------+----------------------------------------------------------------+
| marker of a masked lane                          | ignored; masked by ``LANE_MASK`` as it stands in the marker's  |
|                                                  | cycle, not by the crossing's copy                              |
+--------------------------------------------------+----------------------------------------------------------------+
| ring write to a register the core is reading     | the core uses the old value until slot 0 of the next crossing  |
|                                                  | reaches the stage that reads it                                |
+--------------------------------------------------+----------------------------------------------------------------+
| rst_core_n alone in mid-traffic                  | frames stop (``link_data`` zero from the next link edge after  |
|                                                  | the core is cleared); configuration, flag, parity and SRAMs    |
|                                                  | kept; ring accesses to the core answer error; after release    |
|                                                  | the counter aligns again, and its first framed crossing        |
|                                                  | restarts the count from 0, toggles the parity and clears the   |
|                                                  | flag                                                           |
+--------------------------------------------------+----------------------------------------------------------------+
| lane input in the first cycle after rst_core_n   | ignored; the input on the pins in the cycle that ends at the   |
| rises                                            | fifth core edge after the rise is the first cycle of the       |
|                                                  | search                                                         |
+--------------------------------------------------+----------------------------------------------------------------+
| rst_link_n alone in mid-traffic                  | ``link_data`` zero; the core runs on; frames restart whole at  |
|                                                  | the first word 0 after the link domain works                   |
+--------------------------------------------------+----------------------------------------------------------------+
| rst_ring_n alone in mid-traffic                  | packet in flight discarded; configuration cleared, which takes |
|                                                  | effect like a write of 0 to every register; flag and parity    |
|                                                  | cleared, not written, so the flag is not set; a pending SRAM   |
|                                                  | access dropped with nothing written; frames continue, and the  |
|                                                  | crossing count runs on with the offset at 0 and bits 25 and 26 |
|                                                  | clear                                                          |
+--------------------------------------------------+----------------------------------------------------------------+
| ring reset clear at the edge that starts c0 + 11 | frame N carries its old number and flag with bit 26 clear; in  |
| of crossing N                                    | the other link phase a clear one edge later does the same      |
+--------------------------------------------------+----------------------------------------------------------------+
| ring packet starting in the first cycle after    | discarded whole, since no low cycle came after the release;    |
| rst_ring_n rises                                 | the next packet after a low cycle is taken                     |
+--------------------------------------------------+----------------------------------------------------------------+
| ring packet cut by the upstream node's reset     | discarded by every node with no access and no response         |
+--------------------------------------------------+----------------------------------------------------------------+
| ring packet arriving while the node answers      | discarded                                                      |
+--------------------------------------------------+----------------------------------------------------------------+

Order between two ring packets is free only in the sense that one request is
outstanding at a time: each completes before the next is sent.
