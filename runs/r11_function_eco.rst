r11: release 1.2, the crossing number as the bunch-crossing ID, by a functional ECO
===================================================================================

Release 1.2 makes the header's crossing number count the 3,564 crossings of
the orbit and adds register 0x09 ``CROSSING_OFFSET``, which shifts it modulo
3564. We made the change as a patch of the sources (``eco/release_1_2.patch``)
and as a functional ECO on the signed-off database of release 1.1. Releases
1.0 and 1.1 rebuild and sign off as before.

Run r11 is ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone at
commit a646713. It rebuilt release 1.0, the capture ECO of release 1.1, the
patched sources, their synthesis and the functional ECO, with the views of
each release, ran the three sign-off configurations and every own check on
the three databases, and wrote the figures of the new configuration into
``runs/signoff.csv``.

Four threads for the layout tools and eight cores for each sign-off run. The
sign-off of each release ran in the background while the next one was built
(``build/signoff_run/summary.txt``, build steps of releases 1.0 and 1.1 left
out)::

    signoff-1.0          pass     1446 s
    signoff-1.1          pass     1600 s
    source-1.2           pass        2 s
    synth-1.2            pass       11 s
    function-patch       pass       29 s
    function-eco         pass      216 s
    views-1.2            pass       36 s
    equiv-1.2            pass       18 s
    clock-report-1.2     pass        5 s
    gating-report-1.2    pass        4 s
    cell-report-1.2      pass        2 s
    layout-check-1.2     pass       10 s
    scan-sim-1.2         pass        5 s
    capture-sim-1.2      pass        8 s
    reset-x-1.2          pass       10 s
    views-check-1.2      pass      426 s
    signoff-1.2          pass     1662 s

The whole command took 86 minutes. The verdicts were:

- ``SIGNOFF PASS tpg_quadrant: 29 passed; not applicable: frozen, antenna,
  levels, faults, record``
- ``SIGNOFF PASS tpg_quadrant_eco: 30 passed; not applicable: antenna,
  levels, faults, record``
- ``SIGNOFF PASS tpg_quadrant_1_2: 30 passed; not applicable: antenna,
  levels, faults, record``

The record check wrote 15 figures for the release 1.2 configuration, and the
rows of releases 1.0 and 1.1 in ``runs/signoff.csv`` came out unchanged. The
ECO's DEF, netlist, views and views check report are the same files as in the
working build.

The patch
---------

The patched copy synthesizes with the unchanged script to 105 cells more
than release 1.1 (``build/flow/synth_1_2/count.rpt``)::

    kind          release 1.1  release 1.2   change
    flop                 7695         7720      +25
    buffer               6229         6491     +262
    logic               24355        24173     -182
    total               38309        38414     +105

Synthesis restructures logic far from the change, so this count is not the
size of the patch. ``make function-patch`` finds the registers that the
change touches:

- 25 new registers, which the patched synthesis has and release 1.1 lacks:
  ``u_config.crossing_offset[11:0]``, ``u_config.select_base[9]`` and
  ``u_slot_control.twr_count[11:0]``.
- 27 changed registers, from rounds of equivalence between the two
  syntheses with the registers paired by name. Four rounds found 20, 4 and 3
  registers, and the fourth was equivalent, which proves every other register
  unchanged: ``u_config.access_error``, ``access_read``, ``access_write``,
  ``resp_rdata[11:0]`` and ``u_slot_control.twr_crossing[11:0]``. Bits 31 to
  12 of the response data keep their next state, because 0x09 reads 0 there.
- No register removed.

The fan-in cones of the 52 registers, back to registers, ports and macros,
hold 487 cells of the patched synthesis (99 ``INVx1``, 87 ``OA22x2``, 48
``OA331x1``, 46 ``AO32x1``, 28 ``AND2x2`` and 35 other masters). The old
cones of the 27 changed registers held 328 cells in the synthesis of release
1.1. In the database, 242 cells drive nothing once the changed registers
take their new cones, and the stage removes them (63 ``OA22x2``, 36
``INVx1``, 32 ``AO32x1``, 26 ``OA332x1``, 25 ``OA331x1`` and 60 others, two
of them repair buffers of release 1.0).

