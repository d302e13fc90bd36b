Runs
====

One row for each run that decided something. Timing is at SS (0.63 V, 100 C)
with 5% derates and 27 ps setup uncertainty, in ps. Before the clock tree the
clocks are ideal with an estimated insertion latency of 300 ps, so hold is
only indicative. Area is cell area without macros, in um2.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - cells
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area
     - record
   * - r01
     - 4a99d55
     - synthesis
     - 39,053
     - (estimate) +1
     - n/a
     - n/a
     - n/a
     - n/a
     - 5,195
     - ``r01_first_synthesis.rst``
   * - r02
     - 25f8e97
     - synthesis
     - 38,175
     - (estimate) 0
     - n/a
     - n/a
     - n/a
     - n/a
     - 5,709
     - ``r02_gated_share.rst``
   * - r03
     - c540cc9
     - placement
     - 42,075 (+4,206 taps)
     - +55.9
     - 0
     - +18.2
     - 0.099 (placer)
     - not run
     - 6,509
     - ``r03_placement.rst``
   * - r04
     - 00b1e21
     - checks
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r04_checks_seen_failing.rst``
   * - r05
     - 942e012
     - GDS, sign-off
     - 46,908
     - +86.1
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 6,964
     - ``r05_full_flow.rst``
   * - r06
     - 34f6292
     - GDS, sign-off
     - 46,597
     - +86.1
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 6,941
     - ``r06_hold_correlation.rst``
   * - r07
     - 8945483
     - ``make signoff``, fresh clone
     - 46,597
     - +86.1
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 6,941
     - ``r07_make_signoff.rst``
   * - r08
     - a2c95b6
     - release 1.0, ``make signoff`` with the release bars, fresh clone
     - 46,597
     - +86.1
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 6,941
     - ``r08_release.rst``
   * - r09
     - 3231a26
     - release 1.0 and the capture ECO, ``make signoff``, fresh clone
     - 46,660
     - +86.1
     - 0
     - +3.0 (FF, capture)
     - 0
     - 0
     - 6,945
     - ``r09_capture_eco.rst``
   * - r10
     - 013a737
     - release 1.1, ``make signoff`` with the release bars, fresh clone
     - 46,660
     - +86.1
     - 0
     - +3.0 (FF, capture)
     - 0
     - 0
     - 6,945
     - ``r10_release.rst``
   * - r11
     - a646713
     - releases 1.0, 1.1 and the functional ECO of release 1.2, ``make signoff``, fresh clone
     - 46,930
     - +44.0
     - 0
     - +3.2 (FF, capture)
     - 0
     - 0
     - 6,975
     - ``r11_function_eco.rst``
   * - r12
     - 839b281
     - release 1.2, ``make signoff`` with the release bars for releases 1.0, 1.1 and 1.2, fresh clone
     - 46,930
     - +44.0
     - 0
     - +3.2 (FF, capture)
     - 0
     - 0
     - 6,975
     - ``r12_release.rst``
   * - r13
     - f7d16a4
     - release 1.3, ``make signoff`` with the record written for releases 1.0 to 1.3, fresh clone
     - 48,082
     - +44.1
     - 0
     - +3.1 (FF, capture)
     - 0
     - 0
     - 7,119
     - ``r13_spare_eco.rst``
   * - r14
     - 6c0c3e8
     - release 1.3, ``make signoff`` with the release bars for releases 1.0 to 1.3, fresh clone
     - 48,082
     - +44.1
     - 0
     - +3.1 (FF, capture)
     - 0
     - 0
     - 7,119
     - ``r14_release.rst``
   * - r15
     - a20fba5
     - release 1.4, metal-only change on release 1.3, ``make signoff --record`` for releases 1.0 to 1.4, fresh clone
     - 48,082
     - +43.1
     - 0
     - +3.1 (FF, capture)
     - 0
     - 0
     - 7,119
     - ``r15_metal_eco.rst``
   * - r16
     - 8468a3f
     - release 1.4, ``make signoff`` with the release bars for releases 1.0 to 1.4, fresh clone
     - 48,082
     - +43.1
     - 0
     - +3.1 (FF, capture)
     - 0
     - 0
     - 7,119
     - ``r16_release.rst``
   * - r17
     - fb53520
     - release 2.0, sources folded into the tree, V1 change, own flow with capture in every stage and spares before the tree, 1.x chain compared with r16, working build
     - 55,231
     - +105.0
     - 0
     - +9.3 (FF)
     - 0
     - 0
     - 7,709
     - ``r17_release_2_0.rst``
   * - r18
     - fb53520
     - releases 1.0 to 1.4 and 2.0, ``make signoff --record``, fresh clone; six SIGNOFF PASS, views check of release 2.0 failed
     - 55,231
     - +105.0
     - 0
     - +9.3 (FF)
     - 0
     - 0
     - 7,709
     - ``r18_make_signoff.rst``
   * - r19
     - e48194a
     - release 2.0 with the branch trim of the tree, working build; every own check passed (views check 12.5 ps at worst), sign-off of release 2.0 SIGNOFF PASS with ``--record``
     - 54,805
     - +112.7
     - 0
     - +8.4 (FF)
     - 0
     - 0
     - 7,676
     - ``r19_tree_trim.rst``
   * - r20
     - 726eac3
     - release run of release 2.0: ``make signoff --release`` from a fresh clone, six SIGNOFF PASS with nothing open, every own check passed, 1.x files equal to r16, release 2.0 files equal to r19
     - 54,805
     - +112.7
     - 0
     - +8.4 (FF)
     - 0
     - 0
     - 7,676
     - ``r20_release.rst``
   * - r22
     - b606f92
     - ``make signoff --release`` from a fresh clone on a replaced machine with sign-off 1.6d: six SIGNOFF PASS with nothing open, every own check passed, CI passed, release 2.0 figures those of r20
     - 54,805
     - +112.7
     - 0
     - +8.4 (FF)
     - 0
     - 0
     - 7,676
     - ``r22_release_check.rst``
   * - r23
     - 3e44fd2
     - release 2.0 laid out again after the mends of the ring handshake across a core reset and of the framer's end of frame: three new cases fail on the earlier RTL and pass, CI proves the placed netlist equal to the RTL, every own check passed, SIGNOFF PASS with the record written
     - 54,388
     - +108.9
     - 0
     - +11.4 (FF)
     - 0
     - 0
     - 7,624
     - ``r23_handshake_relayout.rst``
   * - r24
     - 0dcc6cd
     - release run of the new layout of release 2.0: ``make signoff --release`` from a fresh clone, SIGNOFF PASS with nothing open, every own check passed, files equal to r23, CI passed
     - 54,388
     - +108.9
     - 0
     - +11.4 (FF)
     - 0
     - 0
     - 7,624
     - ``r24_release.rst``
   * - r25
     - 711177f
     - CI in a fresh clone with the layout check of the placed release 2.0 design: passed; the check failed on six copies with one floorplan or scan target broken
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r25_ci_layout_check.rst``
