r04: the flow's own checks, each seen failing once
===================================================

Each check that the flow adds was run once on a deliberately broken copy of
the project or of a stage's database, in a build folder of its own, against
the state of commit 00b1e21. Nothing of these copies is in the repository.

==========================  ======================================  ==============================================
check                       broken input                            what failed
==========================  ======================================  ==============================================
unconstrained endpoint      link output delays removed              placement check: 142 outputs without an output
                                                                    delay; synthesis also stops
constraint matching         reset port name misspelt                placement stops on the pattern that matches
nothing                                                             nothing; synthesis stops too
illegal macro, off grid     map SRAM moved by 24 nm                 floorplan check: 520 pins off their tracks
illegal macro, overlap      one LUT SRAM moved onto another         floorplan check: overlap
illegal macro, outside      map SRAM moved below the core           floorplan check: outside the core
unconnected supply          one cell's VDD pin disconnected         grid check: pin on no net
broken grid                 VDD straps on M5 and M6 removed         grid check fails in the power grid analysis
layout check                LUT 3 turned to R0, scan_en pin moved   exactly those three items failed, exit 1
                            south, signal layers raised to M8
==========================  ======================================  ==============================================

The misspelt port first showed that a list of patterns with one bad name
passed when the others matched. Every pattern is now checked on its own.

The bench's own checks were seen failing on RTL copies with a wrong CRC start
value, a corrupted forwarded byte and no hop-count decrement. The mutants
that survived the first draw (a clock mux input in scan mode, one lane's
term of the alignment vote, the ring node's view of the core reset) are
caught since commit 0e1dd63, so the mutant check catches 27 of 30 and 19 of
20 in control logic. Mutant 4 (a reset value of 0 forced to 0) is equivalent
but was not proved within the tool's depth, and 11 (the crossbar gate held
open), 26 (the slot count at TWR wrapping one slot early after a realign)
and 108 (a settle bit of the ring handshake) still survive.

The project's own scripts of the full pass were seen failing the same way,
each on a broken copy in a build folder of its own:

==========================  ======================================  ==============================================
script                      broken input                            what failed
==========================  ======================================  ==============================================
scan shift simulation       two entries of chain 3 swapped in the   14 and 16 mismatches, exit 2
                            chain file (twice), one scan input
                            left open in the netlist                scan_out[3] unknown, 9,041 mismatches
four-state reset            link output register without reset      RTL and netlist runs fail, 142 unknown bits
                            ring_out_valid left out of its reset    the netlist run fails (the RTL run passes,
                                                                    since an unknown reset takes the else arm)
clock report                placed database, no tree                fails: tree not built
                            crossbar gate bypassed, tower gate      region skew 91.3 ps, crossing skew 107.0 ps
                            clock moved to the root
gating report               the same database                       gated share 51.3%, enable slack -12.2 ps
cell report                 five cell types switched to SLVT        SLVT share 50.3%
                            DEF cut short                           no COMPONENTS section
layout check                one M7 strap widened to 160 nm          power layers item fails
==========================  ======================================  ==============================================
