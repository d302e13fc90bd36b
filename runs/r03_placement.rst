r03: placement at full size
===========================

The flow ran synthesis, scan flop swap, floorplan, power grid and placement
at commit c540cc9 (``make place ir equiv layout-check early``, four threads).

==================================  ==================================
figure                              value
==================================  ==================================
synthesized cells                   38,309 (7,695 flops, 13 macros)
SLVT share at synthesis             1.8%
die                                 251.424 x 127.440 um
core                                247.104 x 123.120 um
utilization at sizing               51.6% (cells and macros)
utilization after placement         54.8%
placed cells                        42,075 and 4,206 taps
scan flops                          7,687 SDFH, chains not stitched
setup WNS / TNS at SS               +55.9 ps / 0
hold WNS at SS (ideal clocks)       +18.2 ps
placer overflow                     0.099
static drop VDD / VSS               0.82% / 0.52% (limit 3%)
equivalence with the RTL            equivalent, 13 SRAMs at their pins
early sign-off                      PARTIAL, lock, placement, sdc,
                                    constrained and exceptions pass
layout check                        0 failed
==================================  ==================================

The worst setup path runs from the crossing flag at TWR through the
sorter's insert into ``u_sorter.list``. It arrives at 1,084 ps against 1,140
ps required, with the ideal 300 ps latency on both ends::

    u_slot_control.busy[9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)   300.0
    _58169_/Y (OA222x2_ASAP7_75t_SL)                         823.8
    u_sorter.list[430]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)       1083.8
                                                   slack      55.9

The clocks are ideal, so this figure holds no skew or real insertion, and
hold is indicative only. The drop was run at TT with every net at 0.2
transitions per core period and the SRAMs at 2.5 and 4 mW; the bench's
activity was not used. Routing, the clock tree and the chains are not built
yet. The placement leaves the east part of the core sparse, since the framer
and sorter need less area than the floorplan's aspect ratio gives them.
