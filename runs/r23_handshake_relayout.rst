r23: release 2.0 laid out again after three RTL mends
=====================================================

Three faults of the release 2.0 RTL were mended, and the block was built
again from synthesis to GDS in ``build/flow_2_0`` (commits 9298016 to
bfbf107 for the layout, 3e44fd2 for the record run). The faults:

- A core reset of four core cycles, shorter than a ring period, could fall
  between two clk_ring edges, so the ring node never saw it. The core then
  waited to see the request low before taking it, and only the node's
  63-cycle timer ended the access: the error response started 68 ring
  cycles after the last byte, against 32 in the specification. The core now
  refuses, with the error status and nothing performed, a request that is
  high and unanswered when it leaves its reset.
- A core reset cleared ``core_ack`` and the response registers at one edge
  while the node's synchronized copy of ``core_ack`` stayed high, so the
  node could take status done with data 0, also for SRAM accesses that
  were then dropped. ``core_ack`` and the request synchronizer are now
  cleared by the ring reset only, the response registers have no reset and
  load only at the edge that raises ``core_ack``, and nothing is performed
  while either reset is asserted.
- In the other link phase the framer kept ``frame_active`` after a frame's
  last word, and a new alignment that restarted the TWR slot count one link
  edge later made it load a CRC word between two frames. ``frame_active``
  now ends with the last word.

Cases
-----

Three new cases of the bench fail on the RTL of 4e123be and pass on the
mended RTL, each run on its own in the simulator:

================  ==================================================================  ============
case              on the RTL of 4e123be                                               mended RTL
================  ==================================================================  ============
``short_reset``   ``BENCH FAIL no response within 32 ring cycles after the packet     BENCH PASS
                  before ring line 23``
``reset_at_ack``  ``response byte 6 of ring line 66 is 00, 0a expected`` (the read    BENCH PASS
                  answered 00 90 02 00 00 00 00 00)
``realign_gap``   ``mismatch alt 0 cycle 253 seen 000000003d423815000...`` (the       BENCH PASS
                  stray word in cycles 253 and 254)
================  ==================================================================  ============

Each access of ``short_reset`` and ``reset_at_ack`` alone also fails on the
old RTL (the LUT write and the map read with ``response byte 3 ... is 00,
01 expected``). The first sign-off run on the new layout left control
mutant 92 (``perform`` without its reset term, which performs an access at
the very edge at which a core reset clears the core) alive, so
``short_reset`` gained a write whose earliest completion edge is the clear
edge. A copy of the RTL with that mutant fails it (``response byte 3 of ring
line 53 is 00, 03 expected``), and the mended RTL passes.

The bench itself and the 20 earlier cases are unchanged, and ``signoff
lock`` passes. The handshake cases place the core reset from the stim
stream on a ring of 19602 ps, 22 core periods, so that every ring edge keeps
its place against the core edges (``tests/cases/README.rst``).

Equivalence after placement
---------------------------

``make equiv-place-2.0`` proves the netlist of the spares stage equal to the
RTL in mode func in 9 s, and CI now runs it. The same netlist against the
RTL of 4e123be ends ``NOT-EQUIVALENT (exit 1)`` with a difference at
``link_data[0]``.

Layout and sign-off
-------------------

Stage times with four threads: synthesis 5 s, floorplan 1 s, grid 1 s,
placement 16 s, spares 2 s, tree 104 s, routing 215 s, final 69 s, GDS
6 s. ``signoff run signoff/tpg_quadrant_2_0.toml -j 8 --record`` ended::

    SIGNOFF PASS tpg_quadrant_2_0: 30 passed; not applicable: antenna, levels, faults, record
    figures: ... synth_cells=38587 ... cell_area_um2=7623.9 wire_length_um=4.599e+05 power_mw=39.568
    period_ns=0.891 setup_slack_ns=0.10892 hold_slack_ns=0.011432 timed_endpoints=50140

