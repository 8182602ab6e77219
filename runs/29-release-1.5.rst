=======================================================================
29: release 1.5, a start in the cycle after a start, and flat setup
=======================================================================

One fault of the slice's signal buffers was mended after RTL freeze (specification, "Changes after
RTL freeze"), the top's routing stage was given a margin on the fabric inputs, and every level was
laid out again from the RTL by ``make signoff RECORD=--record`` on a fresh clone of commit a3c5e36
beside the project, with an empty build folder, from 20:49 UTC on 26 December. The full outline's
flat timing group failed on the pending row that release 1.4 had left for it, and was run again on
the same build with the row removed (commit 8f52c55), as described below.

The fault
=========

``cfr_output_stage`` registered a start's take into ``sym_take``, and ``cfr_signal_buffers`` marked
the taken buffer playing one cycle after the start. A second start in that cycle found the same
buffer still ready and took it again, so the lane played the same symbol from its first prefix
sample. In the next cycle the registered take marked the buffer that ``sym_buffer`` then named, the
other ready one, as playing, with nothing to free it, and the cut freed the buffer that the lane was
playing, which the engine could then write. The slice went on with one signal buffer, and later
bursts of that antenna were held for 12,000 to 22,500 cycles. The take now reaches the signal buffers
in the start's own cycle.

The other ways in which a start changes the buffers' state were read for the same delay. The start
that finds no symbol ready already reaches them in its own cycle (``lost``, release 1.4). The cut's
``play_done`` still passes a register, so the cut buffer becomes free one cycle after the start; that
buffer is neither ready nor named by ``sym_buffer`` in that cycle, so only the engine's grant of it
waits one cycle. The registered ``underrun`` feeds the status counter alone.

The slice testbench has one more run, ``restart_next_cycle``, sharing the plusargs of
``start_after_tick``: both buffers hold a complete symbol, the lane starts and starts again one cycle
later, and four more starts, one a slot, must play the following symbols while every burst is taken
within 31,141 cycles of the previous burst's last beat. On the RTL of commit 9e32513 it fails::

    BENCH FAIL at 294381.500 ns: sample 0 of symbol 7 is d9a819f0 (that of symbol 6) at edge 294382, expected f8e0f210

and with the repair every slice run passes (``SIGNOFF PASS cfr_slice`` below, bench 15 of 15).

Flat setup of the full outline
==============================

Release 1.4's flat timing read the fabric inputs' paths to the first fabric stage 25 to 68 ps worse
than the top's routing stage did with the slices' metal laid under its wires (-6.3 ps against +61.5
ps at ``fab_in_data[465]``). Two causes were read from the reports. The flat port reference, the
mean clock arrival, takes in the slices' 29,000 registers each and came at 0.777 ns, 32 ps after the
routing stage's (0.745 ns); and a wire from a south pin crosses a slice to the spine, where the flat
extraction loads it with the slice's own wires. Every other top path was within 30 ps. The routing
stage's repairs now take the fabric inputs' budget 70 ps tighter (``fabric_input_margin``) and the
reports read the constraints as written. The routing stage then read those paths at +103 ps (full)
and +108 ps (reduced), from +54 ps, and the flat timing of both outlines is now set by the slice's
own worst path:

==============================================  ===================  ===================
Flat setup at SS, release 1.4 (run 28) / 1.5    Full                 Reduced
==============================================  ===================  ===================
worst endpoint                                  -6.3 / +16.8 ps      +5.8 / +16.8 ps
worst fabric input to the first stage           -6.3 / +90.2 ps      +5.8 / +66.6 ps
flat hold at FF                                 +10.0 / +4.4 ps      +13.5 / +12.5 ps
==============================================  ===================  ===================

The full outline's flat hold fell to +4.4 ps on fabric inputs (``fab_in_data[241]`` to
``u_fabric_stage_1.g_group[3].data_q[49]``), whose paths the tighter setup budget made faster: the
hierarchical sign-off reads that path at +12.7 ps, since its port reference arrives 8.7 ps later at
FF (0.4008 against 0.3921 ns).


