r16: release 1.4
================

The release run of release 1.4: ``make signoff SIGNOFF_FLAGS=--release`` in
a fresh clone of commit 8468a3f beside the working copy, with an empty build
folder. It rebuilt release 1.0 from synthesis to the merged GDS and its
views, the capture ECO of release 1.1, the patched sources of release 1.2
with their synthesis and functional ECO, the spare ECO of release 1.3, the
patched sources of release 1.4 with their synthesis and the metal-only
change of release 1.4, the views of each, ran the whole sign-off of the five
configurations under the release bars, two at a time, and ran the project's
own checks on the five databases. Every step passed. The five verdicts were
SIGNOFF PASS with nothing open, and each record check compared its figures
with ``runs/signoff.csv`` and found all within their bounds.

The commits between r15 and r16 added the run record of r15, its rows in
``runs/signoff.csv`` and documents. None of them changed an input of a
stage: the final, spare and metal DEFs, the spare map and the views of
release 1.4 are byte for byte those of r15, the figures line of release 1.4
equals that of r15, and the record checks of releases 1.0 to 1.3 passed as
well. A CI run of
the same commit from a clean clone with an empty HOME shared the machine for
its first 24 minutes and passed.

Steps
-----

Four threads for the layout tools and seven jobs for each sign-off run
(``build/signoff_run/summary.txt``, in the order they ended)::

    synth                 7 s  eco-views            22 s  capture-sim-1.2      38 s  synth-1.4             7 s
    floorplan             2 s  views-check         114 s  reset-x-1.2           9 s  metal-eco            89 s
    pdn                   2 s  scan-sim-eco          5 s  signoff-1.0        1070 s  views-1.4            22 s
    place                18 s  capture-sim-eco       7 s  views-check-1.2     247 s  equiv-1.4            14 s
    cts                  52 s  reset-x-eco           9 s  spare-eco            94 s  layout-check-1.4      6 s
    route               104 s  eco-views-check     314 s  views-1.3            19 s  scan-sim-1.4          4 s
    eco                  42 s  source-1.2            1 s  signoff-1.1        1157 s  capture-sim-1.4      20 s
    final                42 s  synth-1.2            10 s  equiv-1.3            11 s  reset-x-1.4           7 s
    gds                   7 s  function-patch       24 s  layout-check-1.3      6 s  views-check-1.4     252 s
    views                15 s  function-eco        183 s  scan-sim-1.3          3 s  signoff-1.3        1261 s
    scan-sim              3 s  views-1.2            32 s  capture-sim-1.3      17 s  signoff-1.2        1264 s
    capture-sim           5 s  equiv-1.2            14 s  reset-x-1.3           6 s  signoff-1.4        1257 s
    reset-x               3 s  layout-check-1.2      7 s  views-check-1.3     248 s
    capture-eco          98 s  scan-sim-1.2          5 s  source-1.4            1 s

The clock, gating and cell reports of each release took 1 to 7 s and are
left out above. The whole command took 80 minutes, 20:41 to 22:01 UTC,
against 115 in r15, whose sign-off runs shared the machine with more own
checks at once.

Verdicts
--------

Each configuration in the order of ``make signoff``::

    SIGNOFF PASS tpg_quadrant: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS tpg_quadrant_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS tpg_quadrant_1_2: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS tpg_quadrant_1_3: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS tpg_quadrant_1_4: 31 passed; not applicable: antenna, levels, faults

Sign-off of release 1.4 (``signoff/tpg_quadrant_1_4.toml``), in the order
printed::

    PASS  lock         1 of 1 items passed
    PASS  rebuilt      8 of 8 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  frozen       4 of 4 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    10 of 10 items passed
    PASS  electrical   28 of 28 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        57 of 57 items passed
    PASS  corners      14 of 14 items passed
    PASS  macros       11 of 11 items passed
    PASS  rtl          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  coverage     4 of 4 items passed
    PASS  bench        18 of 18 items passed
    PASS  constrained  26 of 26 items passed
    PASS  clocks       21 of 21 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          35 of 35 items passed
    PASS  power        6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed

``frozen`` kept base_layers, pins, pin order and outline of the release 1.3
DEF with 0 changes each. ``goals`` held cells added, removed, resized and
moved to 0 and the rerouted nets to 49, the count of r15. ``rebuilt`` held
the committed views of ``views/1.4/``, the spare list and the spare map
among them, equal to the fresh build. The mutants check caught 29 of 30 and
20 of 20 in control logic, and the record check found the 17 figures of
release 1.4 within their bounds.

Release 1.4 against release 1.3
-------------------------------

Printed by ``scripts/release_table.py`` from the two ``report.json`` files
of r16. It is byte for byte the table of r15. Slack in ps::

    =======  ======  =================  ===============
    mode     corner  setup, 1.3 / 1.4   hold, 1.3 / 1.4
    =======  ======  =================  ===============
    func     SS      +44.1 / +43.1      +18.0 / +18.0
    func     TT      +251.5 / +250.4    +7.8 / +7.8
    func     FF      +303.7 / +303.9    +4.8 / +4.7
    shift    SS      +4760.0 / +4757.0  +18.0 / +18.0
    shift    TT      +4825.4 / +4823.2  +7.8 / +7.8
    shift    FF      +4860.8 / +4859.3  +4.8 / +4.7
    capture  SS      +4760.0 / +4757.0  +17.7 / +17.7
    capture  TT      +4825.4 / +4823.2  +7.8 / +7.8
    capture  FF      +4860.8 / +4859.3  +3.1 / +3.1
    =======  ======  =================  ===============
    
    =================  =======  =======
    figure             1.3      1.4
    =================  =======  =======
    placed cells       48,082   48,082
    cell area, um2     7,118.5  7,118.5
    utilization        56.61%   56.61%
    cells added        1,152    0
    cells removed      0        0
    cells resized      0        0
    cells moved        0        0
    nets rerouted      284      49
    wire length, um    452,537  453,086
    power, mW          39.53    39.54
    leakage power, mW  1.769    1.769
    static drop        0.379%   0.379%
    drc violations     0        0
    =================  =======  =======

Clock report
------------

``runs/r16_clock_latency_skew.txt`` is ``make clock-report STAGE=metal_eco``
of r16, the file named in the hand-off table, and r15 wrote the same.
clk_core insertion at the worst register is 294.7 ps and clk_link 291.1 ps,
skew over the clk_core regions 36.1 ps and between clk_core and clk_link at
crossing registers 17.9 ps, each as in release 1.3. The three used spare
flops arrive at 282.2 to 283.2 ps.

What was not run
----------------

- The second mutant draw (``--seed 2``) is outside ``make signoff`` and was
  not repeated in r16.
- The items that the README lists as open stay open.