The ECO stage
-------------

``make function-eco`` starts from the release 1.1 database with its sign-off
parasitics:

- The 25 new flops are the scan twins (``SDFHx1``) of their masters, under
  their own names, and the 487 cone cells take the prefix ``eco12_``.
- Each new cell starts at the mean of the pins that it joins, over 40
  rounds, and is legalized with every start cell locked. Legalization moved
  64 cells over up to 12 rows, 8.8 um at most.
- Each new flop takes the clock net and the scan enable of the nearest
  register that shares its clock in the patched synthesis, a leaf of the
  ungated clk_core tree (``clknet_leaf_*_clk_core_tap_E1`` and ``_E2``),
  0.5 to 10.5 um away.
- The 13 new flops of ``u_config`` join chain 4 after position 867
  (``u_config.access_map``), and the 12 of ``u_slot_control`` chain 5 after
  position 849 (``u_tower.tower_word[42]``), both between two clk_core flops.
  The odd group takes one inverter after its last flop, so every flop
  downstream keeps its polarity.
- Repair holds every start cell and net, sizes new cells and buffers new
  nets. It sized 113 new cells (85 of them to SLVT), took out 5 of their
  buffers and put in 4.
- Only the 491 nets whose pins changed lose their wires. Fill, the checks of
  the final stage, extraction as at sign-off, timing in func, shift and
  capture at SS, TT and FF, and the GDS follow.
- The chains are traced from the stitched database, from each ``scan_in``
  through buffers, inverters and lockup latches, and must hold the release
  1.1 order with the new flops at their insertion points. The trace is the
  chain file of release 1.2 (``build/flow/function_eco/scan_chains.json``).

.. image:: r11_function_eco.png
   :width: 600

