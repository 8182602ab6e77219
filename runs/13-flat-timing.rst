=====================
13: flat timing
=====================

The block was timed flat across the slice boundary, from the netlists and parasitics of the slice's
passing sign-off run and of the top's first whole run (full outline): the top's routed netlist linked
with the slice's, the top's SPEF, and the slice's SPEF read once for each of the eight instances. It
ran in one session for each mode and corner, setup at SS and hold at FF, in about 12 s each.

The first run found 367 hold violations at FF, every one of them at an output pin (fab_out_data,
worst -17.1 ps). The top's port budgets count from the mean clock arrival, and in the flat design
that mean takes in the slices' 50,000 registers, whose clock arrives about 87 ps later than the
top's own, so the outputs seemed to leave too early. The top's own sign-off run, which counts its
own registers alone, had passed those ports. The flat script now leaves the paths at the pins to
that run and times every path between registers, which are the paths that the levels' separate
runs cannot see.

=====================  ==================  ==================
Figure                 with port paths     registers only
=====================  ==================  ==================
func, SS, setup        +22.3 ps            +22.9 ps
func, FF, hold         -17.1 ps (367)      +10.4 ps
shift, SS, setup       +349.7 ps           +349.7 ps
shift, FF, hold        -17.1 ps (367)      +10.4 ps
=====================  ==================  ==================

The top's netlist came from a layout built on an earlier slice build than the one signed off, with
the same netlist and views, so the figures are those of a mixed pair and must be repeated on the
final layouts. The reduced outline was not timed flat.
