================================================================================
24: release 1.2, make signoff from a clean clone, flat checks as sign-off groups
================================================================================

``make signoff RECORD=--record`` ran on a fresh clone of commit a58ee0a beside the project, with an
empty build folder and no swap space, from 11:56 UTC, followed by ``make handoff``. It built every
level from the RTL to GDS, ran every hierarchical step, merged both flat layouts, and then started
the flat layouts' checks as eight groups of sign-off checks side by side (``signoff-flat-groups``:
timing, power, physical and layout on each outline).

The hierarchical steps and the merges took 84 minutes and all passed. The flat groups did not run
as planned. All eight at once needed about twice the machine's 47 GB: swap space was turned on during
the run by a watchdog, the kernel killed the reduced outline's layout group, and the reduced
outline's other groups were stopped and run again, one by one as memory allowed, beside the
full outline's groups. Later the disk ran full, with two swap files, three builds and the groups'
reports on it, and every run still going stopped: the full outline's layout group in its drc check
(after equiv and lvs had passed), the reduced outline's physical group in its routing check (after
grid, placement and macros had passed) and its layout group's drc. ``make signoff`` ended there, at
15:43, 227 minutes after it started, with its last steps' output lost to the full disk. The drc
checks of both outlines and the reduced outline's routing check were then run again, each alone
(``--only``), on the same build, as were the constraint comparisons, the tables of nets over the
slices and the two failing demonstrations that follow the flat groups in ``make signoff``.

Every check of every flat group passed in both outlines, in the groups of ``make signoff`` or in the
runs that followed on the same build (below). None of them is a sign-off verdict of the flat layout,
and the audits of the constraints and the goals did not run on these layouts.

Since release 1.1
=================

- The slices of a row stand one pitch apart, the slice's width and 12 um rounded down onto the
  0.108 um grid of the top's sites and M3 tracks (221.832 um): every channel between slices is
  11.912 um, in both outlines (12.020 um in release 1.1).
- The floorplan check allows no tolerance beyond rounding on the channels, the keep-outs, the
  outline and the pins that the outlines share. On release 1.1's full floorplan (run 23's build) it
  now fails::

      FAIL  channels: 12.020, 12.020, 12.020, 12.020, 12.020, 12.020 um, at most 12.0
      FAIL: 1 of the floorplan and scan checks failed

  and it passes both routed outlines of this run with 11.912 um.
- The top's route stage lays the routed slice's own signal wires on M3 to M5 under every slice
  instance for each extraction of its routed repairs (``scripts/slice_metal.py``,
  ``extract_with_slice_metal`` in ``flow/common.tcl``), 1,499,928 rectangles, and takes them out when
  each extraction ends. The route logs count 4 such extractions in each outline.
- The slice's RTL, netlist and routed layout are unchanged: its routed DEF and netlist are byte for
  byte those of release 1.1.

Hierarchical steps
==================

