=====================================================
19: changes for closure ahead of the release run
=====================================================

A review of the sign-off configuration and of run 18 asked for five changes before the release. Each
was built in a working folder and checked by a partial or whole sign-off run, and run 20 then
rebuilt everything from a clean checkout.

Clip lane registers
===================

``excess_sum_11`` and ``excess_carry_11`` in ``cfr_clip_lane`` were declared from bit 4 and bit 6.
The sign-off's RTL reader numbers such bits from 0, so the equivalence and RTL checks could not pair
them, and they stood under ``[[retimed]]``, which they are not. They are now declared from bit 0 with
the same function, and the entry is gone. The rebuilt slice passed its whole sign-off, with both
checks proving every register::

    PASS  equiv        6 of 6 items passed, 114 s
    PASS  rtl          7 of 7 items passed, 524 s
    SIGNOFF PASS cfr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The slice's netlist keeps 31,934 cells and 6,219 registers. Placement followed the new register
names, so the layout moved slightly.

=====================  ==============  ==============
Slice                  Run 18          Rebuilt
=====================  ==============  ==============
setup at SS            +23.4 ps        +34.9 ps
hold at FF             +10.0 ps        +12.1 ps
placed cells           39,049          39,998
utilization            52.3%           52.7%
power                  113.0 mW        113.2 mW
=====================  ==============  ==============

Slice timing views
==================

The slice's views were written after an extraction that the timer did not see, so every arc left out
the slice's wires. The clock to ``out_data[17]`` arc read 372 ps in the old view and 522 ps in a view
timed on the extracted wires, and flat timing of the same path agrees with the new figure within
0.1 ps. The top had been built and signed off on the old views, so its own paths to and from the
slices looked better than they are. Timed with corrected views, the run 18 layout of the full outline
read -54.5 ps in the flow's extraction at SS on ``g_slice[0].u_spine.out_data[17]`` and ``[19]``,
while flat timing on the sign-off's extraction had read +14.1 ps. The views now time the extracted
wires, and both tops were rebuilt on them. In partial sign-off runs on the working build (slack,
clocks and electrical) they read as below. The first rebuild of the full outline let setup repair
rebuild 30 cones of logic (+52.1 ps), which the reduced outline cannot follow (next section), so the
figures are those of the second rebuild, in which no cone is rebuilt.

====================  ====================  ====================
Outline               Run 18, old views     Rebuilt, new views
====================  ====================  ====================
full, setup at SS     +60.0 ps              +14.9 ps
full, hold            +13.4 ps              +15.5 ps
reduced, setup at SS  +34.7 ps              +14.4 ps
reduced, hold         +12.6 ps              +15.0 ps
====================  ====================  ====================

Reduced outline as a late change
================================

The reduced outline's configuration gained a ``[frozen]`` table that starts at the full outline's
routed layout and keeps ports, pins (the north pins excepted) and logic. The first frozen check
failed on 5,615 registers, because the scan chains were stitched anew from the reduced placement::

    FAIL  frozen       3 of 4 items passed, 83 s
        fail logic: 5615 changes: g_slice[0].u_spine.out_data[0] (its cell or an input differs), ...

The reduced flow now replays the full outline's scan order. The second run failed on 16 registers of
one counter, whose input cone setup repair had rebuilt (``remap7525``) in the reduced outline, and
once both tops were built on the new slice views the full outline's repair rebuilt 30 cones of its
own (48 registers differed). Setup repair now leaves the logic and pin order alone in both outlines,
since the full outline is the start of the late change, and the check passes::

    PASS  frozen       4 of 4 items passed, 116 s
        note: pins: frozen.except allows 514 changes

Replaying the scan order left the full outline's layout unchanged, bit for bit.

Where the sign-off's IR drop of the top is lost
===============================================