The full outline's timing group failed in ``make signoff`` on the row alone::

    FAIL  slack        36 of 37 items passed, 4217 s
            fail pending/setup/func/SS: nothing fails under the pending row ofdm_cfr_flat-full:slack:setup/func/SS: remove the row
    figures: period_ns=1 setup_slack_ns=0.016788 hold_slack_ns=0.004405

The row was removed (commit 8f52c55) and fast-forwarded into the run's clone, which changed no input
of a layout or constraint. To give the group's second run memory beside the schedule, the schedule's
hold file was created again at 22:13, which lowers its budget by 26 GB, and the second run started
when the full drc group ended (22:50) and removed the file when it ended (00:04). The other groups
waited meanwhile, so the schedule ran longer than run 28's. The second run read the same figures::

    PASS  slack        36 of 36 items passed, 4407 s
    figures: period_ns=1 setup_slack_ns=0.016788 hold_slack_ns=0.004405
    SIGNOFF PARTIAL ofdm_cfr_flat-full (not signed off): 4 passed

The flat groups, from ``build/flow/signoff/flat-groups.log`` and each group's log (``flat groups: 12
ran in 339 min, 1 failed``, the full timing group's first run):

=======================  ======  =====  ======  ========  =========  =============================================
Group                    Start   Min    Cores   Estimate  Peak       Checks (seconds from the group's start)
=======================  ======  =====  ======  ========  =========  =============================================
full timing, first       20:58   70     1       11 GB     11.7 GB    electrical 13/13, parasitics 3/3,
                                                                     **slack 36/37** (4217), corners 11/11
full power               22:04   55     2       12 GB     15.8 GB    power 4/4 (1766), ir 2/2 (3286)
full drc                 22:04   46     8       20 GB     12.5 GB    drc 3/3 (2765)
reduced timing           22:09   67     1       11 GB     11.5 GB    electrical 13/13 (3960), parasitics 3/3,
                                                                     slack 36/36 (3980), corners 11/11
full timing, second      22:50   74     1       outside   not taken  electrical 13/13 (4383), parasitics 3/3,
                                                                     slack 36/36 (4407), corners 11/11
reduced power            23:15   62     2       12 GB     14.9 GB    power 4/4 (2019), ir 2/2 (3704)
full routing             00:04   83     2       19 GB     22.3 GB    routing 6/6 (4985)
reduced drc              00:17   49     8       20 GB     11.9 GB    drc 3/3 (2932)
reduced routing          01:06   74     2       19 GB     21.4 GB    routing 6/6
full layout              01:27   11     2       25 GB     27.6 GB    equiv 6/6 (260), lvs 7/7 (667)
full physical            01:39   12     2       21 GB     9.6 GB     placement 4/4 (430), grid 7/7 (714),
                                                                     macros 11/11 (728)
reduced physical         01:51   11     2       21 GB     9.0 GB     placement 4/4 (374), grid 7/7 (610),
                                                                     macros 11/11 (622)
reduced layout           02:20   17     2       33 GB     33.6 GB    equiv 6/6 (453), frozen 4/4 (749),
                                                                     lvs 7/7 (1006)
=======================  ======  =====  ======  ========  =========  =============================================

===========================================  ==================  ==================
Reading                                      Full                Reduced
===========================================  ==================  ==================
flat setup at SS, func / shift               +16.8 / +274.3 ps   +16.8 / +443.6 ps
flat hold at FF, func                        +4.4 ps             +12.5 ps
flat setup at TT / FF, func                  +188.6 / +234.1 ps  +178.3 / +247.8 ps
worst fabric input, flat setup at SS         +90.2 ps            +66.6 ps
flat drop, VDD / VSS                         1.82% / 1.90%       1.83% / 1.90%
flat power at TT, workload                   905.3 mW            904.7 mW
flat wire                                    3,833 mm            3,723 mm
signal nets in the routing check, none open  383,850             380,410
drc windows (the sign-off's draw)            702 of 3,510        666 of 3,330
===========================================  ==================  ==================

The worst flat drop is at a twiddle SRAM's supply pin in slice 0, and for VDD of the reduced outline
in slice 4, as before. After the groups, ``make compare-constraints`` passed in both outlines (4,491
resolved constraints in each corner of func, 4,489 in shift) and its demonstration failed as it must
(``FAIL: 1 resolved constraints differ``). ``make crossing-nets`` tabled the top's nets over the
slices:

================  =====  =====  ===============  ===========  ============  ===========  ============
Outline           Layer  Nets   Over slices, um  Mean dC, fF  Worst dC, fF  Mean dt, ps  Worst dt, ps
================  =====  =====  ===============  ===========  ============  ===========  ============
full              M6     329    20,876           +1.06        +5.31         +3.3         +17.6
full              M7     1,327  181,885          +2.16        +10.68        +3.5         +21.5
reduced           M6     273    18,510           +1.31        +5.49         +4.1         +13.9
reduced           M7     1,009  148,403          +2.39        +10.68        +5.6         +29.9
================  =====  =====  ===============  ===========  ============  ===========  ============

Hierarchical steps
==================

::

    SIGNOFF PASS cfr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ofdm_cfr-full: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS ofdm_cfr-reduced: 30 passed; not applicable: antenna, rebuilt, faults, record
    SCAN PASS: 4 chains of 1557 to 1559 flops shifted 1623 bits                  (slice)
    SCAN PASS: 18 chains of 84 to 5805 flops shifted 5869 bits                   (each outline)
    PASS  channels: 11.912, 11.912, 11.912, 11.912, 11.912, 11.912 um, at most 12.0
    PASS  kept edges: 979 west, south and east pins equal
    flat func SS setup: worst slack 17.9 ps, 0 violating endpoints        (own flat timing, both outlines)
    flat func FF hold: worst slack 12.5 ps, 0 violating endpoints         (both outlines)
    ir_grid VDD: worst drop 11.01 mV (1.57% of 0.7 V), VSS 11.50 mV (1.64%), limit 2.2%: PASS      (full)
    ir_grid VDD: worst drop 12.08 mV (1.73% of 0.7 V), VSS 8.26 mV (1.18%), limit 2.2%: PASS       (reduced)

==============================================  ===================  ===================  ===================
Hierarchical sign-off                           Slice                Full                 Reduced
==============================================  ===================  ===================  ===================
setup at SS / hold at FF                        +18.0 / +12.5 ps     +45.0 / +12.7 ps     +20.3 / +15.8 ps
drop, VDD / VSS                                 0.50% / 0.49%        0.87% / 0.82%        0.82% / 0.84%
power at TT, workload                           113.2 mW             915.2 mW             914.6 mW
wire                                            393 mm               689.3 mm             579.0 mm
placed cells                                    39,582               29,819               26,379
synthesized cells                               32,304               13,354               same netlist
==============================================  ===================  ===================  ===================

The reduced outline's worst setup path is now a precoder input (``pc_antenna[0]`` to
``u_input_distributor.pc_ready[5]``, +20.3 ps, from +40.0 ps), whose budget the routing stage keeps
as written; the flat timing reads it at +23.0 ps. The mutant draws left the same survivors as release 1.4: #92, #97 and #100 at the top, and
#21 in the slice.

Time
====

``make signoff`` ended with ``32 passed, 1 failed`` (the flat groups, on the stale pending row) after
349 minutes (5 h 49 min), exit status 2.

=====================================  =================  =============================================
Part of make signoff                   UTC                Minutes
=====================================  =================  =============================================
layouts of every level, flat merges    20:49 to 20:58     9
hierarchical steps                     20:58 to 22:04     66, beside the first flat groups
flat groups                            20:58 to 02:37     339, with the full timing group's second run
constraint comparisons, net tables     02:37 to 02:39     2
whole                                  20:49 to 02:39     349 (5 h 49 min)
=====================================  =================  =============================================

The flat groups set the length. Without the hold file the schedule would have started the full
routing group at about 22:52 instead of 00:04. ``make handoff`` ran inside ``make signoff``. The
release bars (``--release``) were not run on this build.

What did not run
================

The flat layouts' constraint audits and goals (``make signoff-flat-audits``) did not run on these
layouts; they ran once, on release 1.2's layouts (run 26). The documents' new entry edge of the
lanes at a core reset (eighth to eleventh ``clk`` edge) was not measured here.
