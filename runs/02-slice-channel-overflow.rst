==========================================
02: slice channel overflow at global route
==========================================

The first global route of the real slice (width 18) stopped with GRT-0116. About 1,010 nets had to
leave channel A, the 16 um channel between the two macros of buffer A, to the north, where the
router counted 850 vertical tracks on M3 and M5 (M4 runs horizontally, and the slice may not use
M6). Global placement had filled the four buffer channels with the write multiplexers that feed
the macros, so their inputs crossed the channel mouth as well as the 128 data and address pins of
each macro.

The floorplan now places soft placement blockages over the four buffer channels, so the
multiplexers sit north of the macros and only the macro pins' own wires use the channel mouth.
Timing at placement lost 22 ps, but the route completed.

=======================  ================  =================
Figure                   Before            After
=======================  ================  =================
global route             GRT-0116, stops   2 tracks of overflow after repair
placement WNS            -237 ps           -259 ps
WNS after tree, repair   not reached       +22 ps (estimate)
hold after repair        not reached       +10 ps
hold buffers             not reached       1,890
utilization              51.3%             52.1%
=======================  ================  =================

The requirements name the 128-bit macro buses crowding five layers as a known risk. Wider
channels, or write multiplexers split between both sides of each pair, remain the firmer fixes and
were not tried.
