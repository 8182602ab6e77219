==============================================================================
27: release 1.3, make signoff from a clean clone, run whole within the machine
==============================================================================

``make signoff RECORD=--record`` ran on a fresh clone of commit 1e5e087 beside the project, with an
empty build folder and no swap space, from 23:26 UTC on 25 December to 04:07 on 26 December,
followed by ``make handoff``. It built every level from the RTL to GDS, merged both flat layouts,
ran every hierarchical step, and ran the flat layouts' checks as twelve groups of sign-off checks,
six for each outline, by the memory-bounded schedule of commit 2438e2d (``scripts/flat_groups.py``),
beside the hierarchical steps and after them. No step was stopped, run again or changed by hand,
and nothing else ran on the machine.

It ended with ``33 passed, 0 failed`` after 4 h 41 min (280.7 minutes, ``time``), exit status 0.
Every level's hierarchical sign-off passed as a whole run, all twelve flat groups passed every check
they hold, and the machine never ran short of memory: swap space was off at every look during the run, and the
least available memory, sampled every 30 s, was 6.7 GB (03:29). ``make handoff`` after it had nothing left
to do (its steps ran inside ``make signoff``).

The build is reproducible: the slice's routed DEF and netlist, its views and abstract, and both tops'
routed DEFs are byte for byte those of the development build of runs 25 and 26, whose layouts are
release 1.2's, and ``runs/signoff.csv`` came out unchanged from ``--record``.

Since release 1.2
=================

- The slice's abstract has its M5 supply straps cut into pieces one M6 pitch of the top long
  (run 25), so the top's hierarchical drop analysis draws each strap's current where the top's grid
  joins it: the top's hierarchical sign-off now passes in both outlines, where release 1.2 was open
  on that analysis alone.
- The top's constraints derate the slices' SRAMs by 10% each way, as the slice's do (run 26); the
  tops' layouts are unchanged by it.
- ``make signoff`` starts the flat groups in the background as soon as the merges are done, six to
  an outline, each only while its estimated peak fits the budget of 44 GB (18 GB while the
  hierarchical steps run) and the machine's free memory; it fails on a failed or starved group.
- The layouts of every level are the same as release 1.2's (above).

Hierarchical steps
==================

::

    SIGNOFF PASS cfr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ofdm_cfr-full: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS ofdm_cfr-reduced: 30 passed; not applicable: antenna, rebuilt, faults, record
    PASS  channels: 11.912, 11.912, 11.912, 11.912, 11.912, 11.912 um, at most 12.0          (each outline)
    PASS  supply pin pieces: 18720 cuts in the M5 supply pins of cfr_slice, 0 under a M6 strap of their net; nearest M6 strap edge 1.014 um   (each outline)
    PASS  kept edges: 0 west, south or east pins differ from build/flow/ofdm_cfr-full/6_final.def
    flat func SS setup: worst slack 34.8 ps, 0 violating endpoints        (own flat timing, both outlines)
    flat func FF hold: worst slack 12.1 ps, 0 violating endpoints         (own flat timing, both outlines)
    ir_grid VDD: worst drop 11.01 mV (1.57% of 0.7 V) on M5 at (17.23, 10.37) um, limit 2.2%: PASS      (full)
    ir_grid VSS: worst drop 11.47 mV (1.64% of 0.7 V) on M5 at (855.34, 377.48) um, limit 2.2%: PASS    (full)
    ir_grid VDD: worst drop 12.08 mV (1.73% of 0.7 V) on M5 at (17.23, 348.74) um, limit 2.2%: PASS     (reduced)
    ir_grid VSS: worst drop 8.29 mV (1.18% of 0.7 V) on M5 at (876.94, 208.34) um, limit 2.2%: PASS     (reduced)
    SCAN PASS: 4 chains of 1554 to 1555 flops shifted 1619 bits                  (slice)
    SCAN PASS: 18 chains of 80 to 5803 flops shifted 5867 bits                   (each outline)
    PASS: 0 of the hand-off checks of build/flow/handoff/ofdm_cfr-reduced failed (and the others)
    PASS: 0 of the pin comparisons failed

With ``--record`` the record check has nothing to judge, so each level counts one check fewer
than in run 25 (30 and 31 passed there). The layouts' build and the merges took 9 minutes (23:26 to
23:35), the hierarchical steps from the directed testbench runs to the failing demonstrations 66
minutes (23:35 to 00:41).