``scripts/ir_feed_report.py`` rebuilds the sign-off's resistor network of the top from the currents
and voltages that it wrote for run 18, with its resistances and the DEF's widths and cut counts, and
follows the worst node to a bump. Its worst drop equals the sign-off's within 0.01% on each net, and
at 32,926 cell terminals on VDD it agrees within 0.43 mV for 99% of them. The sign-off feeds each
slice at the midpoint of each of its 39 M5 straps of each net, about 4.1 mA a strap. The chain from
the worst node of the full outline's VDD::

    element from                     to                            mA     ohm      mV  sum mV
    M5      M5 (189.960, 295.290)    M5 (189.960, 293.577)      2.005   6.609  13.252   13.25
    V5 x16  M5 (189.960, 293.577)    M6 (189.960, 293.577)      1.002   0.738   0.739   13.99
    M6      M6 (189.960, 293.577)    M6 (195.360, 293.577)      1.026   7.125   7.310   21.30
    M6      M6 (195.360, 293.577)    M6 (198.152, 293.577)      3.128   3.684  11.523   32.82
    V6 x6   M6 (198.152, 293.577)    M7 (198.152, 293.577)      6.314   1.367   8.629   41.45

=====================  =========  =========  ===========
Drop, mV               VDD full   VSS full   VDD reduced
=====================  =========  =========  ===========
M5 next to the feed    13.25      16.61      9.38
V5 next to the feed    0.74       0.83       0.64
M6                     18.83      20.97      16.52
V6                     8.63       5.55       7.88
M7 to the bump         12.71      8.95       17.14
sum                    54.16      52.91      51.56
sign-off               53.92      52.89      51.21
=====================  =========  =========  ===========

Within 5.4 um of slice 4's centre line the 78 V5 cuts next to the feed points carry 98.6 of the
slice's 161.4 mA. Against the same grid with each slice's current spread along its straps (the own
analysis), the elements on that line carry many times their share::

    element   count  sign-off max      sum  count  spread max      sum  max ratio
    V5           78         2.507    98.60     78       0.139    10.31       18.1
    M6           96         3.737   129.06     96       0.329    15.29       11.4
    V6           20         6.314    95.85     20       0.608    10.10       10.4
    M7           90         6.525   168.28     40       0.714    13.79        9.1

The top's own cells read 17.9 mV (median) within 5.4 um of a slice's centre line and 0.56 mV beyond
43 um, so the top's grid drops where the feed points crowd the current and nowhere else. A hand
calculation from the same currents, not part of the script, puts 20.4 mV (2.91%) on VDD and 22.1 mV
(3.15%) on VSS in the full outline into the M5 pieces and V5 cuts next to the feed points alone,
with no resistance above V5, so no change to the top's grid could bring this analysis within the
top's 2.2%. The drop lies at the analysis's feed points, and the row
in ``signoff/pending`` keeps its 'tool:' reason with these figures. The top's grid was not changed.

Own grid analysis on the sign-off's resistances
===============================================

``make ir-top`` took M8 and M9 from the extraction rules (about 0.34 and 0.36 ohm a square), where
the sign-off takes 0.401 for M7 to M9. It now takes every metal and cut at the sign-off's figures. On
run 18's layouts:

=====================  ==============  ==============
Outline, rail          Before          After
=====================  ==============  ==============
full, VDD              1.39%           1.52%
full, VSS              1.55%           1.66%
reduced, VDD           1.54%           1.68%
reduced, VSS           1.05%           1.13%
=====================  ==============  ==============

It still counts 2 cuts in each V5 via, where the sign-off's currents close with 16 (two bar cuts of
8 cut equivalents each), so its figure is slightly pessimistic: with 16, the full outline read 1.43%
and 1.56%.

Clock report of the top
=======================

The top's clock report took each slice's insertion from the slice's own report, whose SDC drives the
clock port through a BUFx2. It now reads the slices flat under the top's tree, as flat timing does.
On run 18's data the top's flip-flops lie +23.8 ps after the slices' at SS (759.5 against 735.7 ps
mean), where the old report gave +16.9 ps.
