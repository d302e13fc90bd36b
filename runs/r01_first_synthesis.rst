r01: first synthesis and the size parameter
===========================================

The whole RTL at ``TOWERS_PER_CYCLE`` = 3 was synthesized at SS with LVT
cells first and a 891 ps clock, at commit 4a99d55.

=====================  ==========================
figure                 value
=====================  ==========================
cells                  39,053
registers              8,049
standard cell area     about 5,195 um2
macro area             9,773 um2
worst slack            +1 ps (synthesis estimate)
=====================  ==========================

The size parameter is set to come nearest 50,000 placed cells. At T = 3 the
netlist has 39,053 cells before scan, taps, clock tree and repair, which add
about 10 to 25% on this kit. At T = 2 the crossbar, the tower builder and the
sorter's insert each shrink to about two thirds, which takes roughly 9,000
cells off and leaves about 30,000. T = 3 is therefore the nearer, and it is
also the only value that gives 84 towers per crossing and the 1,960-bit
frame. T = 2 was not synthesized; its figure is an estimate from the unit
counts of r01 (crossbar 11,268 with the map macro, tower builder 9,884,
sorter 6,478).

The first version of the framer's CRC was a bit-serial loop, which synthesis
built as a 45-level XOR chain that missed the clock by 943 ps. It was
replaced by a matrix computed at elaboration, one balanced XOR tree per CRC
bit, before this run.
