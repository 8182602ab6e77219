============================
12: top, first sign-off run
============================

Before the whole run, two partial runs on the full outline found the last timing faults of the top.
The four taps' trees are each balanced alone, and their registers' mean arrivals at SS came out 64 ps
apart (559, 590, 679 and 607 ps by column in one build), so the fabric's stage 1 flops were clocked
87 to 135 ps before the register that sign-off takes as the mean arrival, and fabric inputs missed
setup by up to 34 ps. ``repair_clock_tree`` did not even the taps out, and ``-max_skew 0`` changed
nothing. The tree stage now measures each tap's mean register arrival at SS and puts BUFx4 delay
buffers at the roots of the early taps until each lies within 16 ps of the latest tap's first figure,
half a buffer. A moving target made the taps overtake each other for twelve rounds; a fixed one
settles in one or two. The scan input ports that feed a slice also get a buffer of their own in the
stitching, since one of them met the slice pin directly.

The whole run (build/flow2/so-top-full) on that layout passed timing at every corner and mode,
power, routing, LVS, the clocks, the electrical limits, gate-level simulation, coverage and the
mutants. It failed five checks.

::

    fail unread_input: apb_paddr[0], apb_paddr[1]
    fail unlisted/func: 16 crossings: scan_in[15] (asynchronous) to g_slice[7].u_slice.scan_in[2] (clk)
    fail reset/rst_n: stage 1 of 2 (u_reset_pipeline.root_q) must feed one flip-flop of its own clock
        and nothing else, and feeds u_reset_pipeline.east_reset_n, u_reset_pipeline.west_reset_n
    fail macros: 32 of 1384 macro inputs differ from the synthesised netlist: g_slice[7].u_slice/scan_in[0], ...
    fail drop/VDD: 8.7319 % (at most 2.2), 61.1 mV at g_slice[7].u_slice (780.108, 295.29)

The unread address bits are ignored by the interface's definition and are now listed under
``[[allow]]``, and the scan inputs of the slices, which are sampled only in shift mode, under a
``[[crossing]]`` of scheme other for the functional mode. The reset finding concerns the RTL's reset
pipeline, whose first register after the pin fans out to two branches, and was left to the RTL. The
32 macro inputs are the slices' scan inputs, tied low in the synthesized netlist and joined into the
chains by the stitching. ``[[inserted]]`` names top-level ports alone and refuses a macro pin
("matches no port of the final netlist"), so neither the equivalence nor the RTL check can be told
of them.

The IR drop is read at one node per slice, at the centre of each slice on M1, into which the whole
113 mW of that slice is fed, although the top's grid lands 2,418 M5 to M6 vias on each slice's M5
straps and its LEF has power pins on M5 alone. The spine's own cells drop 2.5 mV at most (0.36%),
and the worst of the rest, 30 mV, are fillers in the channels at the height of those feed points.
The figure therefore measures the analysis's single feed point for each slice more than the grid,
and no own check of the grid into the slices' straps stands in for it yet.

The whole run took 44 minutes, 2,646 s of it in DRC, and ended FAIL with 24 checks passed: equiv,
rtl, structure, crossings, ir and record failed (record only for want of a first row). Its figures:
setup +53.1 ps, hold +10.2 ps, power 915 mW, wire 708 mm, latency 32,246 cycles and symbol time
32,175 cycles (both goals pass), and the slice level passes.

Once the slice had been rebuilt (run 11) the top was routed again on its views, and a partial run
found 78 scan enable pins up to 430 ps against the 320 ps limit: the top had the slice's blind repair
of the constant scan enable net. The top now lifts the case analysis in both modes at placement, with
30% in hand, and again after detailed routing, with 10%. That layout passed slack, electrical and
clocks (setup +47.2 ps, hold +16.1 ps). The reduced outline, routed with the same scripts on the same
views, passed electrical and clocks, and failed setup by 47.3 ps on three endpoints, all from
fab_in_valid to the stage 1 valid registers (a 527 um path; the flow read -19.1 ps).

=====================  ===================  ====================  ====================
Figure                 partial, skew 25 ps  whole run, taps       final slice, partial
=====================  ===================  ====================  ====================
setup WNS (sign-off)   -34 ps, 83 ends      +53.1 ps              +47.2 ps
hold WNS (sign-off)    pass                 +10.2 ps              +16.1 ps
scan enable slew       pass                 pass                  pass after the fix
port skew              not run              pass                  pass
router markers         0                    0                     0
verdict                FAIL                 FAIL, 24 passed       PARTIAL, 3 passed
=====================  ===================  ====================  ====================

No whole run was made on the final layouts of either outline, and the reduced outline had only the
partial run that the index gives.
