r09: capture timed, and closed by an ECO on the release 1.0 database
=====================================================================

Release 1.0 timed modes func and shift only. In capture (``scan_mode`` high,
``scan_en`` low) every clock root takes clk_scan, so the core, link and ring
trees run as one clock and the regional gates follow their enables. We made
capture a sign-off mode (``constraints/capture.sdc``), timed the signed-off
database in it, and closed the misses by a scripted ECO on that database
(``make capture-eco``). Release 1.0 rebuilds and signs off as before.

Run r09 is ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone at
commit 3231a26. It rebuilt release 1.0, the ECO and both sets of views, ran
both sign-off configurations and every own check on both databases, and
wrote the figures of the new configuration into ``runs/signoff.csv``.

Four threads for the layout tools and eight cores for each sign-off run,
the run of release 1.0 in the background while the ECO was built
(``build/signoff_run/summary.txt``)::

    synth                pass        9 s
    floorplan            pass        2 s
    pdn                  pass        3 s
    place                pass       23 s
    cts                  pass       66 s
    route                pass      150 s
    eco                  pass       64 s
    final                pass       71 s
    gds                  pass       11 s
    views                pass       20 s
    clock-report         pass        4 s
    gating-report        pass        5 s
    cell-report          pass        2 s
    scan-sim             pass        6 s
    capture-sim          pass        9 s
    reset-x              pass        9 s
    views-check          pass      198 s
    capture-eco          pass      183 s
    eco-views            pass       45 s
    signoff-1.0          pass     1398 s
    signoff-1.1          pass     1458 s
    clock-report-eco     pass        4 s
    gating-report-eco    pass        4 s
    cell-report-eco      pass        2 s
    scan-sim-eco         pass        3 s
    capture-sim-eco      pass        5 s
    reset-x-eco          pass        8 s
    eco-views-check      pass      358 s

The whole command took 61 minutes. The verdicts were ``SIGNOFF PASS
tpg_quadrant: 29 passed; not applicable: frozen, antenna, levels, faults,
record`` and ``SIGNOFF PASS tpg_quadrant_eco: 30 passed; not applicable:
antenna, levels, faults, record``. The record check wrote 15 figures for each
configuration, and the rows of release 1.0 came out unchanged. The final DEF
of release 1.0 and the ECO's DEF, views and views check report are the same
files as in the working build.

Cause
-----

We timed the release 1.0 final database with the new configuration
(``signoff run signoff/tpg_quadrant_eco.toml -D eco=final --only timing``).
Only hold failed, and only in capture, at the lane input registers:

======  ==========  ==================  ================================
corner  worst hold  endpoints missing   worst path
======  ==========  ==================  ================================
SS      -12.4 ps    20 of 16,543        ``lane_data[97]`` to
                                        ``g_lane[6].u_lane.in_word[1]``
TT      -16.9 ps    35                  the same
FF      -19.3 ps    56                  the same
======  ==========  ==================  ================================

The flow's own timing of the same database (``capture_eco/hold_start.rpt``)
gave 21, 28 and 48 missing endpoints, every one a lane input register whose
worst path starts at ``lane_data``. No register-to-register path missed,
including those between the former clk_ring and clk_core registers. Setup
in capture has more than 4.7 ns.

