======================
03: first routed slice
======================

The slice at width 18 was routed after run 02 on 8 threads in about 21 minutes. The detailed router
ended with no violations in its last iteration (an earlier route of the same netlist had left 3
same-net spacing violations at the mouth of channel B). The flow's own timing report at the end of
routing gave a worst setup slack of -117 ps (TNS -4.14 ns) and a worst hold slack of +14 ps. With
parasitics extracted from the routed database the worst setup slack was -196 ps (TNS -12.7 ns) and
hold +23 ps, so the placement and tree stages' wire estimate was optimistic by about 200 ps.

=================  ==============  ==============
Figure             Tree estimate   Routed
=================  ==============  ==============
setup WNS          +22 ps          -196 ps (extracted)
hold WNS           +10 ps          +23 ps
router violations  n/a             0
utilization        52.1%           52%
wire length        n/a             400 mm
=================  ==============  ==============

The GDS was streamed with the SRAMs as black boxes, and the slice's LEF and Liberty views (SS, TT,
FF, one session a corner) were written from this database for the top. The cause of the 200 ps
between estimate and extraction was not yet found. This slice is superseded by the width-16 RTL.