::

    SIGNOFF PASS cfr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN ofdm_cfr-full (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN ofdm_cfr-reduced (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record
    PASS  channels: 11.912, 11.912, 11.912, 11.912, 11.912, 11.912 um, at most 12.0          (each outline)
    PASS  kept edges: 0 west, south or east pins differ from build/flow/ofdm_cfr-full/6_final.def
    flat func SS setup: worst slack 34.8 ps, 0 violating endpoints        (both outlines)
    flat func FF hold: worst slack 12.1 ps, 0 violating endpoints         (both outlines)
    ir_grid VDD: worst drop 10.74 mV (1.53% of 0.7 V) on M5 at (17.23, 5.93) um, limit 2.2%: PASS      (full)
    ir_grid VSS: worst drop 11.47 mV (1.64% of 0.7 V) on M5 at (855.34, 377.48) um, limit 2.2%: PASS   (full)
    ir_grid VDD: worst drop 11.86 mV (1.69% of 0.7 V) on M5 at (17.23, 347.58) um, limit 2.2%: PASS    (reduced)
    ir_grid VSS: worst drop 8.03 mV (1.15% of 0.7 V) on M5 at (876.94, 212.19) um, limit 2.2%: PASS    (reduced)
    SCAN PASS: 4 chains of 1554 to 1555 flops shifted 1619 bits                  (slice)
    SCAN PASS: 18 chains of 80 to 5803 flops shifted 5867 bits                   (each outline)
    PASS: 0 of the hand-off checks of build/flow/handoff/ofdm_cfr-reduced failed (and the others)
    PASS: 0 of the pin comparisons failed

The hierarchical steps, from the testbench's directed runs to the hand-off views and the pin
comparison, took 84 minutes (11:56 to 13:20) and all passed. The tops have fewer cells than in
release 1.1 (26,017 and 26,077 placed against 30,387 and 26,851), and the hierarchical setup slack
rose in both outlines:

==============================================  ===================  ===================
Hierarchical sign-off                           Full                 Reduced
==============================================  ===================  ===================
setup at SS / hold at FF, release 1.1 (run 23)  +15.4 / +16.3 ps     +25.0 / +15.3 ps
setup at SS / hold at FF, release 1.2           +33.8 / +14.0 ps     +30.9 / +11.6 ps
power at TT, workload                           915.3 mW             914.8 mW
wire                                            690.3 mm             580.0 mm
SLVT share of cells                             2.6%                 2.9%
hierarchical drop, VDD / VSS (open, 'tool:')    7.63% / 7.54%        7.27% / 6.87%
==============================================  ===================  ===================

Both tops stay open on the hierarchical IR check alone, as in release 1.1; the 'tool:' row was
tried again by this run and reads as before.

Flat groups
===========

The flat merges and their failing demonstration passed, and at 13:29 ``signoff-flat-groups``
started all eight groups at once, each a sign-off run with ``--only`` in a folder of its own. Their
memory added up to more than the machine has: each group's sign-off process reads the flat layout
for itself, and the groups' resident memory alone reached 46 GB, with more in swap. What happened,
from ``release12-swap.log`` and the kernel's log:

::

    13:33:31  memory available 2.4 GB: a watchdog turned on a 32 GB swap file
    13:48     the kernel killed the reduced outline's layout group (its sign-off process, 14 GB), out of memory
    13:50:13  swap nearly full: a second swap file of 8 GB turned on
    13:50:29  the reduced outline's timing, power and physical groups stopped, to let the full
              outline's groups end
    13:53     a try to turn the swap off again was itself killed out of memory; the swap stayed on
    13:56:58  the reduced timing group started again (make signoff-flat-group, same commit)
    14:19:04  the reduced power group started again
    14:43:23  the reduced physical group started again
    15:07:45  the reduced layout group started again

Peak resident memory of each group (sign-off process and its tools; ``release12-groups.mem``):

=======  =======  =======  ========  =======
Group    Timing   Power    Physical  Layout
=======  =======  =======  ========  =======
full     10.4 GB  11.8 GB  20.1 GB   24.8 GB
reduced  10.5 GB  11.6 GB  20.2 GB   32.5 GB
=======  =======  =======  ========  =======

The physical and layout groups' sign-off processes held 15 to 17 GB and 12.6 GB each, the reduced
layout group's frozen comparison 14 GB more. So the eight groups side by side need about twice the
machine's memory, and a schedule within it runs them two or three at a time. Commit 53b5e2f starts a
group only while the running groups' and its own peaks above fit 44 GB; it has not run as a whole.

Every check of every group passed, in both outlines. Seconds from each group's start, and each
group's time (the full outline's groups under swapping, the reduced outline's run again):

::

    full outline, in make signoff (13:29 on)        reduced outline, run again on the same build outside make signoff
    timing, 86 min                                  timing (from 13:57), 76 min
      PASS  electrical   13 of 13 items, 5166 s       PASS  electrical   13 of 13 items, 4503 s
      PASS  parasitics   3 of 3 items,   5171 s       PASS  parasitics   3 of 3 items,   4508 s
      PASS  corners      11 of 11 items, 5181 s       PASS  corners      11 of 11 items, 4520 s
      PASS  slack        36 of 36 items, 5195 s       PASS  slack        36 of 36 items, 4536 s
    power, 73 min                                   power (from 14:19), 63 min
      PASS  power        4 of 4 items,   2702 s       PASS  power        4 of 4 items,   2162 s
      PASS  ir           2 of 2 items,   4416 s       PASS  ir           2 of 2 items,   3766 s
    physical, 104 min                               physical (from 14:43), stopped by the full disk
      PASS  placement    4 of 4 items,    674 s       PASS  grid         7 of 7 items,    947 s
      PASS  grid         7 of 7 items,   1958 s       PASS  placement    4 of 4 items,   1078 s
      PASS  macros       11 of 11 items, 2465 s       PASS  macros       11 of 11 items, 1422 s
      PASS  routing      6 of 6 items,   6208 s     routing alone (from 15:53)
    layout, stopped by the full disk                  PASS  routing      6 of 6 items,   4368 s
      PASS  equiv        6 of 6 items,    300 s     layout (from 15:07), stopped in drc
      PASS  lvs          7 of 7 items,   1800 s       PASS  equiv        6 of 6 items,    445 s
    drc alone (from 15:49)                            PASS  frozen       4 of 4 items,    816 s
      PASS  drc          3 of 3 items,   4026 s       PASS  lvs          7 of 7 items,   1174 s
                                                    drc alone (from 15:49)
                                                      PASS  drc          3 of 3 items,   3846 s

The full outline's groups ran side by side under heavy swapping for their first 20 minutes and are
slower than they would be alone.

What the flat groups decide
===========================

Timing
------

=================================================  ================  ================
Reading, at SS (setup) and FF (hold)               Full              Reduced
=================================================  ================  ================
hierarchical sign-off, setup / hold                +33.8 / +14.0 ps  +30.9 / +11.6 ps
own flat timing (top's extraction, no port paths)  +34.8 / +12.1 ps  +34.8 / +12.1 ps
flat timing group, setup / hold                    +9.8 / +12.1 ps   +26.6 / +11.6 ps
release 1.1, flat setup / hold (run 23)            +5.6 / +12.1 ps   +3.7 / +12.1 ps
=================================================  ================  ================

Every setup and hold reading of the flat timing groups is positive, at SS, TT and FF in both modes.
The worst flat setup paths start at fabric inputs and end in the first register stage of the fabric
link, as in release 1.1: ``fab_in_data[332]`` to ``u_fabric_stage_1.g_group[5].data_q[12]`` in the
full outline, whose buffer ``rebuffer1978`` drives 35.1 fF over a slice, and ``fab_in_data[439]`` to
``u_fabric_stage_1.g_group[6].data_q[55]`` in the reduced one. Hold is worst at FF inside slice 7 in
the full outline and at ``apb_pwdata[19]`` in the reduced one. The flat setup slack rose by 4.2 ps
in the full outline and by 22.9 ps in the reduced one, where the top's repair on extracted wires,
with the slices' wires now laid under the top's wires, kept more setup in hand.

The top's wires over the slices
-------------------------------

``make crossing-nets`` (run again on this build, as above): the top's nets over the slices
by the layer of their longest run over a slice, their capacitance in the top's and in the flat
extraction of the sign-off, and their delay on the two levels' parasitics and on the flat extraction.
Release 1.2, full outline:

::

    3383 top nets run over a slice, 1700 of them into a slice's pin; 8 slices; capacitance from the top's and the flat extraction, fF; delay of the driver and wire to the latest load, on the two levels' parasitics and on the flat extraction (func, SS), ps, for the 1639 of 1683 nets that stay in the top and that a timed path crosses

    =====  ====  ============  ==============  ===============  ==========  ===========  ==========  ===========
    layer  nets  into a slice  over slices um  on the layer um  mean dC fF  worst dC fF  mean dt ps  worst dt ps
    =====  ====  ============  ==============  ===============  ==========  ===========  ==========  ===========
    M3     1669  1669          20              20               +0.00       +0.00        -           -          
    M6     325   30            22730           18575            +1.13       +3.86        +3.4        +14.4      
    M7     1389  1             189431          177221           +2.08       +11.84       +5.6        +38.6      
    =====  ====  ============  ==============  ===============  ==========  ===========  ==========  ===========

    Capacitance that a micron of wire over a slice adds, fitted over 1683 nets that stay in the top (residual rms 1.96 fF, worst -2.82/+9.15 fF):

        M6: +15.4 aF/um
        M7: +16.1 aF/um

Release 1.2, reduced outline:

::

    2982 top nets run over a slice, 1707 of them into a slice's pin; 8 slices; capacitance from the top's and the flat extraction, fF; delay of the driver and wire to the latest load, on the two levels' parasitics and on the flat extraction (func, SS), ps, for the 1249 of 1275 nets that stay in the top and that a timed path crosses

    =====  ====  ============  ==============  ===============  ==========  ===========  ==========  ===========
    layer  nets  into a slice  over slices um  on the layer um  mean dC fF  worst dC fF  mean dt ps  worst dt ps
    =====  ====  ============  ==============  ===============  ==========  ===========  ==========  ===========
    M3     1653  1653          17              17               +0.00       +0.00        -           -          
    M6     307   51            19285           16521            +1.13       +5.50        +3.5        +12.9      
    M7     1022  3             151674          148609           +2.39       +10.44       +6.0        +31.4      
    =====  ====  ============  ==============  ===============  ==========  ===========  ==========  ===========

    Capacitance that a micron of wire over a slice adds, fitted over 1275 nets that stay in the top (residual rms 2.11 fF, worst -2.74/+7.69 fF):

        M6: +18.0 aF/um
        M7: +16.4 aF/um

Release 1.1 (run 23's build, the same command), full outline:

::

    3436 top nets run over a slice, 1701 of them into a slice's pin; 8 slices; capacitance from the top's and the flat extraction, fF; delay of the driver and wire to the latest load, on the two levels' parasitics and on the flat extraction (func, SS), ps, for the 1694 of 1735 nets that stay in the top and that a timed path crosses

    =====  ====  ============  ==============  ===============  ==========  ===========  ==========  ===========
    layer  nets  into a slice  over slices um  on the layer um  mean dC fF  worst dC fF  mean dt ps  worst dt ps
    =====  ====  ============  ==============  ===============  ==========  ===========  ==========  ===========
    M3     1689  1689          20              20               +0.00       +0.00        -           -          
    M6     380   10            24950           20900            +0.98       +8.87        +2.9        +12.2      
    M7     1367  2             179295          170346           +2.01       +10.94       +3.3        +22.5      
    =====  ====  ============  ==============  ===============  ==========  ===========  ==========  ===========

    Capacitance that a micron of wire over a slice adds, fitted over 1735 nets that stay in the top (residual rms 1.91 fF, worst -3.71/+8.26 fF):

        M6: +15.8 aF/um
        M7: +16.1 aF/um

Release 1.1, reduced outline:

::

    2995 top nets run over a slice, 1706 of them into a slice's pin; 8 slices; capacitance from the top's and the flat extraction, fF; delay of the driver and wire to the latest load, on the two levels' parasitics and on the flat extraction (func, SS), ps, for the 1272 of 1289 nets that stay in the top and that a timed path crosses

    =====  ====  ============  ==============  ===============  ==========  ===========  ==========  ===========
    layer  nets  into a slice  over slices um  on the layer um  mean dC fF  worst dC fF  mean dt ps  worst dt ps
    =====  ====  ============  ==============  ===============  ==========  ===========  ==========  ===========
    M3     1640  1640          17              17               +0.00       +0.00        -           -          
    M6     314   65            18211           16004            +0.92       +3.92        +2.9        +11.4      
    M7     1041  1             148539          143014           +2.24       +12.25       +5.8        +40.9      
    =====  ====  ============  ==============  ===============  ==========  ===========  ==========  ===========

    Capacitance that a micron of wire over a slice adds, fitted over 1289 nets that stay in the top (residual rms 2.09 fF, worst -2.71/+9.54 fF):

        M6: +15.5 aF/um
        M7: +16.3 aF/um

The sign-off's extraction of the top still sees each slice as its abstract, so its difference from
the flat extraction is the same in both releases; what changed is the load that the route stage's
repair sees. The router's extraction reads the slices' metal under a top wire at about a fifth of
what the sign-off's flat extraction adds (``tools/README.rst``), so the repair closes only part of
the difference, and the full outline keeps +9.8 ps flat against +33.8 ps hierarchically.

Drop
----

=====================================  =========  =========  ============  ============  =====
Analysis                               VDD, full  VSS, full  VDD, reduced  VSS, reduced  Limit
=====================================  =========  =========  ============  ============  =====
flat power group                       1.83%      1.91%      1.84%         1.91%         3%
flat power group, mV                   12.79      13.37      12.88         13.39
own grid analysis of the top           1.53%      1.64%      1.69%         1.15%         2.2%
slice's own sign-off                   0.50%      0.49%      0.50%         0.49%         0.8%
sum of the two                         2.03%      2.13%      2.19%         1.64%         3%
hierarchical sign-off (open, 'tool:')  7.63%      7.54%      7.27%         6.87%         2.2%
=====================================  =========  =========  ============  ============  =====

The flat worst points::

    full, VDD      12.79 mV at g_slice[0].u_slice/u_engine.g_twiddle[1].u_table.u_macro (125.40, 130.48) um
    full, VSS      13.37 mV at g_slice[0].u_slice/u_engine.g_twiddle[1].u_table.u_macro (125.40, 130.09) um
    reduced, VDD   12.88 mV at g_slice[4].u_slice/u_engine.g_twiddle[1].u_table.u_macro (125.40, 234.02) um
    reduced, VSS   13.39 mV at g_slice[0].u_slice/u_engine.g_twiddle[1].u_table.u_macro (125.40, 130.09) um

(``make ir-map`` with ``IR_MAP_RUN`` naming each power group's folder; ``doc/images/flat_ir_*``.) The
power groups annotated all 1,316,531 and 1,316,651 pins from the workload and read 905.4 and
904.8 mW. As in release 1.1, the reduced outline's VSS figure lies over the sum of the own analysis
and the slice's drop (1.91% against 1.64%).

Layout
------

The full outline's routing check held 3,789 mm of wire in 383,296 signal nets with no open, short or
rule violation; the reduced outline's, run alone in 72 minutes, 3,679 mm in 383,356 nets, likewise. The
equivalence, lvs and frozen checks passed as in release 1.1; the
reduced outline's frozen check found no change of ports, pins or logic against the full outline's
flat layout.

The drc checks ran alone on six cores each, 67 and 64 minutes: 702 of the full outline's 3,510
windows and 666 of the reduced outline's 3,330 (the sign-off's own draw), with the SRAMs as their LEF
pins; 321,242 and 311,964 markers lie in 15 rules that the kit's stock blocks break too, which the
check does not judge, as in release 1.1.

Constraints
-----------

``make compare-constraints`` passed in both outlines and ``make compare-constraints-demo`` failed as it
must (``FAIL: 1 resolved constraints differ``); ``make flat-demo`` stopped the merge with a slice left
out (20 figures differ). These ran on this build after ``make signoff`` had ended, since its
own output of them was lost to the full disk.

Time
====

``make signoff`` ran from 11:56 to 15:43, 227 minutes, and did not end as planned (above). The
hierarchical steps and merges took 84 minutes; the full outline's flat groups 73 to 104 minutes each
under swapping, and its layout group 133 minutes until the disk ran full. A schedule within the
machine's memory runs the groups two or three at a time, and the two layout groups (25 and 33 GB)
one after the other; with the group times above, as a simulation of the schedule puts them
together, the flat groups alone would take five hours or more, so ``make signoff`` would take over
six hours, which misses the aim of about four hours by far. The drc check, which ran on two cores
in each layout group, is most of that time. Commit 53b5e2f holds that schedule (a group starts while its and the running
groups' peak memory fit 44 GB); it ran one group of one outline, not a whole ``make signoff``.
