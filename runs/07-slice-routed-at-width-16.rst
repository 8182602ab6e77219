==================================
07: slice routed at width 16
==================================

The first detailed route at density 0.32 (run 06) did not converge. After 100 iterations and
several restarts the router still held 21 to 117 markers, all in two places: the west side of
channel B's mouth under the east twiddle macro (x 114 to 120 um, y 87 to 102 um, shorts and
end-of-line spacing on M2 and M4), and the corner of pair D at the east margin (x 203.5 to 203.9 um,
y 0.5 to 1.0 um). It was stopped after 21 minutes.

::

    Short          M4 120.2290 98.6400 net:_09544_ net:net4358
    Lef58EolKeepOut M2 120.4070 94.4100 net:net5130 inst:g_buffer\[1\].u_buffer.read_data\[27\]$_DFF_P_
    Short          M2 203.8270 0.9180 net:_06395_ net:net9424

The placement showed why. The 5 um margins west and east of the macro row held 465 and 344 cells,
which can reach the logic band only northwards on M3 and M5, and the 19 um strip between the macro
row and the twiddle pair held 721 cells, exactly where the wires of both macro groups meet those
that leave channels A and B westwards. check_routability foretold 2,605 markers and 1,620 tracks
over 115% of capacity.

The floorplan now removes the taps from the two margins and covers them with hard placement
blockages, and puts a soft blockage over the strip under the twiddle pair. A partial blockage
there was tried first, and check_placement refused the taps under it. The route stage also gained
a repair on the extracted wires after detailed routing, and the ECO stage that follows it keeps
10 ps of setup and hold in hand.

====================  ==============================  ==============================
Figure                density 0.32, no blockages      with the blockages
====================  ==============================  ==============================
foretold markers      2,605 (tightest 136%)           tightest 117%, 37 tracks over
global route          0 overflow, WNS +17 ps          0 overflow, WNS +8 ps
detailed route        21 to 117 markers, stopped      0 markers in 27 s
WNS, extracted        not reached                     +12.1 ps (SS)
hold, extracted       not reached                     +10.2 ps (SS and FF)
utilization           52%                             52%
wire                  not reached                     389 mm
====================  ==============================  ==============================

Sign-off of this database (run 08) found two faults of the flow, so the slice was built again from
placement as run 09. Its figures here come from the flow's own extraction.
