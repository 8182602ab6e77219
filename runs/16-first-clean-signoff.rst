=====================================================
16: first make signoff from a clean checkout (failed)
=====================================================

``make signoff RECORD=--record`` ran on a fresh clone of commit 686e8d8 with an empty build folder.
It rebuilt the slice and both outlines to GDS and ran every step: 9 passed and 3 failed.

::

    SIGNOFF PASS cfr_slice: 26 passed
    SCAN PASS: 4 chains of 1554 to 1555 flops shifted 1619 bits
    SIGNOFF OPEN ofdm_cfr-full (not signed off): 27 passed; open: ir
    SIGNOFF FAIL ofdm_cfr-reduced (not signed off): 26 passed; failed: electrical; open: ir
        fail slew/func/SS: 2 pins over; worst load_slew10169/A 0.3766 ns (at most 0.32)
    flat func SS setup: worst slack -11.4 ps, 1 violating endpoints          (full)
    ir_grid: FAIL, the check cannot run: 1.360 mW of the power file's instances are not in the DEF

The slice came out identical to its signed-off build of record 11 (setup +23.4 ps, hold +10.0 ps,
113 mW, IR 0.50%), so the flow repeats exactly at its pinned thread counts.

The three failures had two causes. The top's synthesis listed the slice's timing view as a wildcard
prerequisite, which a fresh build folder does not yet hold, so the full outline was synthesized with
the slices untimed (13,325 cells). The reduced step then found the view newer than the netlist and
synthesized again (13,353 cells), and a later step rebuilt the full layout behind its finished
sign-off run. The full outline's flat timing (a slice output into its spine register, 817 ps through
eight buffers on the untimed netlist) and the grid analysis's missing instances both come from this.
The view is now a plain prerequisite. The reduced outline's two slew misses sit on the ``scan_mode``
tree (a BUFx2 driving 178 um), a net that the case analysis holds constant in both modes, so the
flow's timer saw no slew on it. It now gets the same repair as ``scan_en``.

The sign-off's own IR check read 7.70% (VDD) and 7.56% (VSS) on the full outline and 7.32% and
6.95% on the reduced one, with the bumps as sources and each slice fed at one node; the grid
analysis read 1.54% and 1.05% on the reduced outline.

=========================  ===================  ===================
Figure                     full                 reduced
=========================  ===================  ===================
verdict                    OPEN (ir)            FAIL (electrical)
setup WNS, sign-off        +29.9 ps             +36.5 ps
hold WNS, sign-off         +11.8 ps             +14.2 ps
power                      913 mW               913 mW
flat setup at SS           -11.4 ps             pass
=========================  ===================  ===================

Rebuilt in the working build with both fixes, partial runs of both outlines passed equivalence,
crossings, slack (full +60.0 / +13.4 ps, reduced +34.7 / +12.6 ps), clocks and electrical, and flat
timing gave +14.1 ps (full) and +22.9 ps (reduced) at SS and +10.4 ps hold at FF.
