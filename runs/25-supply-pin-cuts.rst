===========================================================================
25: the slice's supply pins cut at the top's M6 pitch, both tops signed off
===========================================================================

Releases 1.0 to 1.2 left both top outlines SIGNOFF OPEN on the hierarchical drop check alone
(``ofdm_cfr:ir:drop/*``, a 'tool:' row), at 7.63% (VDD) and 7.54% (VSS) in the full outline and
7.27% and 6.87% in the reduced one against 2.2%, while the flat layouts' drop was 1.83 to 1.91%
against the whole 3%. The hierarchical analysis takes a hardened block's current at the middle of
each of the block's supply pin shapes, and ``write_abstract_lef`` gives each of the slice's 39 M5
straps of a net as one shape from end to end, so each strap's whole current came from one point on
a line across the slice.

This run cuts each strap of the abstract into pieces one pitch of the top's M6 straps long, so that
each piece holds one crossing of a top M6 strap of its net, where the top's grid joins the slice
(``scripts/cut_supply_pins.py``, commit 6038317), and signs off both tops with it.

How the pieces were chosen
==========================

First, sign-off runs of the power and drop checks alone (``--only power,ir``) on run 24's full
outline, with the abstract's straps cut into equal pieces and the layout as it was:

=======================================  ==========  ==========
Pieces of each M5 strap                  VDD         VSS
=======================================  ==========  ==========
1 (the abstract as written, run 24)      7.63%       7.54%
8 equal pieces                           1.19%       1.13%
32 equal pieces                          0.76%       0.81%
one for each M6 crossing (this run)      0.75%       0.83%
=======================================  ==========  ==========

The figure falls as the current's entry points approach the places where the top's grid joins each
strap; one piece for each crossing puts one entry at each of them. The cuts must stay clear of the
top's M6 straps: with 32 equal pieces the grid generator built other via arrays where a cut fell
under a strap and removed others (``PDN-0195``), so the top's grid differed. In the slice's own
coordinates the top's M6 supply straps, 0.288 um wide and 5.4 um apart, cross the south row's slices
at 2.133 and 2.517 um, the full outline's north row at 3.963 and 4.347 um and the reduced outline's
north row at 1.263 and 1.647 um, modulo 5.4. Cuts at 0.105 um modulo 5.4 stand at least 1.014 um from
every one of them in both outlines, 30 cuts in each strap.

Identical layouts
=================

With the cut abstract, ``make gds-top`` rebuilt both outlines from their synthesis on a copy of run
24's build (the slice's routed layout, views and sign-off copied, its views then made again by the
new rule): the slice's Liberty views came out byte for byte as before, the top's synthesis netlist
likewise, and the DEF of every stage of both outlines, ``2_3_pdn``, ``3_place``, ``4_cts`` and
``6_final``, is the same as run 24's but for its header lines. The floorplan check of both routed tops
passes the new check of the pieces::

    PASS  supply pin pieces: 18720 cuts in the M5 supply pins of cfr_slice, 0 under a M6 strap of their net; nearest M6 strap edge 1.014 um

and fails on an abstract cut under the straps (``make check-pins-demo``, phase 2.133 um)::

    FAIL  supply pin pieces: 19344 cuts in the M5 supply pins of cfr_slice, 4836 under a M6 strap of their net, such as g_slice[0].u_slice VSS cut at 164.133 um under the M6 strap at 168.993 um

Hierarchical sign-off
=====================

``make signoff-top`` for each outline on that build, whole runs, one after the other (19:09 to 19:59
UTC), beside the flat constraint audits of run 26:

::

    SIGNOFF PASS ofdm_cfr-full: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS ofdm_cfr-reduced: 31 passed; not applicable: antenna, rebuilt, faults

    PASS  ir  drop/VDD: 0.75314 % (at most 2.2), 5.27 mV at g_slice[4].u_slice (114.432, 294.747)       (full)
              drop/VSS: 0.82514 % (at most 2.2), 5.78 mV at clkbuf_leaf_61_clock_tap_6_net (889.164, 225.72)
    PASS  ir  drop/VDD: 0.82257 % (at most 2.2), 5.76 mV at g_slice[4].u_slice (114.432, 275.847)       (reduced)
              drop/VSS: 0.78314 % (at most 2.2), 5.48 mV at clkbuf_leaf_49_clock_tap_6_net (888.732, 176.58)

Each run took 25 minutes (drc, the last check, 1,524 and 1,480 s). Every
other figure is run 24's, as the layouts are: setup +33.8 / +30.9 ps at SS, hold +14.0 / +11.6 ps at
FF, 915.3 / 914.8 mW, 690.3 / 580.0 mm of wire. The record check compared 17 figures with
``runs/signoff.csv`` and passed.

After the top's constraints gained the SRAM derate (commit d344b9b, run 26), both tops were rebuilt
on that build (synthesis, placement and routed DEF the same as before) and signed off again as whole
runs, side by side, from 22:28 and 22:39 to 23:03 and 23:13 UTC::

    SIGNOFF PASS ofdm_cfr-full: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS ofdm_cfr-reduced: 31 passed; not applicable: antenna, rebuilt, faults

with the same drop, slack and power as above.

The project's own grid analysis (``make ir-top``), which spreads each slice's current along its strap
pieces, reads 1.57% and 1.64% in the full outline and 1.73% and 1.18% in the reduced one (1.53, 1.64,
1.69 and 1.15% on the uncut abstract): each piece is now a wire of its own, joined at its ends.

=====================================  =========  =========  ============  ============  =====
Drop                                   VDD, full  VSS, full  VDD, reduced  VSS, reduced  Limit
=====================================  =========  =========  ============  ============  =====
hierarchical sign-off, top             0.75%      0.83%      0.82%         0.78%         2.2%
slice's own sign-off                   0.50%      0.49%      0.50%         0.49%         0.8%
sum of the two                         1.25%      1.32%      1.32%         1.27%         3%
flat power group (run 24)              1.83%      1.91%      1.84%         1.91%         3%
=====================================  =========  =========  ============  ============  =====

The two levels' sum lies 0.5 to 0.6 points under the flat reading: the hierarchical top takes each
piece's current at its crossing, and the slice's own sign-off holds its straps at the supply, so
neither counts the current that runs along a slice's M5 strap between two crossings, 5.4 um apart,
which the flat analysis does. The flat reading is the one that bounds the drop, and it lies within
3% in both outlines.

The 'tool:' row leaves ``signoff/pending``, which is now empty, and ``make ir-feed``, which traced the
old feed points through the analysis's currents, is removed; on this build it could no longer find
them.
