=====================================================================
28: release 1.4, the slice's playout repair and full scan, laid out
=====================================================================

Four faults of the slice's signal buffers and output stage and six flip-flops outside the scan
chains were mended in one change after RTL freeze (specification, "Changes after RTL freeze"), and
every level was laid out again from the RTL by ``make signoff RECORD=--record`` on a fresh clone of
commit 5a80e07 beside the project, with an empty build folder, from 14:26 UTC on 26 December.
Nothing was stopped, run again or changed by hand.

The faults
==========

- A start that found no symbol ready marked the symbol in process late one cycle after its
  registered underrun, so a symbol whose pass 30 ended in the start's cycle or the next became
  ready anyway: the lane sent zeros, counted an underrun, and then played that symbol in the next
  slot, a slot behind from then on. ``cfr_output_stage`` now gives ``cfr_signal_buffers`` the start
  that finds no symbol ready in its own cycle (``lost``), and a completion in that cycle is dropped.
- The late mark required a lane that had played a symbol, so a first symbol after reset that
  completed after the lane's first start played in the next slot, and the lane stayed a slot behind
  for good. The mark now applies at every start that finds no symbol ready; the lane still stays
  idle and counts nothing until it has played (specification, Lane starts).
- The output stage loaded the word select and the output scale at each tick and start and used them
  when the read data returned three cycles later, so a start one or two cycles after a tick
  changed the last sample of the cut playout. Both now pass two more registers with the read.
- A completion beside a ready buffer left ``oldest`` as it was, which could name the completing
  buffer. It now names the other buffer.
- The top's flow kept every register named like ``*_sync*`` out of the chains, the bridge's
  acknowledge and core-reset synchronizers and the target's request synchronizer among them, and
  the floorplan and scan check used the same pattern. Only the two reset synchronizers stay out now,
  and the check takes them from the top's RTL.

The synthesized slice grew by 37 um2 of cells (5,987.6 um2 placed and repaired, 32,329 cells),
which rounded the derived core height up by one row pair to a die of 209.92 x 167.40 um, over the
die-area goal, in a first build of the development tree. The slice's floorplan now keeps the core
height fixed at RTL freeze, 305 row pairs, and reports the planned one beside it (164.73 um).

Tests that fail before the repair
=================================

The slice testbench has four more runs, each run with the RTL of commit 6e686d2 and with the
repaired RTL:

======================  ==============================================================  ======
Run                     First failure on the RTL before the repair                      After
======================  ==============================================================  ======
start_near_completion   ``sample 0 of symbol 14 is f8e0f210 (that of symbol 13)``, the   PASS
                        start 3 cycles before completion; -3 and -2 fail alone
first_start             ``sample 0 of symbol 1 is da00f950 (that of symbol 0)``         PASS
start_after_tick        ``sample 37 of symbol 0 is 00f8038c ... expected 07c01c60, the   PASS
                        last sample before a start 1 cycle after its tick`` (4 cuts,
                        4 errors; the first is the sample at an eighth of its scale)
oldest_buffer           ``sample 0 of symbol 2 is 31100810 (that of symbol 3)``         PASS
======================  ==============================================================  ======

The sign-off takes at most twelve bench runs, so first_start and start_near_completion share one
(``+test=first_start,start_near_completion``), each from its own reset. In start_near_completion
a start at the slice's pins up to two cycles before ``in_ready`` is first high there plays the
symbol and an earlier one drops it, on both RTLs; the old RTL kept the dropped symbol at -3 and -2.
The floorplan and scan check, run on the placed full outline of commit 6e686d2, fails as it must::

    FAIL  plain flops: 6 registers without scan but the reset synchronizers, such as u_apb_bridge.u_acknowledge_sync.q$_DFF_P_

and passes on this run's layouts (``0 registers without scan but the reset synchronizers``).

The top's mutant draw changed with the RTL. Three of its 20 control mutants survive: #92 and #100
are release 1.3's #92 and #99 (specification, "Mutants that no port can see"), and #97 writes
``oldest`` also when the completing symbol is dropped, which no port can see, since every completion
that leaves both buffers ready writes it again before it is read; all slice testbench runs pass with
it in place. The slice's draw has its one equivalent survivor, #21, as before.

Hierarchical steps
==================

::

    SIGNOFF PASS cfr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ofdm_cfr-full: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS ofdm_cfr-reduced: 30 passed; not applicable: antenna, rebuilt, faults, record
    SCAN PASS: 4 chains of 1558 to 1559 flops shifted 1623 bits                  (slice)
    SCAN PASS: 18 chains of 84 to 5805 flops shifted 5869 bits                   (each outline)
    PASS  channels: 11.912, 11.912, 11.912, 11.912, 11.912, 11.912 um, at most 12.0
    PASS  kept edges: 979 west, south and east pins equal
    flat func SS setup: worst slack 16.5 ps, 0 violating endpoints        (own flat timing, both outlines)
    flat func FF hold: worst slack 10.0 ps (full), 13.6 ps (reduced)
    ir_grid VDD: worst drop 10.99 mV (1.57% of 0.7 V), VSS 11.48 mV (1.64%), limit 2.2%: PASS      (full)
    ir_grid VDD: worst drop 12.07 mV (1.72% of 0.7 V), VSS 8.31 mV (1.19%), limit 2.2%: PASS       (reduced)

