r06: hold at FF, flow against sign-off
=======================================

On run r05 the flow's own timing read the worst hold at FF as +15.1 ps and
sign-off read +6.0 ps on the same routed database. The route stage covered
the gap with a 15 ps margin. We traced it to the parasitics and moved the
flow's routed timing onto the extraction that sign-off uses.

Cause
-----

We timed the r05 database (rebuilt unchanged at commit 58db939) in one
session with FF alone, mode func, once with the router's SPEF and once with
sign-off's FF SPEF. Everything else was the same: netlist, libraries,
constraints and propagated clocks. The ten worst hold endpoints at sign-off,
in ps:

=============================================  ========  ======  ======  ======  ======  =======
endpoint (all clk_core)                        sign-off  flow    offset  launch  data    capture
                                                                         clock           clock
=============================================  ========  ======  ======  ======  ======  =======
``g_lane[0].u_lane.window[14]/SI``             6.06      15.58   9.52    +3.24   +1.37   -4.75
``g_lane[6].u_lane.in_word[1]/D``              6.19      13.44   7.25    +1.40   +0.14   -5.77
``g_lane[6].u_lane.window_active[13]/SI``      6.54      15.89   9.35    +3.01   +0.42   -5.75
``g_lane[6].u_lane.window_active[14]/SI``      6.69      16.27   9.58    +3.01   +0.66   -5.74
``g_lane[0].u_lane.window[7]/SI``              6.75      15.79   9.04    +3.22   +0.95   -4.71
``g_lane[6].u_lane.lin_word[17]/SI``           7.27      17.12   9.85    +3.37   +0.58   -5.73
``g_lane[0].u_lane.lin_word[0]/SI``            7.83      15.60   7.77    +1.72   +0.66   -5.22
``g_lane[6].u_lane.lin_word[10]/SI``           7.95      15.89   7.94    +1.51   +0.22   -5.97
``g_lane[6].u_lane.window[19]/SI``             8.03      17.61   9.58    +3.00   +0.66   -5.74
``g_lane[6].u_lane.window[13]/SI``             8.06      17.75   9.69    +2.98   +0.79   -5.73
=============================================  ========  ======  ======  ======  ======  =======

The last three columns are the flow's arrival minus sign-off's: the launch
clock at the register's clock pin, the data path from there, and the
capture clock. The capture clock of the west lanes arrives about 5 ps earlier
in the flow's reading, and the launch clock of the east lanes about 3 ps
later. The difference lies in the clock trunk. On the path to
``g_lane[0].u_lane.window[14]``, the stage from the west trunk buffer to
the first pad buffer of lane 0 takes 22.0 ps in the flow and 26.7 ps at
sign-off.

The two SPEF files come from different extractors with the same rules file
(``rcx_patterns.rules``). Sign-off extracts with OpenROAD from the final DEF,
after it sets the kit's cut resistances on V1 to V9, which the technology LEF
lacks. The flow used the router's own extraction. Over all 50,545 nets the
router's file holds 9% more capacitance and 2% less resistance. On the trunk
nets, with their 0.16 um wires on M6 and M7, it holds about 1.7 times the
capacitance and half the resistance:

=========================  ===================  ===================
net                        router's file        sign-off
=========================  ===================  ===================
``clk_core_trunk_east``    33.8 fF, 1,501 ohm   19.8 fF, 2,834 ohm
``clk_core_trunk_west``    21.9 fF, 1,303 ohm   13.9 fF, 2,084 ohm
``clk_core_trunk_root``    15.8 fF, 480 ohm     8.5 fF, 1,142 ohm
``clk_link_trunk_east``    29.8 fF, 810 ohm     17.7 fF, 1,932 ohm
=========================  ===================  ===================

The cut resistances play a small part. OpenROAD's extraction without them
read +6.21 ps, and with them +6.06 ps, as at sign-off. The router's
extraction does not change with cut resistances or with the choice of the
rules' process corner. Loading both corners or FF alone made no difference
with sign-off's file (+6.06 ps both). With the router's file, the two-corner
session that the flow runs read +15.1 ps where FF alone read +13.4 ps. The
flow no longer reads that file for timing, so we did not pursue it.

Fix
---

- ``flow/extract.tcl`` extracts a stage's DEF in OpenROAD exactly as
  sign-off does. It reads the cut resistances from the kit's ``setRC.tcl``
  (17.2 ohm for V1 to V3, 11.8 ohm for V4 and V5, 8.2 ohm for V6 and V7,
  6.3 ohm for V8), selects the rules' first corner and writes the SPEF.
- A new stage, ``eco``, follows routing. It times the routed database on
  that extraction and repairs hold at FF to a 5 ps margin. It pads only the
  ends under the margin, places the new buffers with the fill taken out,
  fills again and routes the changes. Without ``-hold_missed_only`` the
  repair had also padded ends that meet the margin narrowly, which took
  1,374 buffers for 8 ends.
- The final stage times the filled database on OpenROAD's extraction of
  the final DEF. Its SPEF is the one that the views and the layout reports
  read.
- The route stage's repair on the router's extraction now uses the same
  10 ps hold margin as the repair on global routes. The 15 ps margin is gone.

The 5 ps that is left is no offset. It covers the hold that a block loses
when a top times it flat with its neighbours.

Result
------

=====================================  ==================  ==================
figure                                 before (r05)        after (r06)
=====================================  ==================  ==================
flow's worst hold at FF, func          +15.1 ps            +5.1 ps
sign-off's worst hold at FF            +6.0 ps             +5.1 ps
offset on the ten worst endpoints      7.3 to 9.9 ps       0.00 ps
hold buffers, routed repair (router)   28 (15 ps margin)   2 (10 ps margin)
hold buffers, ECO on sign-off RC       none                6, and 2 resized
flow's worst setup at SS               +72.3 ps            +76.2 ps
=====================================  ==================  ==================

The final SPEF of the flow and sign-off's FF SPEF of run r06 are the same
file apart from the date in the header. Timed in the same session, every one
of the ten worst endpoints reads the same slack to 0.01 ps.

Sign-off
--------

The whole sign-off ran on the rebuilt database with ``--record`` and wrote
the new figures to ``runs/signoff.csv``::

    SIGNOFF PASS tpg_quadrant: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path at SS runs from ``u_slot_control.busy[9]`` to
``u_sorter.list[384]`` (+86.1 ps, as on r05). The worst hold path at FF is
now the scan connection from ``u_tower.total_ts3[21]`` to
``u_sorter.done_list[150]`` (+5.1 ps), whose capture clock passes the sorter
gate after the launch passes the tower gate. Runs r07 and r08 quote both
paths. The rebuilt check had no view listed yet, and record does not compare
in a run that writes the file. The other checks that did not apply are
explained in the README.
