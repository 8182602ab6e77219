===================================================================
23: release 1.1, make signoff from a clean clone, flat runs stopped
===================================================================

``make signoff RECORD=--record`` ran on a fresh clone of commit 1e068c6 beside the project, with an
empty build folder, from 04:00 UTC. It built every level from the RTL to GDS, ran every
hierarchical step including ``make handoff``, merged both flat layouts, and then ran both outlines'
flat sign-offs side by side on seven cores each (``signoff-flat-both``). The hierarchical steps
and the merges took 81 minutes and all passed. Neither flat sign-off reached a verdict: both were
stopped after about three hours, when the rest of the session could no longer hold them (below),
and ``make signoff`` then ran its last steps and ended after 277 minutes with 30 steps passed and
one failed, ``signoff-flat-both``. Partial runs of the checks that the flat runs had not reached
followed on the same build.

The layouts of this build are the ones that run 22 judged: the DEFs of the slice, of both tops and
of the full outline's flat layout are byte for byte those of run 22's working build (only the GDS
files differ, in their time stamps).

Hierarchical steps
==================

::

    SIGNOFF PASS cfr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN ofdm_cfr-full (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN ofdm_cfr-reduced (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record
    flat func SS setup: worst slack 34.8 ps, 0 violating endpoints        (both outlines)
    flat func FF hold: worst slack 12.1 ps, 0 violating endpoints         (both outlines)
    ir_grid VDD: worst drop 10.77 mV (1.54% of 0.7 V) on M5 at (17.12, 5.93) um, limit 2.2%: PASS      (full)
    ir_grid VSS: worst drop 11.49 mV (1.64% of 0.7 V) on M5 at (855.55, 377.48) um, limit 2.2%: PASS   (full)
    ir_grid VDD: worst drop 11.90 mV (1.70% of 0.7 V) on M5 at (17.12, 347.58) um, limit 2.2%: PASS    (reduced)
    ir_grid VSS: worst drop 8.08 mV (1.15% of 0.7 V) on M5 at (877.15, 212.19) um, limit 2.2%: PASS    (reduced)
    SCAN PASS: 4 chains of 1554 to 1555 flops shifted 1619 bits                  (slice)
    SCAN PASS: 18 chains of 80 to 5803 flops shifted 5867 bits                   (each outline)
    PASS: 0 of the hand-off checks of build/flow/handoff/ofdm_cfr-reduced failed (and the others)
    PASS: 0 of the pin comparisons failed
    flatten: 20 figures of the flat layout differ from the sum of the top and 8 instances of cfr_slice   (make flat-demo)
    PASS: every resolved constraint matches the same objects in both runs     (make compare-constraints, each outline)
    FAIL: 1 resolved constraints differ                                       (make compare-constraints-demo, as it must)
    30 passed, 1 failed

Both tops stay open on the hierarchical IR check alone, whose analysis reads 7.63% (VDD) and 7.54%
(VSS) in the full outline and 7.27% and 6.88% in the reduced one at ``g_slice[4]``; ``make
ir-feed`` closes each within 0.3 mV through the analysis's own currents. The renewed
``runs/signoff.csv`` holds the slice's and both tops' figures of this run; the flat runs wrote none.

Flat sign-offs
==============

Both flat runs started at 05:21. The checks that each passed before it was stopped, with the
seconds from its start::

    ofdm_cfr_flat-full                                ofdm_cfr_flat-reduced
    PASS  lock, design         0, 1 s                 PASS  lock, design         0, 1 s
    PASS  bench                73 s                   PASS  bench, coverage      68 s
    PASS  coverage             85 s                   PASS  size                 106 s
    PASS  size                 117 s                  PASS  structure            272 s
    PASS  structure            251 s                  PASS  mutants              810 s
    PASS  equiv                666 s                  PASS  equiv                813 s
    PASS  mutants              1769 s                 PASS  frozen               1657 s
    PASS  rtl                  3622 s                 PASS  gatesim              3918 s
    PASS  gatesim              4153 s                 PASS  rtl                  4612 s
    PASS  lvs                  4700 s                 PASS  electrical           6562 s
    PASS  placement            5739 s                 PASS  parasitics           6568 s
    PASS  grid                 6002 s                 PASS  corners              6597 s
    PASS  crossings            6158 s                 PASS  slack                6612 s
    PASS  drc                  6871 s                 PASS  lvs                  6945 s
    PASS  electrical           8026 s                 PASS  grid                 7203 s
    PASS  parasitics           8037 s                 PASS  drc                  7567 s
    PASS  slack                8053 s
    PASS  corners              8053 s
    PASS  power                8481 s

No check failed. The reduced run's frozen check held the flat layout to the full outline's flat
layout (ports, pins with the north pins excepted, logic). The full run's power check annotated all
1,325,271 pins from the workload on the flat netlist and left none unannotated.

What held them
--------------

Once the timing checks had passed, each run started its audits of the constraints, one OpenSTA
session for each mode at SS, which feed the checks constrained, clocks, exceptions and sdc. On the
flat netlist an audit asks about each of the 1,485 ports before and after the port budgets, at
about 21 ports a minute, so each pass over the ports takes about 70 minutes and an audit about two
hours and twenty minutes (the hierarchical top's takes 3 minutes). Each run held one audit at a
time; the other audit, the routing check's tiles and the drop analysis waited in the same run, since
the sign-off starts a large step beside others only while its own process, which held 13 to 21 GB,
and their estimates fit the machine, which has 47 GB. With both audits of a run one after the other
and the routing check behind them, a whole flat run needs about seven hours or more on this machine
(an estimate from the times above), and two of them side by side could not end within the session.
The reduced run was stopped at 08:22 (2 h 57 min), in its shift-mode audit, to give the full run
the memory; the full run, whose functional audit had reached 170 of 1,485 ports in its second pass,
was stopped at 08:37 (3 h 12 min), when it was plain that it too would not end within the session.
The partial runs below then ran every check that the whole runs had not reached but the audits,
the goals and the full outline's drop check, which run 22 ran on the same layout.

Partial runs
============

The checks that the whole runs had not reached were then run on the same build, each in a folder of
its own (``--only``, so not a sign-off):

::

    ofdm_cfr_flat-full.routing (six jobs)              PASS  routing      6 of 6 items passed, 3732 s
    ofdm_cfr_flat-full.macros (four jobs)              PASS  macros       11 of 11 items passed, 775 s
    ofdm_cfr_flat-reduced.crossings (two jobs)         PASS  crossings    6 of 6 items passed, 407 s
    ofdm_cfr_flat-reduced.part (six jobs)              PASS  placement    4 of 4 items passed, 795 s
                                                       PASS  power        4 of 4 items passed, 2444 s
                                                       PASS  ir           2 of 2 items passed, 3702 s
                                                       PASS  macros       11 of 11 items passed, 3850 s
                                                       PASS  routing      6 of 6 items passed, 6141 s

The flat routing checks held 3,792 mm of wire in the full outline and 3,691 mm in the reduced one,
and reported no open among the 387,666 and 384,130 signal nets, no short and no rule violation. As
in run 22, the router checker's tiles reported markers on the way (595 and 497 in the strips of the
first tiling, 52 and 6 in those of the second, summed over the tiles' logs), and the check judged
none of them a violation of the layout, which answers run 22's open question; how the check sifts
them was not looked into. The
reduced outline's power check annotated all 1,318,199 pins from the workload on the flat netlist
and left none unannotated; the flat power is 905 mW in both outlines (345 mW of cells from the
analysis and 560 mW stated for the 80 SRAMs), against 915.5 and 914.7 mW hierarchically, where each
slice counts with its own run's 113.2 mW.

The audits of the constraints (checks constrained, clocks, exceptions, sdc) and the goals did not
run on either flat layout.

What the flat runs decide
=========================

Drop
----

==========================================  ==========  ==========  =============  =============  =====
Analysis                                    VDD, full   VSS, full   VDD, reduced   VSS, reduced   Limit
==========================================  ==========  ==========  =============  =============  =====
flat sign-off                               1.83% (22)  1.91% (22)  1.84%          1.92%          3%
flat sign-off, mV                           12.80       13.40       12.89          13.42
own grid analysis of the top                1.54%       1.64%       1.70%          1.15%          2.2%
slice's own sign-off                        0.50%       0.49%       0.50%          0.49%          0.8%
sum of the two                              2.04%       2.13%       2.20%          1.64%          3%
hierarchical sign-off (open, 'tool:')       7.63%       7.54%       7.27%          6.88%          2.2%
==========================================  ==========  ==========  =============  =============  =====

The full outline's flat figures are run 22's, on the same layout, since run 23's whole flat run was
stopped before its drop check; the reduced outline's come from the partial run above. The flat
worst points::

    full, VDD      12.80 mV at g_slice[0].u_slice/u_engine.g_twiddle[1].u_table.u_macro (125.29, 130.48) um
    full, VSS      13.40 mV at g_slice[0].u_slice/u_engine.g_twiddle[1].u_table.u_macro (125.29, 130.09) um
    reduced, VDD   12.89 mV at g_slice[4].u_slice/u_engine.g_twiddle[1].u_table.u_macro (125.29, 234.02) um
    reduced, VSS   13.42 mV at g_slice[0].u_slice/u_engine.g_twiddle[1].u_table.u_macro (125.29, 130.09) um

(``scripts/ir_map.py``, which reads the sign-off's voltage table and draws ``doc/images/flat_ir_*``.)
Each is a supply pin of a twiddle SRAM, which draws its stated 3 mW there. The reduced outline has
lost the top row of VDD bumps, so its VDD worst point moves to slice 4 in the north row.

The sum of the own analysis of the top and the slice's own drop adds two worst points in different
places: the top's near a bump at the die's corner or edge, the slice's at an SRAM's clock leaf inside
the slice. It is no bound. On VSS of the reduced outline the flat figure lies over it, 1.92% against
1.64%, and at slice 0's twiddle SRAM the flat analysis reads 13.4 mV on VSS in both outlines, where
the own analysis reads 7.2 mV on that slice's straps (``ir_grid.rpt``, worst drop on the straps of
each slice) and the slice's own sign-off at most 3.4 mV anywhere in the slice, 10.6 mV together.
The own analysis spreads each slice's current evenly along its M5 straps and the slice's own
analysis holds those straps at the supply, while the twiddle SRAMs and the multipliers beside them
draw their current on a few straps, so the top's grid above them carries more than its share. The
flat figure takes that in and is the one to trust; it lies within the whole 3% on every rail of both
outlines, with 1.1 points to spare.

Timing
------

=============================================  =================  =================
Reading, at SS (setup) and FF (hold)           Full               Reduced
=============================================  =================  =================
hierarchical sign-off, setup / hold            +15.4 / +16.3 ps   +25.0 / +15.3 ps
own flat timing (no port paths), setup / hold  +34.8 / +12.1 ps   +34.8 / +12.1 ps
flat sign-off, setup / hold                    +5.6 / +12.1 ps    +3.7 / +12.1 ps
=============================================  =================  =================

The flat sign-off's worst setup path in each outline starts at a fabric input and ends in the first
register stage of the fabric link: ``fab_in_data[495]`` in the full outline, as in run 22, and
``fab_in_data[204]`` to ``u_fabric_stage_1.g_group[3].data_q[12]`` in the reduced one. That path
reads +25.0 ps hierarchically and +3.7 ps flat. Its clock paths and its external delay agree within
3 ps; the difference lies in the input buffer's net, which runs over a slice and carries 22.1 fF in
the hierarchical extraction against 28.7 fF in the flat one, so the buffer and the next one take 8
and 15 ps longer. It is the cause that run 22 found in the full outline: the top's extraction sees a
slice only as its abstract, without the slice's metal under the top's wires, and the flat reading is
the one to trust on every top wire that crosses a slice. Inside the slices the flat sign-off and the
own flat timing agree. Hold is +12.1 ps at FF in every flat reading, on a register inside a slice.

Constraints
-----------

``make compare-constraints`` passed in both outlines: every one of the resolved constraints of the
top's SDC matches the same objects in the hierarchical and the flat run, in both modes at all three
corners. The port budgets count from each run's mean clock arrival, which takes in the slices'
registers in the flat layout: ``clk`` arrives 6.1, 4.5 and 3.9 ps earlier in the full outline (SS,
TT, FF) and 6.2 and 1.3 ps earlier and 1.4 ps later in the reduced one; ``pclk`` is unchanged.

Before and after
================

==================================  ==========================  ============================================
Figure                              Release 1.0 (run 20)        Release 1.1 (run 23)
==================================  ==========================  ============================================
drop, flat sign-off, VDD / VSS      not run                     1.83% / 1.91% full (run 22, same layout),
                                                                1.84% / 1.92% reduced (partial run)
drop, own + slice, VDD / VSS        2.02% / 2.17% full,         2.04% / 2.13% full, 2.20% / 1.64% reduced
                                    2.19% / 1.62% reduced
drop, hierarchical, VDD / VSS       7.72% / 7.57% full,         7.63% / 7.54% full, 7.27% / 6.88% reduced
                                    7.33% / 6.97% reduced
setup at SS, hierarchical           +14.9 full, +14.4 reduced   +15.4 full, +25.0 reduced
hold at FF, hierarchical            +15.5 full, +15.0 reduced   +16.3 full, +15.3 reduced
setup / hold, flat sign-off         not run                     +5.6 / +12.1 full, +3.7 / +12.1 reduced
own flat timing, setup / hold       +20.7 / +12.1 full,         +34.8 / +12.1 both
                                    +34.8 / +12.1 reduced
placed cells, top                   26,921 full, 27,718         30,387 full, 26,851 reduced
                                    reduced
top wire                            670 mm full, 805 mm         693 mm full, 592 mm reduced
                                    reduced
power, hierarchical                 915.1 full, 915.5 reduced   915.5 full, 914.7 reduced
power, flat                         not run                     905 mW both
slice                               PASS, +34.9 / +12.1 ps,     the same (same layout)
                                    113.2 mW, 39,998 cells
verdicts                            slice PASS; tops OPEN (ir)   slice PASS; tops OPEN (ir); flat: none
make signoff                        86 min, 24 of 24 passed     277 min, 30 of 31 passed, flat stopped
==================================  ==========================  ============================================

Slack in ps, power in mW. The top gained 3,466 placed cells in the full outline, most of them
buffers of the larger setup margin (run 22), and the reduced outline lost 867 with its shorter scan
links (run 21).

Not done
========

- Neither outline has a flat sign-off verdict, so neither top is signed off flat, and the
  hierarchical IR row stays open as it was.
- The whole ``make signoff`` does not fit the five hours set for it: its hierarchical steps take 81
  minutes, and a whole flat run about seven hours or more, most of it in the two audits of the
  constraints, which each run holds one at a time.
- The audits of the constraints did not run to the end on either flat layout.
