=====================================
06: slice density at global route
=====================================

The slice at width 16 was placed, given its clock tree and globally routed with the flow of run 05
(extraction rules in the estimates, SS and FF libraries loaded). At the committed placement density
of 0.60 the global router ended its first route with 772 tracks of overflow, and 1,038 to 1,101
after the repair that follows it. The estimate then read -27 to -135 ps, because the repaired nets
that the router leads round the crowded gcells come out longer than the repair had assumed.

The logic band north of the macro row is only about a third full, so the placer's target density
decides how tightly the cells are packed, and with it the crowding. Four targets were compared on
the same netlist from the same grid, each through placement, tree and global route.

========  ===============  ===============  ============  ==============  ===========
Density   overflow, first  overflow, final  WNS at GRT    WNS after rep.  wire
========  ===============  ===============  ============  ==============  ===========
0.60      772 tracks       1,038            -162 ps       -135 ps         455 mm
0.45      GRT-0116         not reached      not reached   not reached     472 mm
0.38      0                0                -6 ps         -29 ps          455 mm
0.35      0                0                -98 ps        -56 ps          510 mm
0.32      0                0                -156 ps       +17 ps          516 mm
========  ===============  ===============  ============  ==============  ===========

Hold after repair was +10 to +11 ps in every row, with 4,800 to 5,300 hold buffers between the tree
and global route, most of them for the fast corner. At 0.45 two gcells beside the pins of the east
twiddle macro stayed over capacity and the router stopped.

The figures do not fall monotonically with density, so each row is one draw of a noisy process.
A density of 0.32 was taken because it was the only one that met timing on global routes with no
overflow, and it was routed in detail next (run 07). Several seeds at each density were not run.
