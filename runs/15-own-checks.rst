===================================================
15: own checks of the top, and their failing inputs
===================================================

Three checks that the sign-off command does not make were added to ``make signoff``. Each was run
once on an input that must fail.

Scan shift of the top
=====================

``make scan-shift-top`` traces the top's eighteen chains through the routed top and the routed slice
netlists and shifts a pseudo-random stream through all of them at once, comparing every bit that
leaves a chain after its length. On the layouts of record 14 both outlines passed::

    SCAN PASS: 18 chains of 80 to 5803 flops shifted 5867 bits

Chains 2k hold 3,110 flops and do not invert, chains 2k+1 hold 3,109 and invert, chain 16 holds the
top's 5,803 ``clk`` flops and chain 17 its 80 ``pclk`` flops. The tracer alone rejects a netlist whose
chains start at the wrong inputs. A copy with ``scan_in[4]`` and ``scan_in[10]`` swapped, two chains of
equal length and parity, was simulated with the intact netlist's chain list
(``make scan-shift-top-demo``)::

    ERROR: tb/scan/ofdm_cfr_scan_tb.sv:91: chain 4: scan_out 1 after 3111 shifts, expected 0
    FATAL: tb/scan/ofdm_cfr_scan_tb.sv:144: SCAN FAIL: 2710 mismatches, 0 of them unknown, on 2 of 18 chains

Clock report
============

``make clock-report`` gives each level's insertion delay and skew by sink kind, and at the top the
slices' registers against the top's, from the sign-off runs' netlists and parasitics, one session for
each mode and corner. On the signed-off slice and the earlier top layout (record 12) at SS:

=======================================  ==========================
Figure                                   SS
=======================================  ==========================
slice flip-flops, min / mean / max       299.0 / 315.6 / 346.3 ps
slice register skew                      47.3 ps
top flip-flops, min / mean / max         679.9 / 709.8 / 731.3 ps
top register skew                        51.4 ps
top registers minus slice registers      -56.9 ps
=======================================  ==========================

That last figure led to the slice clock branches of record 14. The report measures the slice from its
own clock port with the slice SDC's driving cell, which reads 9 ps more than the same slice read flat
under the top's tree (306.2 ps at SS), so the top's balance figure carries that offset. A slice run
folder without its SS parasitics made the script stop::

    Error: clock_report.tcl, 17 clock report: missing input build/clock/bad/cfr_slice/parasitics/SS.spef

Grid analysis of the top
========================

``make ir-top`` stands in for the sign-off's IR check of the top, which feeds each slice's current
into one node (see the pending list). On the layout of record 14, with the power per instance of the
record 12 run scaled to the cells present, it read 3.12% on VDD and 2.85% on VSS against 2.2%,
worst at the die's edges, where each net's nearest bumps stand 36 to 44 um in, and 14.4 mV of it on
M9 alone. The M8 and M9 straps were then doubled to a 10 um pitch and widened to 2 um.

===============  =======================  =======================
Figure           straps 1.6 um, 20 um     straps 2 um, 10 um
===============  =======================  =======================
VDD worst drop   21.85 mV, 3.12%          9.73 mV, 1.39%
VSS worst drop   19.98 mV, 2.85%          10.85 mV, 1.55%
===============  =======================  =======================

The VDD network of the full outline has about 160,000 nodes and 215,000 resistors, and the bump
currents sum to the load (1,304.7 mA) on each net. The slice's own grid is left out, so each slice
strap stands alone, which reads a little high. With one bump per net the check failed::

    ir_grid VDD: worst drop 6905.61 mV (986.52% of 0.7 V) on M5 at (877.31, 12.78) um, limit 5.0%: FAIL

and with the M5 to M6 vias left out it refused to run::

    ir_grid: FAIL, the check cannot run: VDD: 1304.739 mA of load has no path to a bump
