================================================
20: release 1.0, make signoff from a clean clone
================================================

``make signoff RECORD=--record`` ran on a fresh clone of commit 46dbc69 beside the project, so that
the sign-off's lock check compared the clone's limits with the locked ones. It built every level
from the RTL to GDS, ran every step including ``make handoff``, and renewed ``runs/signoff.csv``.
It took 86 minutes, and all 24 steps passed::

    SIGNOFF PASS cfr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN ofdm_cfr-full (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN ofdm_cfr-reduced (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record
    flat func SS setup: worst slack 20.7 ps, 0 violating endpoints        (full)
    flat func FF hold: worst slack 12.1 ps, 0 violating endpoints         (full)
    flat func SS setup: worst slack 34.8 ps, 0 violating endpoints        (reduced)
    flat func FF hold: worst slack 12.1 ps, 0 violating endpoints         (reduced)
    ir_grid VDD: worst drop 10.65 mV (1.52% of 0.7 V) on M5 at (17.16, 6.07) um, limit 2.2%: PASS
    ir_grid VSS: worst drop 11.73 mV (1.68% of 0.7 V) on M5 at (855.52, 377.66) um, limit 2.2%: PASS
    ir_grid VDD: worst drop 11.82 mV (1.69% of 0.7 V) on M5 at (17.16, 347.58) um, limit 2.2%: PASS
    ir_grid VSS: worst drop 7.90 mV (1.13% of 0.7 V) on M5 at (877.12, 244.59) um, limit 2.2%: PASS
    SCAN PASS: 18 chains of 80 to 5803 flops shifted 5867 bits                  (each outline)
    PASS: 0 of the hand-off checks of build/flow/handoff/ofdm_cfr-reduced failed (and the others)
    PASS: 0 of the pin comparisons failed
    24 passed, 0 failed

The reduced outline's frozen check held it to the full outline's routed layout (ports, pins with the
north pins excepted, logic) and counted 5,482 cells added, 4,685 removed, 5,440 resized and 22,223
moved. The lock check and both outlines' area goals passed. Both tops stay open on the sign-off's IR
check alone. Its trace (``make ir-feed``) closes within 0.5% of the reported figure on every net of
both outlines:

=====================  =========  =========  ===========  ===========
Drop, mV               VDD full   VSS full   VDD reduced  VSS reduced
=====================  =========  =========  ===========  ===========
M5 next to the feed    13.28      14.61      17.86        6.90
V5 next to the feed    0.74       0.65       1.96         0.75
M6                     18.88      14.43      14.09        19.95
V6                     8.65       6.72       5.44         10.15
M7 to the bump         12.75      16.76      11.97        11.03
sum                    54.30      53.17      51.32        48.78
sign-off               54.05      53.02      51.33        48.78
=====================  =========  =========  ===========  ===========

Before and after
================

Run 18 is the last run before the closure changes of run 19. Slack is the sign-off's, at SS for
setup and FF for hold.

=================================  ========================  ========================
Figure                             Run 18 (d523191)          Run 20 (46dbc69)
=================================  ========================  ========================
slice setup / hold                 +23.4 / +10.0 ps          +34.9 / +12.1 ps
slice placed cells, utilization    39,049, 52.3%             39,998, 52.7%
slice power, IR drop               113.0 mW, 0.50%           113.2 mW, 0.50%
full setup / hold                  +60.0 / +13.4 ps          +14.9 / +15.5 ps
reduced setup / hold               +34.7 / +12.6 ps          +14.4 / +15.0 ps
flat setup full / reduced          +14.1 / +22.9 ps          +20.7 / +34.8 ps
flat hold                          +10.4 ps                  +12.1 ps
full placed cells, power           27,685, 913 mW            26,921, 915 mW
reduced placed cells               24,289                    27,718
top synthesis cells                13,353                    13,346
IR sign-off, full VDD / VSS        7.70 / 7.56%              7.72 / 7.57%
IR sign-off, reduced VDD / VSS     7.32 / 6.95%              7.33 / 6.97%
IR own, full VDD / VSS             1.39 / 1.55%              1.52 / 1.68%
IR own, reduced VDD / VSS          1.54 / 1.05%              1.69 / 1.13%
top mutants, all / control         29 of 30 / 18 of 20       30 of 30 / 18 of 20
slice mutants, all / control       29 of 30 / 20 of 20       29 of 30 / 20 of 20
die area, slice / full / reduced   35,027 / 343,813 /        the same
                                   326,619 um2
=================================  ========================  ========================

The top's setup slack fell because the slice's views now carry its wires (run 19), so the top is
timed against the slice's real output and input arcs, and its own repair no longer rebuilds logic.
Flat timing, which always read both levels whole, improved. The own grid analysis reads higher on the
sign-off's resistances. The clock report of the top, now flat, puts the top's flip-flops +4.2 ps
after the slices' at SS in the full outline and +11.6 ps in the reduced one.

The slice's routed SLVT share rose from 6.9% to 14.4% and the full top's from 1.6% to 3.9% (reduced
2.6%), within 35%. ``make pin-table`` and ``make image-floorplan`` were run on the same build for the
integration notes and the README.
