================================================
14: top, reset trunk, chains in the RTL, bumps
================================================

The first whole run of the top (record 12) left two findings to the RTL. The reset pipeline's root
register, which the ``scan_mode`` bypass makes the first register behind ``rst_n``, fed both halves
of the spine, and the 32 scan inputs of the slices were tied low in the RTL and joined only by the
stitching. The root now feeds a trunk register alone, and the top's RTL joins slice k's chains 2j and
2j+1 into top chain 2k+j, so placement no longer rewires slice pins. The block's testbench passed
unchanged (16 of 16 items), and so did the four-state run.

The reduced outline had missed setup on ``fab_in_valid``. The pin stood at the east end of the south
pins, after all 512 data pins, and fed the valid copy of every 64-bit group, the westmost 527 um away.
The valid and credit pins now stand in the middle of the data pins, in both outlines.

The top's M8 and M9 straps had a 20 um pitch with VSS centred 5.08 um and VDD 7.68 um past each
multiple of 20 um, so the bumps of the architecture (40 um grid, 16 um pads, VSS and VDD offset by
20 um) missed the VSS straps altogether. The straps are now centred at 18 um (VSS) and 22 um (VDD)
past each multiple of 20 um, each pad lands on one M9 strap of its net, and ``scripts/bumps.py`` writes
the sign-off's feed points, nine on the strap under each pad.

The tree stage balanced each slice by the clock tree path of the slice's timing view. Measured on the
routed slice, that path leaves out the registers behind the slice's clock gates, and the slices'
registers saw the clock 57 ps after the top's at SS (the clock report of the earlier layout: top
registers 709.8 ps mean, slice pins 436.6 to 466.5 ps plus 315.6 ps inside). Each slice pin now
hangs on a buffer of its own from its tap, ahead of the tap's delay buffers, and gets delay buffers
until its registers, pin arrival plus 306 ps, lie within 16 ps of the top's mean. A first try drove the
branches from behind the taps' delay buffers and left two slices 35 ps late.

::

    clock slices, round 0: top registers 701.5, slice registers ... 639.6 ... 644.8 ... 634.0
    clock slices, round 2: top registers 701.5, slice registers ... 705.0 ... 710.6 ... 699.6

Partial sign-off runs (equivalence, crossings, slack, clocks, electrical) of both rebuilt outlines
passed, and flat timing on their netlists and parasitics gave +22.9 ps setup at SS and +10.4 ps hold
at FF in the functional mode, the same paths inside a slice as before.

=====================  ====================  ====================  ====================
Figure                 full, record 12       full, this layout     reduced, this layout
=====================  ====================  ====================  ====================
setup WNS (sign-off)   +47.2 ps              +31.4 ps              +28.4 ps
hold WNS (sign-off)    +16.1 ps              +15.5 ps              +12.7 ps
flow's WNS, routed     +44.1 ps              +50.9 ps              +31.4 ps
equiv, crossings       FAIL                  PASS                  PASS
router markers         0                     0                     0
=====================  ====================  ====================  ====================

The run folders were build/s2/so-full-p2 and build/s2/so-reduced-p2. The IR check was not part of
these runs.
