====================
04: first placed top
====================

The top was synthesized with the slices as black boxes timed by the views of run 03, and placed in
both outlines with ideal clocks. At 53% the slice is 209.92 x 169.56 um, so two rows, the 40 um
spine and the margins need 896 x 389.12 um rather than the plan's 896 x 360 um, which assumed a
155 um slice. The reduced outline gives up 5% of that height (19.46 um) in a strip along the north
edge, and its spine narrows from 40 to 20.54 um.

==================  ============  ============
Figure              Full          Reduced
==================  ============  ============
outline (um)        896 x 389.12  896 x 369.66
cells of the top    13,319        13,319
setup WNS           -118 ps       -164 ps
setup TNS           -0.56 ns      -2.9 ns
hold WNS            +23 ps        +30 ps
scan chains         18            18
floorplan check     pass          pass
==================  ============  ============

The worst paths run from the fabric link's third stage to the north pins, across the north row of
slices. The placer's estimate takes these wires at the lower layers' resistance, while the plan
routes them on M7, and no repeater can stand over a slice. The pin comparison between the two
outlines passed: no west, south or east pin moved, and every north pin kept its x. Neither outline
has a clock tree or timing repair yet.