==============================================  ===================  ===================
Hierarchical sign-off                           Full                 Reduced
==============================================  ===================  ===================
setup at SS / hold at FF                        +33.8 / +14.0 ps     +30.9 / +11.6 ps
drop, VDD / VSS                                 0.75% / 0.83%        0.82% / 0.78%
power at TT, workload                           915.3 mW             914.8 mW
wire                                            690.3 mm             580.0 mm
placed cells                                    26,017               26,077
==============================================  ===================  ===================

The slice: setup +34.9 ps, hold +12.1 ps, drop 0.50% / 0.49%, 113.2 mW, 39,998 placed cells.

Release bars
============

After ``make signoff``, each level's sign-off ran once more on the same build with ``--release``
(the sign-off's release bars, under which nothing may be open), each in a folder of its own
(``build/flow/signoff-release``), the slice beside the full top and the reduced top after it:

::

    SIGNOFF PASS cfr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults          04:24 to 04:36
    SIGNOFF PASS ofdm_cfr-full: 30 passed; not applicable: frozen, antenna, rebuilt, faults              04:24 to 04:53
    SIGNOFF PASS ofdm_cfr-reduced: 31 passed; not applicable: antenna, rebuilt, faults                  04:53 to 05:18

Each report marks the run as a release (``"release": true`` in ``report.json``), and the record
check, which compares the main figures with ``runs/signoff.csv``, passed in each. The figures are
those above.

Flat groups
===========

``signoff-flat-groups`` started at 23:35:50, beside the hierarchical steps, and ended at 04:05:53:
``flat groups: 12 ran in 270 min, 0 failed``. Each group is a sign-off run with ``--only`` in a folder
of its own; each printed ``SIGNOFF PARTIAL`` (not signed off, by design of a partial run) with every
check that it ran passed. From ``build/flow/signoff/flat-groups.log`` and each group's log:

=======================  ======  =====  ======  ========  =========  =============================================
Group                    Start   Min    Cores   Estimate  Peak       Checks (seconds from the group's start)
=======================  ======  =====  ======  ========  =========  =============================================
full timing              23:35   72     1       11 GB     11.5 GB    electrical 13/13 (4277), parasitics 3/3,
                                                                     slack 36/36, corners 11/11 (4296)
full power               00:41   62     2       12 GB     15.1 GB    power 4/4 (2118), ir 2/2 (3721)
full drc                 00:41   49     8       20 GB     12.3 GB    drc 3/3 (2937)
reduced timing           00:47   69     1       11 GB     11.4 GB    electrical 13/13 (4103), parasitics 3/3,
                                                                     slack 36/36, corners 11/11 (4127)
full routing             01:30   71     2       19 GB     22.5 GB    routing 6/6 (4269)
reduced power            01:44   52     2       12 GB     14.7 GB    power 4/4 (1742), ir 2/2 (3115)
reduced drc              02:36   44     8       20 GB     11.8 GB    drc 3/3 (2636)
reduced routing          02:42   65     2       19 GB     21.1 GB    routing 6/6 (3894)
full layout              03:20   11     2       25 GB     25.6 GB    equiv 6/6 (229), lvs 7/7 (632)
full physical            03:31   11     2       21 GB     9.5 GB     placement 4/4 (385), grid 7/7 (637),
                                                                     macros 11/11 (648)
reduced physical         03:42   10     2       21 GB     8.9 GB     grid 7/7 (572), placement 4/4 (593),
                                                                     macros 11/11 (599)
reduced layout           03:52   14     2       33 GB     32.0 GB    equiv 6/6 (347), frozen 4/4 (590),
                                                                     lvs 7/7 (796)
=======================  ======  =====  ======  ========  =========  =============================================

So in each outline every check that ``make signoff`` holds for the flat layout passed in one run:
equiv, lvs, drc, routing, placement, macros, grid, parasitics, slack, corners, electrical, power and
ir, and frozen in the reduced outline. None of these is a sign-off verdict of the flat layout; the
constraint audits and goals (``make signoff-flat-audits``) are outside ``make signoff`` and did not
run here.

What the flat groups read (same layouts as run 24):

===========================================  ==================  ==================
Reading                                      Full                Reduced
===========================================  ==================  ==================
flat setup at SS, func / shift               +9.8 / +432.5 ps    +26.6 / +455.1 ps
flat hold at FF, func / shift                +12.1 / +12.1 ps    +11.6 / +11.6 ps
flat setup at TT / FF, func                  +146.7 / +223.9 ps  +157.0 / +226.8 ps
flat drop, VDD / VSS                         1.83% / 1.91%       1.84% / 1.91%
flat power at TT, workload                   905.4 mW            904.8 mW
signal nets in the routing check, none open  383,296             383,356
drc windows (the sign-off's draw)            702 of 3,510        666 of 3,330
===========================================  ==================  ==================

The timing groups now derate the slices' 80 SRAMs by 10% each way (commit d344b9b); the worst setup at SS
and hold at FF of both outlines are run 24's, with 5%, to the 0.1 ps. The worst flat drop is at a twiddle
SRAM's supply pin in slice 0 (both rails of the full outline, VSS of the reduced one) and slice 4
(VDD of the reduced one), as in run 24. Each drc check judged no marker; 321,242 and 311,964 markers
lie in 15 rules that the kit's stock blocks break too, which the check does not judge. The reduced
outline's frozen check found no change of ports, pins or logic against the full outline.

After the groups, ``make compare-constraints`` passed in both outlines (4,491 resolved constraints in
each corner of func and 4,489 in shift, the same objects hierarchically and flat), its failing
demonstration failed as it must (``FAIL: 1 resolved constraints differ``), and ``make crossing-nets``
gave run 24's tables of the top's nets over the slices, line for line (``runs/24-release-1.2.rst``,
"The top's wires over the slices").

Before and after
================

======================================  ===============================  ===============================  ==========
Release 1.2 (run 24) / 1.3 (run 27)     Full                             Reduced                          Limit
======================================  ===============================  ===============================  ==========
hierarchical sign-off                   OPEN (ir) / PASS                 OPEN (ir) / PASS
flat groups' checks passed               13, some run again / 13          14, some run again / 14
channels between slices, um             11.912 / 11.912                  11.912 / 11.912                  at most 12
hierarchical setup at SS, ps            +33.8 / +33.8                    +30.9 / +30.9                    0
hierarchical hold at FF, ps             +14.0 / +14.0                    +11.6 / +11.6                    0
flat setup at SS, ps                    +9.8 / +9.8                      +26.6 / +26.6                    0
flat hold at FF, ps                     +12.1 / +12.1                    +11.6 / +11.6                    0
flat drop, VDD                          1.83% / 1.83%                    1.84% / 1.84%                    3%
flat drop, VSS                          1.91% / 1.91%                    1.91% / 1.91%                    3%
hierarchical drop, VDD                  7.63% / 0.75%                    7.27% / 0.82%                    2.2%
hierarchical drop, VSS                  7.54% / 0.83%                    6.87% / 0.78%                    2.2%
top's wire, mm                          690.3 / 690.3                    580.0 / 580.0
power at TT, hierarchical, mW           915.3 / 915.3                    914.8 / 914.8
power at TT, flat, mW                   905.4 / 905.4                    904.8 / 904.8
======================================  ===============================  ===============================  ==========

``make signoff`` took 227 minutes in run 24, where it ended on a full disk and several flat groups
and checks were run again outside it, and 281 minutes here, run whole.

Time
====

=====================================  =================  =============================================
Part of make signoff                   UTC                Minutes
=====================================  =================  =============================================
layouts of every level, flat merges    23:26 to 23:35     9
hierarchical steps                     23:35 to 00:41     66, beside the full outline's timing group
flat groups                            23:35 to 04:05     270
constraint comparisons, net tables     04:05 to 04:07     1
whole                                  23:26 to 04:07     281 (4 h 41 min)
=====================================  =================  =============================================

This is the first ``make signoff`` that ran whole within the machine, and it misses the aim of about
four hours by about 40 minutes. The flat groups set its length: while the hierarchical steps ran,
their 26 GB were held back and only the full outline's timing group (11 GB) fitted the remaining
18 GB; after them, two or three groups ran at a time. Held at their measured peaks, the twelve groups
take about 8,300 GB-minutes (routing 2,970, power 1,700, timing 1,615, drc 1,120, layout 730,
physical 190), so within 44 GB they need at least about three hours and ten minutes even packed
without a gap, and the two timing groups each run their six timing sessions one after another, 70
minutes a group. The estimates behind the schedule came from run 24's groups under swapping; here
the drc and physical groups peaked at about half of them, and the power and routing groups 2 to 3 GB
over, which the schedule's check of the machine's free memory absorbed. A schedule that starts the
groups by this run's peaks would pack them closer; it has not been tried. Run 24 (all groups at
once, out of memory), commit 53b5e2f (a start by estimated peaks, one group run) and this run are
the three schedules so far; a machine with about twice the memory would run the groups side by
side, as run 24 tried.