The layouts and merges took 14 minutes (14:26 to 14:40), the hierarchical steps 72 minutes (14:40
to 15:52), beside the full outline's flat timing group.

==============================================  ===================  ===================  ===================
Hierarchical sign-off                           Slice                Full                 Reduced
==============================================  ===================  ===================  ===================
setup at SS / hold at FF                        +17.1 / +13.6 ps     +24.1 / +10.0 ps     +40.0 / +13.4 ps
drop, VDD / VSS                                 0.37% / 0.55%        0.84% / 0.80%        0.82% / 0.80%
power at TT, workload                           113.1 mW             914.2 mW             913.9 mW
wire                                            399 mm               699.7 mm             596.5 mm
placed cells                                    40,765               24,944               27,167
==============================================  ===================  ===================  ===================

The slice's worst setup path now runs inside a twiddle multiplier (``rotation_full[0]`` to
``out_re[14]``); the repair's registers sit in the output stage, and the slack moved with the new
placement of the whole netlist, from +34.9 to +17.1 ps. The full outline's worst hold is the
reset pipeline's register into slice 1's spine port (+10.0 ps).

Flat groups
===========

``signoff-flat-groups`` started at 14:40, beside the hierarchical steps, and ended at 19:24:
``flat groups: 12 ran in 284 min, 1 failed``. Each group is a sign-off run with ``--only`` in a folder of its own, so none is a
verdict of the flat layout. From ``build/flow/signoff/flat-groups.log`` and each group's log:

=======================  ======  =====  ======  ========  =========  =============================================
Group                    Start   Min    Cores   Estimate  Peak       Checks (seconds from the group's start)
=======================  ======  =====  ======  ========  =========  =============================================
full timing              14:40   75     1       11 GB     11.5 GB    electrical 13/13 (4490), parasitics 3/3,
                                                                     **slack 35/36** (4510), corners 11/11
full power               15:52   60     2       12 GB     14.7 GB    power 4/4 (1926), ir 2/2 (3586)
full drc                 15:52   48     8       20 GB     12.4 GB    drc 3/3 (2889)
reduced timing           15:55   70     1       11 GB     11.2 GB    electrical 13/13 (4194), parasitics 3/3,
                                                                     slack 36/36 (4213), corners 11/11
full routing             16:41   79     2       19 GB     22.3 GB    routing 6/6 (4714)
reduced power            16:52   61     2       12 GB     15.5 GB    power 4/4 (2084), ir 2/2 (3622)
reduced drc              17:53   46     8       20 GB     11.9 GB    drc 3/3 (2767)
reduced routing          17:59   67     2       19 GB     21.2 GB    routing 6/6 (4017)
full layout              18:39   10     2       25 GB     27.5 GB    equiv 6/6 (219), lvs 7/7 (606)
full physical            18:49   11     2       21 GB     9.5 GB     placement 4/4 (365), grid 7/7 (622),
                                                                     macros 11/11 (633)
reduced physical         19:00   10     2       21 GB     8.9 GB     grid 7/7 (541), placement 4/4 (562),
                                                                     macros 11/11 (567)
reduced layout           19:10   14     2       33 GB     33.7 GB    equiv 6/6 (350), frozen 4/4 (605),
                                                                     lvs 7/7 (824)
=======================  ======  =====  ======  ========  =========  =============================================

The full outline's timing group failed on one item of its slack check::

    FAIL  slack        35 of 36 items passed
    setup/func/SS: -0.006303 ns (at least 0), fab_in_data[465] to u_fabric_stage_1.g_group[7].data_q[17]$_DFF_P_/D;
    1 of 121251 endpoints miss, by 0.006303 ns in all

The path runs from the south pin through two port buffers to a BUFx3 beside the pin (``rebuffer7066``),
whose net climbs about 170 um over slice 3 to the spine's input buffer (27.4 fF flat, 74 ps and then
110 ps for the next buffer at a 149 ps slew), and through three hold buffers to the stage 1 register.
The flat sign-off takes the port's reference at the mean clock arrival of all registers, the slices'
included (0.777 ns at SS), where the top's sign-off takes it over the top's registers and the slices'
pins (0.762 ns), and loads the wire over the slice with the slice's own metal under it. The route
stage's repair read this outline at +31.8 ps with the slices' metal under the top's wires and the
hierarchical sign-off at +24.1 ps. The miss stands in ``signoff/pending``; an ECO of the routed top
driven by flat timing was not tried here, since it changes both outlines' flat checks, about four and
a half hours of groups on this machine.

What the flat groups read:

===========================================  ==================  ==================
Reading                                      Full                Reduced
===========================================  ==================  ==================
flat setup at SS, func / shift               -6.3 / +435.7 ps    +5.8 / +455.0 ps
flat hold at FF, func                        +10.0 ps            +13.5 ps
flat setup at TT / FF, func                  +143.2 / +221.8 ps  +144.4 / +218.7 ps
flat drop, VDD / VSS                         1.82% / 1.90%       1.83% / 1.91%
flat power at TT, workload                   904.4 mW            904.0 mW
flat wire                                    3,894 mm            3,790 mm
signal nets in the routing check, none open  388,503             390,726
drc windows (the sign-off's draw)            702 of 3,510        666 of 3,330
===========================================  ==================  ==================

The worst flat drop is at a twiddle SRAM's supply pin in slice 0 (both rails of the full outline, VSS
of the reduced one) and slice 4 (VDD of the reduced one), as in release 1.3. Each drc check judged no
marker; 322,823 and 310,976 markers lie in 15 rules that the kit's stock blocks break too, which the
check does not judge. The reduced outline's frozen check found no change of ports, pins or logic
against the full outline.

After the groups, ``make compare-constraints`` passed in both outlines (4,491 resolved constraints in
each corner of func and 4,489 in shift, the same objects hierarchically and flat), and its failing
demonstration failed as it must (``FAIL: 1 resolved constraints differ``). ``make crossing-nets``
tabled the top's nets over the slices:

================  =====  =====  ===============  ===========  ============  ===========  ============
Outline           Layer  Nets   Over slices, um  Mean dC, fF  Worst dC, fF  Mean dt, ps  Worst dt, ps
================  =====  =====  ===============  ===========  ============  ===========  ============
full              M6     349    26,243           +1.29        +5.12         +3.8         +14.2
full              M7     1,414  192,439          +2.15        +10.26        +5.7         +34.3
reduced           M6     388    22,199           +0.94        +4.42         +3.2         +15.3
reduced           M7     1,015  148,329          +2.38        +10.28        +6.6         +30.5
================  =====  =====  ===============  ===========  ============  ===========  ============


Before and after
================

==============================================  ===================  ===================  ==========
Release 1.3 (run 27) / 1.4 (run 28)             Full                 Reduced              Limit
==============================================  ===================  ===================  ==========
hierarchical sign-off                           PASS / PASS          PASS / PASS          PASS
hierarchical setup at SS, ps                    +33.8 / +24.1        +30.9 / +40.0        0
hierarchical hold at FF, ps                     +14.0 / +10.0        +11.6 / +13.4        0
flat setup at SS, ps                            +9.8 / -6.3          +26.6 / +5.8         0
flat hold at FF, ps                             +12.1 / +10.0        +11.6 / +13.5        0
hierarchical drop, VDD                          0.75% / 0.84%        0.82% / 0.82%        2.2%
hierarchical drop, VSS                          0.83% / 0.80%        0.78% / 0.80%        2.2%
flat drop, VDD                                  1.83% / 1.82%        1.84% / 1.83%        3%
flat drop, VSS                                  1.91% / 1.90%        1.91% / 1.91%        3%
top's wire, mm                                  690.3 / 699.7        580.0 / 596.5
power at TT, hierarchical, mW                   915.3 / 914.2        914.8 / 913.9
power at TT, flat, mW                           905.4 / 904.4        904.8 / 904.0
top's own flip-flops on chain 16                5,803 / 5,805        same
top's own flip-flops on chain 17                80 / 84              same
==============================================  ===================  ===================  ==========

The slice went from +34.9 / +12.1 ps setup and hold to +17.1 / +13.6 ps, and from 31,934 to
32,329 synthesized cells, in the same outline.

Time
====

``make signoff`` ended with ``32 passed, 1 failed`` (the flat groups, on the full outline's slack)
after 298.7 minutes (4 h 59 min), exit status 2.

=====================================  =================  =============================================
Part of make signoff                   UTC                Minutes
=====================================  =================  =============================================
layouts of every level, flat merges    14:26 to 14:40     14
hierarchical steps                     14:40 to 15:52     72, beside the full outline's timing group
flat groups                            14:40 to 19:24     284
constraint comparisons, net tables     19:24 to 19:25     1
whole                                  14:26 to 19:25     299 (4 h 59 min)
=====================================  =================  =============================================

The flat groups set the length, as in run 27 (281 minutes there); the hierarchical steps took six
minutes longer, and the full timing group, the routing groups and the reduced layout group each a few
minutes longer, with the schedule and its estimates unchanged. ``make handoff`` ran inside ``make
signoff``. The release bars (``--release``) were not run on this build.

What did not run
================

The flat layouts' constraint audits and goals (``make signoff-flat-audits``) did not run on these
layouts; they ran once, on release 1.2's layouts (run 26). Of the bounds at the ports that the
documents now give, a probe simulation of the top's RTL outside the testbench measured two:
``pc_ready`` falls at the seventh ``clk`` edge after ``rst_n`` falls and is high again 13 edges after
``rst_n`` rises. The others (``apb_pready`` at the start of presetn, the lag of the counters and of
STATUS) were not measured here.