and wrote the release 2.0 rows of ``runs/signoff.csv`` again. ``frozen``
passed against the release 1.0 placed DEF (below). ``make checks-2.0``
passed every own check; the committed views and spare list are those of
this database.

=========================================  ======================  ======================
figure, release 2.0                        r20                     r23
=========================================  ======================  ======================
setup at SS, mode func                     +112.7 ps               +108.9 ps
hold, worst (FF, every mode)               +8.4 ps                 +11.4 ps
power (TT, workload)                       39.80 mW                39.57 mW
standard cells                             54,805                  54,388
hold buffers                               10,916                  9,736
clk_core insertion, worst register         278.6 ps                278.9 ps
clk_link insertion, worst register         272.0 ps                270.4 ps
skew over clk_core regions                 26.8 ps                 26.1 ps
skew at crossing registers                 11.3 ps                 11.0 ps
enable slack, worst gate                   +242.9 ps (crossbar)    +215.1 ps (sorter)
gated share                                86.9%                   86.9%
SLVT share                                 1.3%                    1.3%
IR drop, worst rail                        0.38%                   0.38%
views check, largest difference            12.53 ps                18.34 ps
farthest logic cell from a spare group     20.8 um                 20.6 um
mutants caught, all and control            29 of 30, 20 of 20      28 of 30, 20 of 20
=========================================  ======================  ======================

The largest difference of the views check is now lane input hold at SS in
mode func (51.3 ps in the model, 69.7 ps flat), the model on the pessimistic
side, and ``scan_in`` setup at SS in mode shift reads 18.0 ps apart. Both
are within the bound of 20 ps, with less room than in r20. After routing
the crossbar, lane 10 and lane 11 regions again arrive 10 to 15 ps before
the other lanes (clock report), as in r19; this was not worked on.

The record run caught 28 of 30 and 19 of 20 in control logic, with
survivors 10 (``u_ring.u_sync_core_reset.stage_1`` stuck at 0), 11 (the
crossbar gate's enable held at 1, as in every earlier draw) and 92. With the
write at the clear edge in ``short_reset``, ``make check-2.0`` caught 28 of
30 and 20 of 20, the survivors 10 and 11, as the table gives. With the core now
answering a request that its reset cut, the node's own view of a core reset
only shortens the error response of an access during a long core reset,
and both timings are within the specification's bound of 16 ring cycles, so
no case can tell mutant 10 from the block.

The second draw (``signoff run signoff/tpg_quadrant_2_0.toml --only mutants
--seed 2``) caught 29 of 30 and 18 of 20 in control logic, against 29 and
17 in r17. Its survivors 14 (the map SRAM's chip enable held high), 96 (the
window select loaded out of turn) and 108 (the sorter gate held open) are
three of the four of release 1.4; the fourth, the framer's frame-active
condition, no longer survives.

Frozen start
------------

The first sign-off run took a file cut from the release 1.4 final DEF (die
area, rows and pins) as the frozen start and stopped with ``error run:
.../frozen/start.v holds no cell in tpg_quadrant``. The start is now the
release 1.0 placed DEF, whose ``PINS``, ``DIEAREA`` and ``ROW`` statements
are byte for byte those of the release 1.4 final DEF (sha256 of the 1.4 DEF
decfd091..., as in r22), and ``make signoff`` builds release 1.0 through
placement for it in about half a minute. The ECO stages of releases 1.1 to
1.4 were run once for that comparison, at commit 4e123be, and are outside
``make signoff`` and CI.

Not checked here
----------------

- The handshake cases were run at one ring phase against the core. The
  specification gives no completion edge for a register read, so
  ``reset_at_ack`` takes the read as complete by the fifth core edge after
  ring edge r + 2, with one edge of margin.
- ``realign_gap`` meets the one-link-cycle gap for writes that complete at
  c0 and up to three edges before it; later completion edges are covered by
  the model tests only.
- The capture simulation runs without delays, with the four seeds searched
  again on the new chain file (12, 3617, 4454, 21287).
