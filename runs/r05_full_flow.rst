r05: first full pass to GDS and a whole sign-off run
====================================================

The flow ran from synthesis to GDS (``make gds``, four threads) on the scan
chains stitched after global placement, with the clock trunk, the routed
repair and fill, at commit 942e012. The whole sign-off command then ran on
that database with ``--record``, in both modes (func and shift) at the SS,
TT and FF corners, and gave SIGNOFF PASS. The outline was then frozen at the
same figures (commit 754c000); the database rebuilt with that setting gives
the same final timing line, and the sign-off run repeated on it gave SIGNOFF
PASS with the same figures, which ``runs/signoff.csv`` records.

Sign-off, in the order printed::

    PASS  lock         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed      (37,782 of the 100,000 cells planned)
    PASS  structure    7 of 7 items passed      (2 lockup latches, 18 constant frame bits listed)
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  coverage     4 of 4 items passed      (lines and branches 100%, one default arm excluded)
    PASS  bench        18 of 18 items passed
    PASS  crossings    8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  corners      11 of 11 items passed
    PASS  slack        39 of 39 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          25 of 25 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed      (27 of 30, and 19 of 20 in control logic)
    PASS  power        39.5 mW on the workload
    PASS  ir           2 of 2 items passed      (0.38% worst, fed at the bump pads on M9)
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS tpg_quadrant: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================================  ==============  ===================
figure                                      result          limit
==========================================  ==============  ===================
setup slack, worst mode and corner (SS)     +86.1 ps        0
hold slack, worst (FF, func and shift)      +6.0 ps         0
clock latency (sign-off)                    278 ps
clock skew (sign-off)                       42.8 ps
port register skew                          24.0 ps         44.6 ps
clock slew at TT                            26.8 ps         60 ps
power on the workload                       39.5 mW
static IR drop                              0.38%, 2.65 mV  3%
placed standard cells                       46,908
utilization (cells, taps, SRAMs)            56.1%
wire length                                 446,804 um      M1 to M7 only
router violations, DRC markers              0, 0
==========================================  ==============  ===================

The project's own scripts on the final database (``make clock-report
gating-report cell-report STAGE=final``, ``make scan-sim SCAN_STAGE=final``,
``make reset-x``):

==========================================  ==============  ===================
figure                                      result          limit
==========================================  ==============  ===================
clk_core insertion, worst register          294.3 ps        350 ps
clk_link insertion, worst register          292.4 ps        350 ps
clk_core skew over all regions              25.2 ps         80 ps
clk_core to clk_link skew at crossings      19.8 ps         80 ps
clk_core flops behind a regional gate       87.7%           85%
worst enable slack (tower gate)             +156.0 ps       0
SLVT share of standard cells                1.4%            25%
scan shift through 8 chains (960, 961)      pass
no unknown output after each reset          pass            RTL and netlist
==========================================  ==============  ===================

The per-region insertion and skew report is ``r05_clock_latency_skew.txt``.

What decided the run
--------------------

- An LVT clock tree gave 380 ps of insertion on clk_core, against the limit
  of 350 ps. The tree, trunk and SRAM clock buffers are SLVT; the pads stay
  LVT. Insertion fell to 294 ps.
- The first grid joined M6 to M8 by single stacked cuts, whose 32 nm M7
  landings broke M7.W.5 (3,748 markers). Thin M7 straps replaced them, and
  straps that ended flush with their last cut under the north opening broke
  V7.M7.EN.1 (15 markers) until they were run to the die edge.
- The sign-off hold at FF read 2 to 6 ps below the flow's extraction, so the
  route stage ends with a routed hold repair to a 15 ps margin (28 buffers).
- Buffers added on the SRAM clock nets had the name of their own net, which
  left 29 nets without parasitics at sign-off; they are now named apart.
- The first sign-off runs found slow scan control nets (0.39 ns slew), 135
  ports without a buffer and a shift-mode hold miss of 72.6 ps; the tree
  stage now buffers every port and repairs both modes.

Not checked
-----------

- The hand-off views (LEF and Liberty abstracts) are not built yet.
- The SRAM timing views are typical only, so paths through the SRAMs are
  estimates with the 10% derate that the constraints give them.
- The power and drop figures rest on the workload run's activity and on the
  stated SRAM powers.