The area from x = 140 to 220 um and y = 30 to 88 um, with the 512 added
cells marked (``make picture-1.2``). The 13 new flops of ``u_config`` stand
at x = 164.3 to 176.9 um and y = 51.8 to 57.0 um, and the 12 of
``u_slot_control`` at x = 188.2 to 196.6 um and y = 58.9 to 64.5 um, above
the map SRAM. Of the added cells, 489 lie within x = 145 to 200 um and
y = 40 to 65 um, 247 of them within x = 160 to 180 um and y = 40 to 60 um,
and every one within x = 145.1 to 214.9 um and y = 35.1 to 82.9 um
(``build/flow/function_eco/changes.rpt`` gives each one's place).

Before and after
----------------

Sign-off slack in ps, release 1.1 and release 1.2 of run r11:

========  ======  ===================  ================
mode      corner  setup                hold
========  ======  ===================  ================
func      SS      +86.1 / +44.0        +20.5 / +18.0
func      TT      +250.7 / +251.4      +10.8 / +7.8
func      FF      +303.7 / +304.2      +5.1 / +4.8
shift     SS      +4760.4 / +4760.9    +20.5 / +18.0
shift     TT      +4825.5 / +4825.9    +10.8 / +7.8
shift     FF      +4860.9 / +4861.2    +5.1 / +4.8
capture   SS      +4760.4 / +4760.9    +19.0 / +18.0
capture   TT      +4825.5 / +4825.9    +10.5 / +7.8
capture   FF      +4860.9 / +4861.2    +3.0 / +3.2
========  ======  ===================  ================

The worst setup path of release 1.2 at SS runs from
``u_slot_control.restart_in`` through the modular add to
``u_slot_control.twr_crossing[8]``. Hold at SS and TT is worst on the scan
path from ``u_tower.thr_delayed[18]`` to ``u_slot_control.xb2_first``, which
the ECO did not touch.

===================================  ===============  ===============
figure                               release 1.1      release 1.2
===================================  ===============  ===============
clk_core insertion, worst register   294.7 ps         294.7 ps
clk_link insertion, worst register   291.1 ps         291.1 ps
clk_core skew over all regions       36.3 ps          36.1 ps
skew at the crossings                18.4 ps          17.9 ps
gated share of clk_core flops        87.7%            87.4%
enable slack, worst gate (tower)     +170.6 ps        +145.7 ps
placed standard cells                46,660           46,930
cell area                            6,945.3 um2      6,974.7 um2
SLVT share                           1.4%             1.5%
wire length                          446,533 um       451,899 um
power on the workload                39.5 mW          39.5 mW
static drop                          0.38%            0.38%
cells added, removed (frozen)        63, 0            512, 242
cells resized, moved (frozen)        0, 0             0, 0
nets rerouted (frozen)               158              1,659
===================================  ===============  ===============

The gated share falls by the 25 new flops on the ungated tree (909 of 7,218
clk_core flops ungated, against 884 of 7,193). The enable slack of every
regional gate fell by about 25 ps, because each enable starts at the core
reset's register and the new cones join that register's net at its driver,
whose tree repair may not buffer. The sign-off count of rerouted nets takes
in the neighbours that the router moved, beyond the 491 nets that the stage
stripped.

Frozen: every item passed, with ``clock_tree`` allowing the 25 new flops and
``placement`` the 242 removed cells that the configuration lists. The goals
are the measured patch: at most 513 cells added (25 flops, 487 cone cells and
the chain inverter; repair took one buffer net) and at most 242 removed.

Own checks
----------

All passed in r11, each on the release 1.2 database:

- ``make equiv-1.2``: the ECO netlist equals the patched RTL in mode func
  (``scan_en`` and ``scan_mode`` at 0, ``scan_out`` off both sides). The same
  check on the release 1.1 RTL ends not equivalent.
- Clock, gating and cell reports, as in the table above.
- ``make layout-check-1.2``: the floorplan, pin, SRAM and layer items, and the
  chains traced in the ECO DEF, 8 chains of 960 to 974 flops. The chain item
  failed on the routed databases of releases 1.1 and 1.2 until the trace
  went through inverters, which repair puts on scan paths in pairs. A copy of
  the DEF with one SI pin off its net fails it (``scan_in[4]: 0 scan stops
  after 874 flops; 100 scan flops on no chain``).
- ``make scan-sim-1.2``: 1,038 shifts, 123,392 flop states checked, 8 chains
  of 960 to 974 flops. It fails with two neighbours of chain 4 swapped in the
  chain file (14 mismatches) and with one polarity flipped (16 mismatches).
- ``make capture-sim-1.2``: all 7,712 flops of the ECO netlist compared with
  their own next state at the capture edge and at ``scan_out``. The patched
  synthesis then takes the same register values and SRAM contents by deposit
  and captures once, and all 7,720 registers match. It fails with three
  expected values flipped, with a reference whose ``twr_count[3]`` data pin
  is tied, and with the release 1.1 synthesis as reference (25 registers
  without a partner).
- ``make reset-x-1.2``: no unknown output after each reset alone. It fails on
  a netlist copy with ``ring_out_valid`` fed from its own output.
- ``make views-1.2-check``: 16.8 ps at worst, within 20 ps. It fails on the
  release 1.1 test model (arcs on 142 excepted outputs) and on ``scan_out``
  arcs scaled by 1.2 (-103.9 ps).

The patched bench passed in sign-off, and each of its four new cases fails
on the release 1.1 RTL: ``crossing_wrap`` where 1.1 sends 3564 in place of 0,
``offset_edge``, ``offset_resets`` and ``offset_capture`` at their first
write to 0x09, which 1.1 refuses with status 3.

What failed or went unchecked
-----------------------------

- The first trial of the patch, with the increment of the count ahead of the
  modular add, read -314.8 ps at SS on estimated wires, and repair left
  -22.2 ps. The count register now holds the count of the next framed
  crossing, so that only the add lies between the registers and the number.
- Setup at SS fell from +86.1 to +44.0 ps on the new path.
- The gate enables lost about 25 ps through the load on the core reset's net.
- Two trial runs of the stage were started at the same time in the working
  build and one stopped with a bus error. The rerun and r11 gave the same
  files.
- A sign-off mutant draw with ``--seed 2`` (not part of ``make signoff``)
  passed the bars with seven survivors in release 1.0 logic. No better tests
  were written for them.
- The capture simulation ran one seed, with one regional gate closed at the
  pulse, and no delays. The reset bench does not read 0x09.
