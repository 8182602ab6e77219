=====================================
05: estimate against extraction
=====================================

The routed slice of run 03 (width 18) was timed again on its own database, once on the placement
estimate and once on the extracted wires, and then by sign-off's slack check alone. The estimate
read a worst setup slack of -5 ps, the flow's extraction -117 ps and sign-off -107 ps. Sign-off also
found hold misses at the fast corner (-29.5 ps on 205 endpoints) and at the typical corner (-14 ps),
which the flow never saw, because every layout stage loaded the slow libraries alone.

Every failing setup path starts at the read registers of buffer C or D, which sit in the channels
at the two ends of the macro row, and ends in the engine or the output stage 170 to 265 um away.
Their wires cost 200 to 290 ps a path, at 1,200 to 2,000 ps/mm against about 445 ps/mm for the best
wire of that length. The worst single stage is an INVx5 whose net was estimated as a 134 um Steiner
tree and was routed as 315 um (184 um on M5, 97 um on M4 and 34 um on M2 and M3) round the macro row.
Its extracted load is 53 fF against 24 fF estimated, and the INVx2 behind it sees a 441 ps input
slew, which alone adds 160 ps.

::

    u_engine.updated_re[0][1]$_DFF_P_/D  estimate  1241 ps arrival  slack  +37.0
    u_engine.updated_re[0][1]$_DFF_P_/D  extracted 1389 ps arrival  slack -117.2
    rebuffer3670/Y (INVx5)  53.0 fF  26 ps    rebuffer3671/Y (INVx2)  14.2 fF  254 ps

Over the whole design the extracted capacitance is 1.22 times the estimate of the platform's single
wire value (1.18 with the extraction rules), and resistance 1.15 times (1.08). For the 2,297 nets
over 10 fF the capacitance ratio has a median of 1.32 and a 90th percentile of 2.32, which is the
detour round the macros rather than the layer values.

The flow now prices every estimate with the extraction rules (a procedure of the tools folder,
after the platform's wire values), loads the SS and FF libraries in every layout stage so that hold
is repaired at the fast corner, repairs setup and hold again on the extracted wires after detailed
routing, and writes the database before the closing extraction, which drops the router's patches.

=========================  ===============  ================  ================
Figure                     placement est.   flow extraction   sign-off
=========================  ===============  ================  ================
setup WNS (SS)             -5 ps            -117 ps           -107 ps
setup TNS (SS)             -0.02 ns         -4.14 ns          -2.90 ns
hold WNS (FF)              not timed        not timed         -29.5 ps
hold WNS (TT)              not timed        not timed         -14.2 ps
=========================  ===============  ================  ================

The -196 ps of run 03 could not be reproduced on this database. Only the slack group of sign-off was
run (build/flow2/so-old-slack), so nothing else was judged here.
