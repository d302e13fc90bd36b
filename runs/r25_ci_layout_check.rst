r25: layout check of the placed release 2.0 design in CI
========================================================

``bash .ci/run`` in a fresh clone of commit 711177f (``/var/cache/ci26``), with
an empty HOME and an empty build folder, passed every step in 5 min 18 s. Its
new step ``make layout-check-place-2.0`` ran ``scripts/check_layout.py`` on
``build/flow_2_0/spares/tpg_quadrant.def``, the placed design of the spares
stage that the same run built, with that stage's spare list, the release 2.0
floorplan (``floorplan/geometry.json``) and the release 2.0 settings
(``flow/2_0/settings.tcl``). Its log, every item:

.. code-block:: text

   PASS outline      die 251.424 x 127.440 um, core 247.104 x 123.120 um
   PASS aspect       core width over height 2.007, target 2.0
   PASS utilization  51.59 % of the core for synthesized cells and macros (target 52 %, north row binds)
   INFO utilization 55.27 % of the core now (cells, taps and macros)
   PASS settings     core_utilization is 52, target 52
   PASS settings     core_aspect is 2.0, target 2
   PASS settings     lane_channel is 14.0, target 14
   PASS settings     north_opening is 28.0, target 28
   PASS macros       12 LUT SRAMs by lane, 1 map SRAM
   PASS fixed        every SRAM is FIXED
   PASS orientation  LUT pairs back to back, R0 then MY, flush with their edge
   PASS channels     every pin edge faces a channel of 14 um or more
   PASS opening      north centre 111.7 to 139.7 um free of SRAMs
   PASS map          map SRAM at x 159.29 um, FN, flush south, pins east
   PASS overlap      0 SRAM overlaps
   PASS halo         0 cells inside a 1.08 um SRAM halo
   PASS blockages    22 partial blockages over the lane channels
   PASS pins placed  407 of 407 ports placed
   PASS pin sides    lane_* west in lane order, link_* east, the rest north in the opening
   PASS spare list   1224 spare cells, 72 flops, 0 cells used
   PASS spare places 1224 spare cells FIXED with their listed master, place and orientation
   PASS spare pins   1224 spare cells on their listed nets
   PASS tie fanout   150 ties: 144 spare ties with at most 18 loads (limit 18), 6 others with at most 18 (limit 32)
   PASS scan flops   7753 SDFH, 0 DFFHQN left, 72 spare SDFH left out
   PASS scan enable  0 SDFH with SE not driven from scan_en
   PASS chains       8 chains of 969 to 970 flops
   PASS route layers signals M2-M7, clocks M4-M7
   PASS signal wires no signal wire above M7
   PASS power layers VDD and VSS straps on M8/M9, M7 straps on VDD/VSS, above M9 none
   tpg_quadrant.def: 0 failed

The placed DEF of this run is byte for byte that of the working build
(sha256 ccb8f1c7...02702f6).

Bad inputs
----------

In the same clone, each bad input was given to the target alone, the DEF
through ``LAYOUT_CHECK_PLACE_2_0_DEF`` and the settings through
``LAYOUT_CHECK_2_0_FLAGS="--settings COPY --spares-unchanged --tie-fanout"``.
Each copy differs from the CI's DEF or from ``flow/2_0/settings.tcl`` in the
one line named. Each run exited with 2 from make, the step printed
``layout_check_place: FAILED`` and its log held exactly one failed item:

==========================  ==========================================  ============================================
target broken               one line changed                            failed item
==========================  ==========================================  ============================================
macro orientation           LUT of lane 0 ``FIXED ( 16200 2160 ) FN``   ``orientation  lane 0 is FN, not N``
                            instead of ``N``
pin sides                   pin ``scan_en`` at ``( 42 60000 ) E``,      ``pin sides    scan_en on the west side``
                            on the west edge
chains                      the net ``scan_in[3]`` without its first    ``chains       scan_in[3]: 0 scan stops after
                            flop's ``SI``                               0 flops; 969 scan flops on no chain``
keep-outs                   cell ``_43311_`` moved to                   ``halo         1 cells inside a 1.08 um SRAM
                            ``( 24000 44280 )``, above the LUT of       halo, first _43311_``
                            lane 0
routing layers (settings)   ``set signal_layers M2-M8``                 ``route layers signal_layers reaches M8;
                                                                        signals stop at M8, not M7``
utilization (settings)      ``set core_utilization 60``                 ``settings     core_utilization is 60, target
                                                                        52``
==========================  ==========================================  ============================================

A DEF path that does not exist failed before any step (``missing or empty``,
``FAILED before any step``). The target then passed again on the CI's DEF.

Not run here: no layout, sign-off or other check, since this changes CI
alone. The same check on the final DEF (``make layout-check-2.0``) stays in
``make signoff`` as before.
