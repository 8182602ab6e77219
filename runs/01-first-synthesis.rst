=======================================
01: first synthesis and butterfly width
=======================================

The slice was synthesized at the slow corner with all three thresholds, registers kept by name and
polarity, the clock gates kept and the SRAMs as black boxes. The RTL was that of commit f976bcf,
with BUTTERFLY_WIDTH changed in a copy of the package for the two other widths. The synthesis
tool's own estimate of the layout (wires by fan-out, an estimated clock tree) was used for slack.

=====  ======  =========  ================  ===============  =========
Width  Cells   Registers  Area incl. SRAMs  Estimated slack  SLVT share
=====  ======  =========  ================  ===============  =========
16     31,944  6,219      16,428 um2        +3 ps            8.2%
18     33,900  6,443      16,677 um2        +5 ps            7.6%
20     34,769  6,667      16,843 um2        +7 ps            n/a
=====  ======  =========  ================  ===============  =========

The width moves the slice by about 2,800 cells over its range. Width 16 brings it nearest the
planned 29,000 cells, so the package sets BUTTERFLY_WIDTH to 16 from commit a83d982 on. The
reference model's checks give 57.6 dB between the transforms and a floating-point transform at
width 16, against 62.5 dB at 18. The slice is still 2,900 cells over its estimate. The clip unit
alone has 13,100 cells against the plan's 6,000, because each of its two lanes holds a 32-bit
square tree, the Newton step and two 16 x 17 products, each in pipelined carry-save form.

The top, with the slices as black boxes, has 13,319 cells of its own (5,892 registers) against
the planned 13,000.

The latest estimated path at width 16 runs through the twiddle multiplier's partial products
(``u_engine.cosine`` to ``re_cosine_part``). At width 18 it ran through the clip unit's excess
product.
