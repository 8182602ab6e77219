=====================
11: slice signed off
=====================

Sign-off took the slice to a pass once the scan enable tree was repaired on real slews. With scan_en
held constant by case analysis the timer gives its net no real slew, so the repairs of the flow had
been blind to it: at the worst pin the flow read 94 ps where sign-off read 329 ps, and 345 ps once the
case analysis was lifted in the flow. Placement now lifts it, repairs the tree with 30% of the slew
limit in hand, keeps the tree's cells from later sizing and reads the SDC again. The ECO stage lifts it
once more and repairs the tree on the extracted wires with 10% in hand, through an incremental route.

::

    SIGNOFF PASS cfr_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    figures: synth_cells=31934 cell_area_um2=5875.8 wire_length_um=3.9395e+05 power_mw=113.2
        setup_slack_ns=0.043253 hold_slack_ns=0.012469

That database (build/flow2/so-slice) still left rows without taps in the two margins beside the macro
row, and the early check of CI refuses them (3.2% of the rows over 30 um from a tap, against 2%). The
floorplan now deletes those rows with their taps. The rebuilt slice routed with no markers at +18.2 ps
of setup and +10.2 ps of hold in the flow, passed the early check and passed sign-off again
(build/flow2/so-slice-i), which recorded its figures in runs/signoff.csv.

=====================  ==================  ==================
Figure                 sign-off run 7      run 8, rows deleted
=====================  ==================  ==================
verdict                PASS, 27 checks     PASS, 27 checks
setup WNS (SS)         +43.3 ps            +23.4 ps
hold WNS               +12.5 ps            +10.0 ps
power (workload)       113.2 mW            113.0 mW
IR drop                0.42%               0.50%
utilization            52.5%               52.3%
placed cells           39,282              39,049
wire                   394 mm              393 mm
router markers         0                   0
=====================  ==================  ==================

Paths into and out of the SRAMs rest on their typical-only view, and the SRAM power on the locked
8 mW and 3 mW, so those figures are estimates.
