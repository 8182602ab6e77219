==============================================================
21: reduced outline, replayed chains stitched before placement
==============================================================

In run 20 the reduced outline routed 805 mm of wire and 349,000 vias against the full outline's
670 mm and 224,000, with M6 at 214 mm against 112 mm and M4 at 194 mm against 145 mm. Its own cells
are no more spread out than the full outline's: global placement ended at 551 mm of half-perimeter
wire against 558 mm. The difference came after it, when the full outline's scan order was stitched
onto a placement that had not seen it::

    full     original HPWL  627721.0 u   (after the chains and the scan enable tree)
    reduced  original HPWL  746394.1 u
    reduced  Inserted 1826 buffers in 1302 nets.   (full: 741 in 572)

Cause
=====

The nets of the routed layouts were grouped by their endpoints, with the flow's own buffers taken
out. Nets that feed an SI pin grew by 121 mm (137.6 to 258.6 mm), and their vias doubled (67,900 to
137,400). The fabric nets stayed at 207 to 210 mm, although none of the 439 fabric flip-flops that
the full outline keeps in its north margin is left there. The Manhattan length of the 5,802 links of
chain 16 rose from 72.1 mm to 202.4 mm, at a mean of 34.9 um against 12.4 um. The order was walked
over the full outline's placement, so in the new one consecutive flops lie far apart along the
spine, and most links became long horizontal wires in a spine half as tall as before. All 1,421
gcells in the global router's congestion report lay in the spine and were horizontal, and nearly
half of the nets through them (46%) were scan links. The router took the links onto M4 and M6, and
other nets detoured around them: the layout's nets routed 4% over their half-perimeter, against 1%
in the full outline.

Fix
===

``flow/ofdm_cfr/4_place.tcl`` stitches replayed chains before global placement, so the placer sees
each link as a net. New chains, as in the full outline, are still stitched after it from the
placement. The scan order and the netlist's logic stay as they were, so the frozen table needs no
change. Chain 16 now takes 19.0 mm, close to the 17.7 mm that stitching anew from the same placement
would give, so a new scan order would buy little. The full outline's placement, rebuilt with the
changed script, is identical to run 20's.

Results
=======

Figures are from the route stage's log and from the routed DEF. Power is the top's own cells at SS
with the timer's default activity, read from each routed DEF in a session of its own, and is an
estimate.

========================  ============  ===============  =============
Figure                    Full, run 20  Reduced, run 20  Reduced, now
========================  ============  ===============  =============
wire, M2                  93.5 mm       118.8 mm         80.9 mm
wire, M3                  55.3 mm       54.9 mm          39.6 mm
wire, M4                  145.5 mm      193.7 mm         148.9 mm
wire, M5                  41.5 mm       30.8 mm          18.8 mm
wire, M6                  112.3 mm      214.1 mm         118.8 mm
wire, M7                  221.7 mm      192.8 mm         179.7 mm
wire, total               669.8 mm      805.1 mm         586.6 mm
vias                      223,789       348,970          235,418
global route wire         710.3 mm      873.7 mm         629.6 mm
first routes' overflow    7,119 tracks  74,991 tracks    43,367 tracks
scan links, chain 16      72.1 mm       202.4 mm         19.0 mm
setup, route stage        +47.3 ps      +24.7 ps         +21.9 ps
hold, route stage         +16.4 ps      +16.2 ps         +15.5 ps
placed cells              26,921        27,718           26,748
hold buffers              6,796         7,097            7,745
power of the top's cells  21.9 mW       26.4 mW          21.4 mW
========================  ============  ===============  =============

In a timing session on the routed database the worst setup path is a fabric input (``fab_in_data``
to ``u_fabric_stage_1``). The layout holds 949 more hold buffers than the full outline, 709 more of
them on fabric nets, whose flops now all stand in the spine, and 463 more on scan links, so its vias
exceed the full outline's by 5% while its wire is 12% below it. The floorplan and scan checks of the
routed layout pass, and the driver of every SI pin and ``scan_out`` port, through the flow's
buffers, is the same as in the full outline.

Not checked
===========

Sign-off was not run on this layout, so its frozen, timing, IR and DRC figures are open. Because the
wire length changes by more than 2%, the next sign-off run has to renew ``runs/signoff.csv`` with
``--record``. The GDS, flat timing, equivalence and the scan shift simulation were not rerun.
