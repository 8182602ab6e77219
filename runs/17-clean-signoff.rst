=================================================
17: make signoff from a clean checkout, d655fc2
=================================================

``make signoff RECORD=--record`` ran on a fresh clone of commit d655fc2 with an empty build folder
and took 86 minutes. It rebuilt the slice and both outlines of the top to GDS and ran every step:
16 passed and 1 failed. The failed step asked for the routed top's netlist before any step had built
the top; the order and a rule for the netlist were mended in commit 073781b, and the step then passed
by hand on the same build (SLVT 1.6% of the routed top's 27,685 cells). ``runs/signoff.csv`` holds the
figures that this run recorded.

::

    SIGNOFF PASS cfr_slice: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN ofdm_cfr-full (not signed off): 27 passed; open: ir
    SIGNOFF OPEN ofdm_cfr-reduced (not signed off): 27 passed; open: ir
        fail drop/VDD: 7.7034 % (at most 2.2), 53.9 mV at g_slice[4].u_slice (114.36, 295.29)   (full)
        fail drop/VSS: 7.5561 % (at most 2.2), 52.9 mV at g_slice[4].u_slice (114.168, 295.284) (full)
    SCAN PASS: 4 chains of 1554 to 1555 flops shifted 1619 bits                      (routed slice)
    SCAN PASS: 18 chains of 80 to 5803 flops shifted 5867 bits                       (each outline)
    PASS  kept edges: 0 west, south or east pins differ from build/flow/ofdm_cfr-full/6_final.def
    ir_grid VDD: worst drop 9.73 mV (1.39% of 0.7 V) on M5 at (17.16, 6.07) um, limit 2.2%: PASS
    ir_grid VSS: worst drop 10.85 mV (1.55% of 0.7 V) on M5 at (855.52, 377.66) um, limit 2.2%: PASS

The lock check is not applicable in a clone outside the project's folder, which holds no copy of the
locked limits to compare with; the checkouts of CI and of the working folder compare it and pass.

The slice and the full outline came out identical to the working builds of runs 11 and 16, so the
flow repeats exactly from a clean checkout. The only open item of both outlines is the sign-off's IR
check, which feeds each slice's current into one node at its centre; the project's own grid analysis
stands in for it and passes in both outlines.

=================================  ======================  ======================  ====================
Figure                             full                    reduced                 slice
=================================  ======================  ======================  ====================
verdict                            OPEN (ir)               OPEN (ir)               PASS
setup WNS at SS, sign-off          +60.0 ps                +34.7 ps                +23.4 ps
hold WNS at FF, sign-off           +13.4 ps                +12.6 ps                +10.0 ps
flat setup at SS / hold at FF      +14.1 / +10.4 ps        +22.9 / +10.4 ps        n/a
flat setup in shift mode           +415.6 ps               +515.8 ps               n/a
power                              913 mW                  913 mW                  113 mW
IR, sign-off (VDD / VSS)           7.70% / 7.56%           7.32% / 6.95%           0.50%
IR, own analysis (VDD / VSS)       1.39% / 1.55%           1.54% / 1.05%           n/a
top registers against slices, SS   +16.9 ps                +8.7 ps                 n/a
top register skew, SS              63.0 ps                 64.8 ps                 47.3 ps
die area                           343,813 um2             326,619 um2             35,027 um2
placed cells of the level          27,685                  24,289                  39,049
wire length                        732 mm                  589 mm                  393 mm
router markers, DRC                0, pass                 0, pass                 0, pass
=================================  ======================  ======================  ====================

The full outline's worst flat path runs from a slice's output register into its spine register
(+14.1 ps), the reduced outline's lies inside a slice (+22.9 ps, as in the slice's own run). The
clock report's balance figure counts the slice's insertion as the slice's own run measures it, about
9 ps above the same slice under the top's tree, so read flat the top's registers stand about 9 ps
further after the slices' than the table gives. The tree stage balanced them to within 16 ps on
estimated wires; the routed trees drifted by up to another 10 ps.
