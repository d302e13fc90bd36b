r15: release 1.4, a metal-only change on the release 1.3 database
=================================================================

Release 1.4 puts the alignment parity into header bit 26 of word 0 and the
crossing-number-set flag into bit 25, so that a receiver can tell the frames
whose crossing number is not yet the orbit position ("tpg_quadrant
specification", section Link frame). The chip froze the block's base layers
at release 1.3, so the change is made in metal and vias alone, with 21 of the
spare cells that release 1.3 added. No cell is added, removed, moved or
resized, and fill is unchanged. Releases 1.0 to 1.3 rebuild and sign off as
before.

Run r15 is ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone at
commit a20fba5. It rebuilt the five releases with their views, ran the five
sign-off configurations, two at a time, and every own check on the five
databases, and wrote the figures of the new configuration into
``runs/signoff.csv``.

Every step passed, and the five verdicts were SIGNOFF PASS. The record
check of each configuration wrote its figures into ``runs/signoff.csv``: the
rows of releases 1.0 to 1.3 came out unchanged, and release 1.4 gained 15
rows. The whole command took 115 minutes on this machine, 18:43 to 20:38
UTC, with four threads for the layout tools and seven jobs for each
sign-off run. The release 1.4 sign-off started when that of release 1.2
ended, and ran on beside that of release 1.3.

Steps (``build/signoff_run/summary.txt``, in the order they ended)::

    synth                 8 s  eco-views            28 s  capture-sim-1.2      37 s  synth-1.4            10 s
    floorplan             2 s  views-check         161 s  reset-x-1.2          11 s  metal-eco           139 s
    pdn                   3 s  scan-sim-eco          7 s  signoff-1.0        1588 s  views-1.4            27 s
    place                18 s  capture-sim-eco      12 s  views-check-1.2     390 s  equiv-1.4            19 s
    cts                  50 s  reset-x-eco          13 s  spare-eco           131 s  layout-check-1.4     10 s
    route               108 s  eco-views-check     477 s  signoff-1.1        1724 s  scan-sim-1.4          4 s
    eco                  49 s  source-1.2            0 s  views-1.3            27 s  capture-sim-1.4      26 s
    final                56 s  synth-1.2            13 s  equiv-1.3            18 s  reset-x-1.4          10 s
    gds                   9 s  function-patch       31 s  layout-check-1.3      9 s  views-check-1.4     374 s
    views                18 s  function-eco        290 s  scan-sim-1.3          4 s  signoff-1.3        1833 s
    scan-sim              3 s  views-1.2            55 s  capture-sim-1.3      25 s  signoff-1.2        1876 s
    capture-sim           5 s  equiv-1.2            32 s  reset-x-1.3           8 s  signoff-1.4        1699 s
    reset-x               3 s  layout-check-1.2      8 s  views-check-1.3     389 s
    capture-eco         122 s  scan-sim-1.2          6 s  source-1.4            1 s

The clock, gating and cell reports of each release took 1 to 7 s and are
left out above. The DEF, netlist, spare list, map, chain file and wire
report of the metal change are byte for byte those of the working build.

The change
----------

The patched RTL (``eco/release_1_4.patch``) holds three registers and their
next-state functions, which the metal change builds from the flops' QN
outputs and the complements that the database already has::

    alignment_first = crossing_first & restart_in
    twr_parity      <= ~config_clear & (twr_parity ^ alignment_first)
    crossing_set    <= ~config_clear & ~alignment_first
                       & (crossing_set | (offset_load_or_clear & (write_data[12] == twr_parity)))
    twr_crossing_set <= core_released & (crossing_first ? crossing_set & ~restart_in : twr_crossing_set)
    upper_q[25]     <= header_25 | (word_0 & twr_crossing_set & core_released)
    upper_q[26]     <= header_26 | (word_0 & twr_parity & core_released)

The load enable of ``CROSSING_OFFSET`` is no single net in the netlist:
synthesis merged it with the ring reset's clear into the hold term of the
twelve offset bits. The flag takes the complement of that term, the load
enable or the clear, and the clear then wins at the flag's own gate, so the
function is that of the RTL. ``header_25`` and ``header_26`` are the data
nets of the two upper-field bits, which already hold the core reset and are 0
at word 0, so an AND-OR term ahead of each adds the header bit without
touching the CRC, which takes the registered word.

The stage (``flow/metal_eco.tcl``, settings in ``flow/metal_settings.tcl``)
finds each signal by query: a register's QN net, the inverter on it, a data
net, or a net by name with its driver's master checked. Each of four
clusters takes the free spare group nearest its anchor register, and each
cell the first free spare of its kind:

=========  =====  ===================================  ==========  =====================================
cluster    group  anchor                               distance    cells
=========  =====  ===================================  ==========  =====================================
parity     33     ``u_slot_control.first[9]``          12.1 um     AND2, XOR2, NOR2, SDFH, INV
flag       32     ``u_config.crossing_offset[0]``      0.5 um      XOR2, 2 NAND2, NOR2, AND2, SDFH, INV
flag_copy  46     ``u_slot_control.twr_first``         16.8 um     NOR2, INV, OA22, AND2, SDFH
header     59     ``u_framer.upper_q[25]``             14.8 um     2 NOR2, 2 AO22
=========  =====  ===================================  ==========  =====================================

The map of each used cell to its register or gate is
``views/1.4/tpg_quadrant_spare_map.csv``, and the spare list of release 1.4
(``views/1.4/tpg_quadrant_spares.csv``) marks the 21 cells as used.

.. image:: r15_metal_eco.png
   :width: 800

The area of the change (``make picture-1.4``, x 150 to 250 um, y 40 to 105
um), with the used cells boxed, the three flops in cyan, and each cluster
named.

Clock and scan
~~~~~~~~~~~~~~

Each used flop takes the ungated clk_core leaf that the spare list names for
its group, and joins the chain hop between two clk_core flops with the
shortest detour. The cluster's inverter drives the next scan input, so every
flop downstream keeps its polarity, and the stage checks that against the
release 1.2 chain file, which release 1.3 kept.

=====================  ===================================  ========  ==============================================
flop                   clock leaf (sinks before, after)     leaf gap  chain hop
=====================  ===================================  ========  ==============================================
``spare_33_sdfh_0``    ``clknet_leaf_0_clk_core_tap_E2``    4.0 um    chain 6 after ``u_tower.enable_tq[2]``,
(parity)               (8, 9)                                         detour 0.0 um
``spare_32_sdfh_0``    ``clknet_leaf_6_clk_core_tap_E1``    2.1 um    chain 4 after ``u_config.crossing_offset[0]``,
(flag)                 (5, 6)                                         detour 1.4 um
``spare_46_sdfh_0``    ``clknet_leaf_3_clk_core_tap_E2``    14.1 um   chain 7 after ``u_sorter.list[351]``,
(flag copy)            (6, 7)                                         detour 0.5 um
=====================  ===================================  ========  ==============================================

Nets and wires
~~~~~~~~~~~~~~

The stage changed 45 nets: 21 new ones and 24 of the start, namely nine
tapped signals, the data nets of the two header bits, the three clock leaves,
three scan-enable nets and the three scan links of the hops, and the four
tie nets of the used groups. It destroyed the wires of the 24 and routed
those and the new ones alone. The router also redrew the wires of four
neighbours (``_23496_``, ``eco12__11125_``, ``eco12__17853_`` and
``net3734``), which a comparison of the two DEFs shows, so sign-off counts 49
nets rerouted, and that count is the ceiling of the ``nets_rerouted`` goal.
Routed lengths, from ``build/flow/metal_eco/wires.rpt``
(um, start and release 1.4)::

    eco14_parity_n                        new    104.2
    eco14_flag_n                          new     61.7
    eco14_flag_copy_n                     new     41.0
    eco14_alignment_first                 new     22.6
    eco14_header_25_next                  new     14.8
    eco14_header_26_next                  new     14.3
    _14044_       (word 0 not selected)  49.9     74.1
    eco12__17774_ (restart_in)           13.0     64.6
    eco12__09338_ (ring reset clear)      0.1     50.9
    _02102_       (first[9] QN)          20.6     50.0
    net3935       (core released)        38.8     48.5
    net3900       (core released)        21.6     44.0
    _17869_       (crossing_first)        6.3     43.6

The other new nets are 0.7 to 4.2 um. No spare buffer was needed: the
longest new net, the parity's 104.2 um from an SDFHx1, leaves the paths
through it with +177.9 ps of setup at SS, and the stage's timing report lists
no slew, capacitance or fanout violator. Fanout of the tapped nets
(``build/flow/metal_eco/fanout.rpt``)::

    signal                   net                           start    eco
    crossing_first_n         _02102_                           7      8
    crossing_first           _17869_                           1      3
    restart_in               eco12__17774_                     5      7
    config_clear             eco12__09338_                     1      3
    offset_load_or_clear     eco12__11112_                    12     13
    write_data_12            _10234_                           4      5
    core_release_twr         net3935                           5      6
    core_release_framer      net3900                          10     12
    word_0_n                 _14044_                          14     16

The stage stops on a tapped net over the constraints' fanout limit of 32,
and the largest is 16. The used spare inputs left their tie nets, whose loads
fell from 35 to 20 to 24 in groups 32, 33, 46 and 59. The other 68 tie nets
still drive 35 inputs each, against the fanout limit of 32, which the timer
does not count for tie outputs (run record r13).

Timing through the change
~~~~~~~~~~~~~~~~~~~~~~~~~

Slack at the register pins behind the change, from the stage's timing on
parasitics extracted as at sign-off (``build/flow/metal_eco/new_paths.rpt``,
ps)::

    scene   endpoint                                      setup    hold
    slow    u_framer.upper_q[25]/D                        177.9    97.9
    slow    spare_33_sdfh_0/D (parity)                    496.1   102.1
    slow    spare_46_sdfh_0/SI                            729.0    27.1
    fast    spare_46_sdfh_0/SI                            793.6     7.6
    fast    spare_33_sdfh_0/SI                            789.4    13.0
    fast    u_sorter.list[357]/SI                         775.9    24.7
    fast    spare_32_sdfh_0/D (flag)                      770.6    54.0

The tightest new hold is the scan hop into the flag copy at FF, +7.6 ps,
above the stage's hold margin of 5 ps, so no delay cell was needed.

Sign-off
--------

Sign-off of release 1.4 (``signoff/tpg_quadrant_1_4.toml``), in the order
printed::

    PASS  lock         1 of 1 items passed
    PASS  rebuilt      8 of 8 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  frozen       4 of 4 items passed
    PASS  lvs          7 of 7 items passed
    PASS  crossings    10 of 10 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        57 of 57 items passed
    PASS  corners      14 of 14 items passed
    PASS  coverage     4 of 4 items passed
    PASS  bench        18 of 18 items passed
    PASS  constrained  26 of 26 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       21 of 21 items passed
    PASS  sdc          35 of 35 items passed
    PASS  macros       11 of 11 items passed
    PASS  routing      6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  power        6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tpg_quadrant_1_4: 30 passed; not applicable: antenna, levels, faults, record

Frozen: base_layers, pins, pin order and outline of the release 1.3 DEF
each show 0 changes. Goals: 0 cells added, removed, resized and moved (at
most 0 each) and 49 nets rerouted (at most 49). Equivalence proves 7,736
register next states, 169 outputs and 1,165 macro inputs equal to the
patched synthesis, and the rtl check pairs the three used spare flops with
their registers by itself. The mutant draw catches 29 of 30, and 20 of 20 in
control logic; the survivor is mutant 11, the crossbar gate held open, as in
every release.

The other four verdicts::

    SIGNOFF PASS tpg_quadrant: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS tpg_quadrant_eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS tpg_quadrant_1_2: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS tpg_quadrant_1_3: 30 passed; not applicable: antenna, levels, faults, record

Before and after
----------------

Sign-off slack in ps, printed by ``scripts/release_table.py`` from the
``report.json`` of each configuration in r15:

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

=================================================  =========  =========
own report                                         1.3        1.4
=================================================  =========  =========
clk_core insertion, worst register                 294.7 ps   294.7 ps
clk_link insertion, worst register                 291.1 ps   291.1 ps
clk_core skew over all regions                     36.1 ps    36.1 ps
clk_core to clk_link skew at crossings             17.9 ps    17.9 ps
clk_core flops behind a regional gate              87.4%      87.4%
worst enable slack (tower gate)                    +145.7 ps  +145.6 ps
SLVT share of standard cells                       1.5%       1.5%
=================================================  =========  =========

The three leaves that gained a flop (table above) are leaves of the ungated
trunk, whose flops the clock report counts in the framer and control rows
or, for the three used spares, in a row of their own (3 flops, 282.2 to
283.2 ps). The gated share counts them, 6,309 of 7,221 clk_core flops.


Checks of the stage
-------------------

- The stage compares every instance, fill and decap included, by master,
  place, orientation and status with the start, and stops on any change. A
  copy of the stage that moved one fill cell by one site before its checks
  stopped with::

      metal eco: 1 cells changed, first: FILLER_0_2 is DECAPx10_ASAP7_75t_L 2322 2160 R0 PLACED, was DECAPx10_ASAP7_75t_L 2268 2160 R0 PLACED

- Every input of a used spare must have left its tie net and every output
  must drive a load, and every unused spare must still tie every input low
  and leave every output open.
- ``make layout-check-1.4`` passes with the release 1.4 spare list. The same
  list with ``spare_33_sdfh_0`` marked unused fails the chain item and no
  other::

      FAIL chains       1 flops on a chain that the spare list names as unused, first spare_33_sdfh_0

- ``make equiv-1.4`` proves the netlist equal to the patched RTL in mode
  func. The used flops keep their spare names in the layout, so equivalence
  reads a copy in which ``scripts/spare_names.py`` gives each the name of its
  register in the patched synthesis, through the map. Without that copy the
  proof found no relation between the registers and ended undecided (exit 2),
  which the target takes as a failure.

Own checks
----------

Every own check passed in r15 on the release 1.4 database:

- ``make equiv-1.4``: equivalent in mode func, through the renamed copy.
- ``make layout-check-1.4``: 0 failed, 1,152 spare cells with 21 used,
  7,715 scan flops on 8 chains of 961 to 975 flops, 69 unused spare flops
  left out.
- ``make scan-sim-1.4``: shift through the 8 chains of the release 1.4
  chain file.
- ``make capture-sim-1.4``: seeds 12, 1752, 5998 and 29130, each of the 15
  regional gates seen open and closed at the pulse, every netlist run and
  every deposit into the patched synthesis passing (``tests/scan/capture.rst``).
  The deposit of seed 12 without the map fails on the three spare flops and
  their registers.
- ``make reset-x-1.4``: the patched RTL and the release 1.4 netlist pass,
  each with five reads of ``CROSSING_OFFSET`` and header bits 25 and 26
  checked in 18 frames after the ring, core and link resets
  (``tests/reset_x/README.rst``).
- ``make views-1.4-check``: every port group within 20 ps, the largest
  difference 17.0 ps (``scan_in`` setup at FF in mode shift).


What failed or went unchecked
-----------------------------

- The first reset bench of release 1.4 took the power-up order of release
  1.2, with the ring reset ending before the core's first reset, and the
  netlist run failed 212 times: the parity toggles on a core signal and only
  the ring reset clears it, so it was unknown until the next ring reset. The
  specification now asks that the core reset begin before the ring reset
  ends at power-up (section Resets), and the release 1.4 run overlaps the
  two first resets (``tests/reset_x/README.rst``).
- Sign-off setup at SS fell by 1.0 ps, from +44.1 to +43.1 ps, on the same
  path from ``restart_in`` through the modular add to ``twr_crossing[8]``.
  The QN net of ``restart_in`` gained 0.06 fF of coupling from its rerouted
  inverter output beside it.
- The bench does not place a ring reset inside the one or two cycles in
  which the framer takes bit 26 of word 0, which the specification states.
- Each tie net of the 68 unused groups still drives 35 inputs, over the
  fanout limit of 32 that the timer does not count for tie outputs.
- The capture simulation has no delays, and SRAM timing is typical-only.
