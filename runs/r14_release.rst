r14: release 1.3
================

The release run of release 1.3: ``make signoff SIGNOFF_FLAGS=--release`` in
a fresh clone of commit 6c0c3e8 beside the working copy, with an empty build
folder. It rebuilt release 1.0 from synthesis to the
merged GDS and its views, the capture ECO of release 1.1, the patched
sources of release 1.2 with their synthesis and functional ECO, the spare
ECO of release 1.3, the views of each, ran the whole sign-off of the four
configurations under the release bars, two at a time, and ran the project's
own checks on the four databases. Every step passed. The four verdicts were
SIGNOFF PASS with nothing open (``report.json`` of each: release true,
nothing left unrun), and each record check compared its figures with
``runs/signoff.csv`` and found all within their bounds.

The commits between r13 and r14 added the run record of r13, its rows in
``runs/signoff.csv``, the script that prints its tables and documents. None
of them changed an input of a stage, and every sign-off figure of the four
configurations equals its row in ``runs/signoff.csv``. A CI run of the same
commit from a clean clone with an empty HOME shared the machine for its
first 16 minutes and passed.

Steps
-----

Four threads for the layout tools and seven jobs for each sign-off run
(``build/signoff_run/summary.txt``, in the order they ended)::

    synth           8 s    capture-eco      146 s    function-eco     282 s
    floorplan       3 s    eco-views         35 s    views-1.2         59 s
    pdn             2 s    views-check      244 s    equiv-1.2         22 s
    place          23 s    scan-sim-eco       7 s    layout-check-1.2  10 s
    cts            90 s    capture-sim-eco   13 s    scan-sim-1.2       7 s
    route         163 s    reset-x-eco       14 s    capture-sim-1.2   43 s
    eco            60 s    eco-views-check  544 s    reset-x-1.2       12 s
    final          59 s    source-1.2         1 s    views-check-1.2  437 s
    gds            11 s    synth-1.2         14 s    spare-eco        150 s
    views          20 s    function-patch    33 s    views-1.3         30 s
    scan-sim        6 s    signoff-1.0     1835 s    equiv-1.3         17 s
    capture-sim     7 s    signoff-1.1     1928 s    layout-check-1.3   9 s
    reset-x         5 s                              scan-sim-1.3       4 s
                                                     capture-sim-1.3   27 s
                                                     reset-x-1.3        9 s
                                                     views-check-1.3  357 s
                                                     signoff-1.2     1874 s
                                                     signoff-1.3     1910 s

The clock, gating and cell reports of each release took 2 to 8 s and are
left out above. The whole command took 83 minutes, 15:03 to 16:26 UTC,
against 78 in r13 without the CI run beside it.

Verdicts
--------

Each configuration in the order of ``make signoff``::

    SIGNOFF PASS tpg_quadrant: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS tpg_quadrant_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS tpg_quadrant_1_2: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS tpg_quadrant_1_3: 31 passed; not applicable: antenna, levels, faults

Sign-off of release 1.3 (``signoff/tpg_quadrant_1_3.toml``), in the order
printed::

    PASS  lock         1 of 1 items passed
    PASS  rebuilt      7 of 7 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  grid         7 of 7 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  coverage     4 of 4 items passed
    PASS  crossings    10 of 10 items passed
    PASS  bench        18 of 18 items passed
    PASS  electrical   28 of 28 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      14 of 14 items passed
    PASS  slack        57 of 57 items passed
    PASS  rtl          7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       21 of 21 items passed
    PASS  constrained  26 of 26 items passed
    PASS  sdc          35 of 35 items passed
    PASS  power        6 of 6 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed

``frozen`` kept pins, pin order, outline, clock tree, placement and logic of
the release 1.2 DEF with ``spare_*`` excepted, and found no excepted name
without a change. ``goals`` held the cells added to the spare count of 1,152
and the cells removed, resized and moved to 0. ``rebuilt`` held the
committed views of ``views/1.3/``, the spare list among them, equal to the
fresh build. The mutants check caught 29 of 30 and 20 of 20 in control
logic, as on release 1.2.

Release 1.3 against release 1.2
-------------------------------

Printed by ``scripts/release_table.py`` from the two ``report.json`` files
of r14. It is byte for byte the table of r13. Slack in ps::

    =======  ======  =================  ===============
    mode     corner  setup, 1.2 / 1.3   hold, 1.2 / 1.3
    =======  ======  =================  ===============
    func     SS      +44.0 / +44.1      +18.0 / +18.0
    func     TT      +251.4 / +251.5    +7.8 / +7.8
    func     FF      +304.2 / +303.7    +4.8 / +4.8
    shift    SS      +4760.9 / +4760.0  +18.0 / +18.0
    shift    TT      +4825.9 / +4825.4  +7.8 / +7.8
    shift    FF      +4861.2 / +4860.8  +4.8 / +4.8
    capture  SS      +4760.9 / +4760.0  +18.0 / +17.7
    capture  TT      +4825.9 / +4825.4  +7.8 / +7.8
    capture  FF      +4861.2 / +4860.8  +3.2 / +3.1
    =======  ======  =================  ===============

    =================  =======  =======
    figure             1.2      1.3
    =================  =======  =======
    placed cells       46,930   48,082
    cell area, um2     6,974.7  7,118.5
    utilization        56.14%   56.61%
    cells added        512      1,152
    cells removed      242      0
    cells resized      0        0
    cells moved        0        0
    nets rerouted      1,659    284
    wire length, um    451,899  452,537
    power, mW          39.53    39.53
    leakage power, mW  1.767    1.769
    static drop        0.379%   0.379%
    drc violations     0        0
    =================  =======  =======


Own checks
----------

Every own check of the four databases passed. The per-region clock and
gating reports of the four databases, the spare list, the release 1.3 DEF
and the views check of release 1.3 are byte for byte those of r13 (the
views check's lines naming its generator left out), so the figures of r13 stand:

- release 1.3: insertion 294.7 ps (clk_core) and 291.1 ps (clk_link), skew
  36.1 ps over the regions and 17.9 ps at the crossings, gated share 87.4%,
  worst enable slack +145.7 ps (tower gate), SLVT share 1.5%,
- ``make layout-check-1.3``: 0 failed with the spare list,
- ``make equiv-1.3``: equivalent,
- ``make scan-sim-1.3``, ``capture-sim-1.3`` with every regional gate seen
  open and closed, and ``reset-x-1.3`` with ``CROSSING_OFFSET`` read after
  each reset: pass,
- ``make views-1.3-check``: 17.0 ps at worst, lane input setup at FF.

The clock report of release 1.3 is committed as
``runs/r14_clock_latency_skew.txt`` (``make clock-report STAGE=spare_eco``).
Four of its region rows differ from release 1.2 by 0.1 ps, through the
coupling of the rerouted nets, and its worst figures are those of release
1.2.

Not checked here
----------------

What r13 lists still stands: the tie nets' 35 loads against the fanout limit
of 32, which the timer does not count; no bench of a later change that uses
the spares; spare flops west of x = 70 um far from an ungated leaf; mutant 19
of the second draw; and the items of the README's What is open.
