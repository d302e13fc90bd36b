r19: release 2.0, the branch trim of the clock tree
===================================================

Run r19 is the working build of release 2.0 at commit e48194a, whose tree
stage trims the pads of the branch balance. It covers the flow from the
floorplan to the GDS (the settings changed, so every stage from the
floorplan ran again and gave the same placed DEF and spare list as r18),
every own check of release 2.0 (``make checks-2.0``), the views written
again into ``views/2.0``, the layout picture ``runs/r19_layout_2_0.png``,
and ``signoff run signoff/tpg_quadrant_2_0.toml --record`` on that build,
which wrote the 15 record rows of release 2.0 again. Four threads for the
layout tools, eight jobs for sign-off.

The cause
---------

In runs r17 and r18 the views check of release 2.0 failed on ``scan_in``
setup at SS in mode shift, 20.98 ps between model and flat against 20 ps.
The model counts budgets from the latest register and flat timing from the
register at the mean arrival, so the difference follows the spread from the
latest register to the mean. The latest registers were those of lane 8,
281.4 ps on average against 267.4 ps for lane 1 (r18, ``make
clock-report-2.0``). At the tree stage lane 8's gate had taken a third pad
and read 9.1 ps over the balance target, while lane 1 read 3.6 ps under it:
a pad buffer is about 20 ps at SS, and the balance leaves a branch up to half
of that off the target. Routing kept the order of the tree stage's
estimates.

The change
----------

After the balance, each padded branch more than 2 ps off the target has its
last pad tried as BUFx2 and BUFx3 in SLVT, LVT and RVT, and keeps the one
whose mean arrival at SS lies nearest the target; a branch still off then
does the same with the pad before it (``flow/2_0/cts.tcl``, section TRIM).
In r19, 20 branches were trimmed in the first round and lane 8 again in the
second, and every branch ended within 2.4 ps of the target (tower +2.4 ps,
lane 8 -0.6 ps), against up to +10.0 ps before.

============================================  ============  ============
figure, release 2.0 final database            r18           r19
============================================  ============  ============
clk_core insertion, worst register            283.1 ps      278.6 ps
clk_link insertion, worst register            267.9 ps      272.0 ps
skew over clk_core regions                    30.5 ps       26.8 ps
skew at crossing registers                    8.9 ps        11.3 ps
clk_scan insertion in the model, SS           206.2 to      212.6 to
                                              286.3 ps      277.0 ps
views check, ``scan_in`` setup, SS, shift     -20.98 ps     -11.04 ps
views check, ``scan_in`` hold, SS, shift      -19.61 ps     -11.42 ps
views check, largest difference               20.98 ps      12.53 ps
enable slack, worst gate                      +252.2 ps     +242.9 ps
gated share                                   86.9%         86.9%
hold buffers                                  11,232        10,916
============================================  ============  ============

The largest difference of the views check is now ``link_outputs`` setup at
SS in mode func, 12.53 ps. After routing the crossbar, lane 10 and lane 11
regions (256 to 258 ps) still arrive about 15 ps before the lanes at the
west tap and the sorter (267 to 274 ps), which the tree stage's estimates
did not show; that residue was not worked on.

Own checks
----------

``make checks-2.0`` passed every check: clock report (above), gating report
(enable slack +242.9 ps at ``u_gate_crossbar`` against the floor of
+145.6 ps), cell report (54,805 standard cells, SLVT 1.3%), spare count (72
groups of 17 cells, two ties each, all FIXED), scan shift (eight chains of
969 to 970 flops), capture with the seeds 12, 79, 8190, 8381 and 19725 (the
chain file is that of r18, and every regional gate was seen open and
closed), reset on the RTL and the netlist, views with the pins and pin order
of release 1.4, the views check, the drop on the final database (1.04% VDD,
0.82% VSS) and the layout check (tie fanout 18 at most, spares unchanged).

Sign-off
--------

``signoff run signoff/tpg_quadrant_2_0.toml -j 8 --record`` gave SIGNOFF
PASS with 30 checks (record not applicable, since the run wrote it)::

    PASS  rebuilt      7 of 7 items passed
    PASS  frozen       3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  slack        57 of 57 items passed
    figures: ... cell_area_um2=7676.4 wire_length_um=4.4223e+05 power_mw=39.801
      setup_slack_ns=0.11273 hold_slack_ns=0.008367 ...
    SIGNOFF PASS tpg_quadrant_2_0: 30 passed; not applicable: antenna, levels, faults, record

==================  ============  ============  ============  ============  ============  ============
mode                setup SS      setup TT      setup FF      hold SS       hold TT       hold FF
==================  ============  ============  ============  ============  ============  ============
func                +112.7 ps     +323.2 ps     +374.2 ps     +41.6 ps      +21.1 ps      +8.4 ps
shift               +4731.2 ps    +4805.2 ps    +4846.0 ps    +41.6 ps      +21.1 ps      +8.4 ps
capture             +4731.2 ps    +4805.2 ps    +4846.0 ps    +41.6 ps      +21.1 ps      +8.4 ps
==================  ============  ============  ============  ============  ============  ============

Placed cells 54,805, cell area 7,676.4 um2, utilization 58.4%, wire length
442,229 um, power 39.80 mW, drop 0.38%. The rows of release 2.0 in
``runs/signoff.csv`` changed in cell area, hold, power, setup and wire
length; those of releases 1.0 to 1.4 did not.

The pending row
---------------

Sign-off has no figure that counts spare cells, so the spare cell count of
release 2.0 can be no goal. ``tb/pending`` now holds one row of the
project's own, whose reason starts with ``tool:``, and the own cell report
counts the spares in its place. A clone of commit 9332209 with that row,
the views of r19 and the rows of r18 ran ``signoff run
signoff/tpg_quadrant_2_0.toml --release`` on this build and gave SIGNOFF
PASS with 31 checks: the row opened nothing, and the record check held
the r19 figures within the bounds of the r18 rows (17 of 17).

What failed or went unchecked
-----------------------------

* The first sign-off runs on this build read the GDS of r18, because ``make
  final-2.0`` does not write the GDS; lvs failed on 768,422 shapes and
  50,566 cells, and both runs were stopped. After ``make gds-2.0`` they
  passed as above.
* This is a working build, not a fresh clone. The release run of release
  2.0 from a fresh clone follows.
* The residual spread between the central and the western regions after
  routing, as above.
