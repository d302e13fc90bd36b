r02: gated-flop share
=====================

At r01 only 5,417 of 7,548 clk_core flops (71.8%) were behind one of the 15
regional gates, against the target of 85%. The configuration block held
1,424 ungated flops: every register, a snapshot of every setting, the 256-bit
SRAM write buffer and the 256-bit READBACK.

A region's gate already opens for a ring access to a resource in it, so the
registers were moved onto their regions' clocks:

- the window registers into each lane, written when the lane gate opens for
  the ring write, with the active copy loaded from them at slot 0;
- the tower settings into the tower builder;
- the SRAM write buffer and READBACK onto the crossbar region's clock;
- the snapshot cut to the lane mask and the map page.

Each setting now takes effect when its stage takes slot 0 of a crossing, and
the specification gives the edge of each.

==============================  ============  ============
figure (synthesis)              r01           r02
==============================  ============  ============
clk_core flops                  7,548         7,193
gated                           5,417         6,309
ungated                         2,131         884
gated share                     71.8%         87.7%
cells                           39,188        38,175
==============================  ============  ============

The counts come from tracing each flop's clock pin in the synthesized
netlist. They are not yet measured on the routed database, where the target
must hold. The bench passed all runs after the change, once the ring reset
case was issued after the tower settings of its crossing are taken.