The missing registers belong to lanes 0 to 3, 6 and 7, and are clocked up
to 37.8 ps after the register that stands for the mean clk_scan arrival.
Mode func covers that with the 25 ps minimum input delay of the
deserializers. In capture the chip's scan logic may drive the lanes, and
the budget is 0 ps. The worst path at FF before the ECO, from sign-off's
``hold.rpt``::

    0.1498 ^ u_crossbar.current_level1[313]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.1498 v input external delay
    0.1657 v input5324/Y (BUFx4_ASAP7_75t_L)
    0.1812 v _46638_/Y (AND2x2_ASAP7_75t_L)
    0.1818 v g_lane[6].u_lane.in_word[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    0.1876 ^ g_lane[6].u_lane.in_word[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.2012   data required time
   -0.0193   slack (VIOLATED)

Fix
---

``flow/capture_eco.tcl`` reads the release 1.0 final database with its
sign-off parasitics and times modes func, shift and capture at SS, TT and
FF. Every register under 5 ps of capture hold at any corner (63 in all) must
have its worst path from a lane input, or the stage stops. Each gets one
delay cell right ahead of its data pin, placed at the register. The cell
starts as ``HB1xp67`` and is sized up while the register is still under
5 ps: 22 cells went to ``HB2xp67`` and 5 of those to ``HB3xp67``, which
leaves 41, 17 and 5 cells of the three sizes. The clock
tree, the port buffers and every other cell stay as they are. Fill comes
out, the start cells are locked while the new ones are legalized, fill is
laid again and the router finishes the 158 changed nets. The stage then runs
the checks of the final stage, extracts as sign-off does, times every mode
again, fails if any func or shift figure is below its start value, and
merges the GDS.

The margin of 5 ps is the one that the hold ECO of release 1.0 keeps. It
also covers the flow's reading of capture hold, which lies 2.4 ps above
sign-off's at FF: in the several-corner session the flow takes a different
reference register for the mean clk_scan arrival.

Result
------

Sign-off figures, in ps. The start is the release 1.0 final database under
the new configuration, as above. The ECO figures are from run r09.

=============================  ====================  ====================  ======
figure                         start                 ECO                   change
=============================  ====================  ====================  ======
capture hold, SS               -12.4 (20)            +19.0 (0)             +31.4
capture hold, TT               -16.9 (35)            +10.5 (0)             +27.3
capture hold, FF               -19.3 (56)            +3.0 (0)              +22.4
capture setup, SS              +4,760.4              +4,760.4              0.0
func setup, SS                 +86.1                 +86.1                 0.0
func setup, TT                 +251.7                +250.7                -1.0
func setup, FF                 +304.1                +303.7                -0.3
func hold, SS                  +13.4                 +20.5                 +7.1
func hold, TT                  +9.4                  +10.8                 +1.4
func hold, FF                  +5.1                  +5.1                  0.0
shift setup, SS                +4,760.4              +4,760.4              0.0
shift hold, SS / TT / FF       +20.5 / +10.8 / +5.1  +20.5 / +10.8 / +5.1  0.0
cells added                                          63
cells resized, removed, moved                        0
nets rerouted                                        158
placed cells                   46,597                46,660                +63
cell area, um2                 6,941.3               6,945.3               +4.0
=============================  ====================  ====================  ======

Missing endpoints in parentheses. Every item of ``[frozen]`` passed: pins,
pin order, outline, clock tree, placement of the start cells, and logic
apart from the added buffers.

The worst capture hold path at FF after the ECO ends at a register that
needed no delay cell::

    0.1498 v input external delay
    0.1668 v input5185/Y (BUFx2_ASAP7_75t_L)
    0.1931 v _46607_/Y (AND2x2_ASAP7_75t_L)
    0.1937 v g_lane[8].u_lane.in_word[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    0.1777 ^ g_lane[8].u_lane.in_word[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.1906   data required time
    0.0030   slack (MET)

Func setup at TT and FF reads 1.0 and 0.3 ps less at sign-off, although
the worst path, ``lane_data[61]`` to ``g_lane[3].u_lane.in_word[13]``,
carries no delay cell and is unchanged cell for cell and picosecond for
picosecond. Sign-off's port budgets count from the register whose clock
arrival lies nearest the mean, and that register changed
(``u_crossbar.previous_word[86]`` at 213.5 ps, then
``u_tower.fraction_carry_ts3[203]`` at 214.5 ps at TT). The mean clk_core
arrival itself moved by 0.004 ps at TT in the flow's timing. The rerouted
nets run beside 31 clock nets, whose extracted capacitance changed by up to
0.065 fF. The flow's own comparison, which keeps one
reference, shows no change in any func or shift figure
(``capture_eco/compare.rpt``). We list the two figures as given away by the
measure and not by the paths.

Lane input setup in func keeps its margin. The worst lane path at SS is the
one above, +141.9 ps in the flow before and after, and the 63 registers with
a delay cell keep at least +291.2 ps (``g_lane[0].u_lane.in_word[4]``). Lane
input hold in func rose from +8.4 to +30.7 ps at FF (flow).

Own checks on the ECO database
------------------------------

The same scripts as on the release 1.0 database, at ``STAGE=capture_eco``:

=========================  ===================================================
check                      result (r09)
=========================  ===================================================
clock report               PASS, within 0.2 ps of release 1.0 in every region
gating report              PASS, enable slack +170.6 ps, 6,309 of 7,193
                           clk_core flops behind the 15 gates
cell report                PASS, SLVT area share 1.6%
scan shift simulation      PASS, 8 chains of 960 and 961 flops
capture simulation         PASS, 7,687 flops compared after the pulse and at
                           ``scan_out``, and every captured value equal to the
                           release 1.0 netlist's
reset simulation           PASS on the ECO netlist, ``scan_out`` not checked
views check                PASS, worst difference 17.2 ps (``scan_in`` setup
                           at FF, mode shift)
=========================  ===================================================

The capture simulation (``make capture-sim``) loads the chains twice with a
pattern from seed 12, filling the SRAMs in between, gives one clk_scan pulse
with ``scan_en`` low and unloads. Each flop's expected value is its D pin
just before the pulse if its clock pin rose, and its loaded value if its
regional gate was shut (three gates are shut at seed 12). It was seen
failing on five flipped expected values (``--corrupt-expected 5``: 5
capture and 5 unload mismatches), on two swapped chain entries
(``--break-chain``: 2 load and 2 unload mismatches), on a netlist copy with
ten SE pins tied high (7 capture mismatches) and, with ``--reference``, on a
copy with one D pin tied high (1 flop differs from the reference).

The reset bench now takes ``+layout_netlist``, which leaves ``scan_out`` out
of its check. Without it the ECO netlist fails at once (``scan_out
xxxxxxxx``): a layout netlist drives the scan outputs from the last flop of
each chain, which no reset clears. The RTL and the synthesized netlist tie
them low and are checked as before.

The ECO stage's comparison failed as it should when it timed the release
1.0 database as its own result (``capture hold misses at slow (-12.8 ps)``
and at the other two corners).

The views check of release 1.1 was seen failing on a test model without the
``scan_out`` arcs (``paths in one view only``) and on one whose ``scan_out``
arcs were scaled by 1.1 (hold at FF 22.2 ps off, beyond 20 ps). The same
scaling moved setup by 18.4 ps, inside the tolerance, so an arc error below
about 20 ps passes it.

What failed or was not checked
------------------------------

- Func setup at TT and FF reads 1.0 and 0.3 ps less at sign-off, as above.
- The capture simulation has no delays, so it proves the function of the
  capture and not its timing. It runs one pulse from one seed.
- The reset simulation of the ECO netlist does not check ``scan_out``.
- Sign-off's crossing check does not search mode shift, and capture has no
  crossing, since every register runs on clk_scan.
- The SRAM paths in capture rest on the typical views with the 10% derate,
  as in func.
- The test timing model carries the ``clk_scan`` arcs to ``link_data`` and
  ``ring_out``, which mode shift excepts, so the chip must except them too.
