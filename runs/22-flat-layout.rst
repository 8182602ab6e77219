===========================================================
22: flat layout of the top and its first flat sign-off runs
===========================================================

The sign-off judges the hierarchical top with each slice as a macro, and its drop analysis feeds each
slice at the midpoints of its M5 straps. To judge drop, timing and the rest on the slices' own cells
and metal, the routed slice is now merged into each of its eight instances in the routed top, and the
flat layout is signed off as one block whose only macros are the SRAMs
(``signoff/ofdm_cfr_flat.toml``, with the locked limits of the flat layout).

Merge
=====

``make flat VARIANT=full|reduced`` runs ``flow/flatten.py`` in OpenROAD's Python, which reads the
routed top's DEF and the routed slice's DEF into two databases. For each slice instance it copies
the slice's cells with their placement, every signal net with its wires, vias and the router's
patches, the slice's supply grid onto the top's VDD and VSS, and the slice's rows. Coordinates move
to the instance's origin and, in the north row, are mirrored about the x axis. A port's net becomes
the top's net on that pin, which keeps the top's wire, gains the slice's wire and the pin shape, and
loses its ends on the removed instance. Nothing is placed or routed again. The merged DEF is read back
into a new database and counted against the top and eight slices, and the merge stops on any
difference. The router then writes the database and the netlist. On the full outline of the current
floorplan (below) the merge takes about 3 minutes and 3 GB::

                                    top          block       expected           flat
    vias M1-M2                    69480         126281        1079728        1079728
    wire nm M3                 69594599      116733564     1003526455     1003526455
    wire nm M7                206670704              0      206670704      206670704
    supply nm M5               21007088       12848690      123796608      123796608
    instances                    240106         129438        1275602        1275602
    signal nets                   31370          44751         387666         387666
    flatten: the flat layout equals the top and 8 instances of cfr_slice

``make flat-demo`` leaves ``g_slice[5]`` out, and the merge stops with 20 figures that differ
(instances 1,136,138 against 1,265,575 on run 20's layout, for example).

First flat run, run 20's layout
===============================

A whole flat sign-off of run 20's full outline, with three jobs at a time, was stopped after 112 minutes with
these checks done::

    PASS  lock, design, size, structure, bench, coverage, equiv, grid, lvs, rtl, macros
    FAIL  placement    3 of 4 items passed, 476 s
          fail legal: check_placement: placed in rows (585668): FILLER_1000_112, ... ;
          site aligned (517712): g_slice[0].u_slice/FILLER_0_1339, ...
    FAIL  crossings    6 of 7 items passed, 4858 s
          fail other/scan_in: scan_in, g_slice[*].u_slice.scan_in: matches no crossing ...

The slices stood where the floorplan's arithmetic put them (x = 10.188 um, y = 5 um), off the top's
site grid of 0.054 um and its row grid of 0.27 um, so the rows copied from a slice fell between the
top's rows and the placement check could no longer place either on one grid. The floorplan now moves
each slice to the nearest point on the site grid that is also on the M3 track pitch of its pins
(0.108 um in x), and onto a pair of the top's rows (0.54 um in y), so that each slice's rows continue
the top's with the same orientation. The slices move by up to 0.27 um. The spine becomes 39.96 um in
the full outline and 21.06 um in the reduced one, within half a row pair of the plan's 40 and 20.81
um, and the floorplan check's spine tolerance is half a row pair.

The crossing entry for the scan inputs names the slices' scan pins, which do not exist in the flat
netlist. There the scan inputs reach only SI pins, which scan_en = 0 shuts in the functional mode,
so the flat configuration leaves the entry out with that reason.

The run also showed the scale of a flat sign-off: the sign-off's own process held up to 35 GB, a
timing session 6.5 GB, and the gate-level runs of the bench take 2 to 5 minutes each on the flat
netlist (16 runs, four times each).

Regridded layouts
=================

After the move, the full outline's hierarchical sign-off read +0.2 ps of setup on an input path of
the fabric (``fab_in_data[336]`` to ``u_fabric_stage_1``), with 21 ps more in the flow's own figure.
The routing stage's repair on extracted wires now keeps 30 ps of setup margin instead of 20. Partial
sign-off runs (``--only slack,electrical``) of the working build:

======================  ============  ================  ================
Outline                 Run 20        Regridded, 20 ps  Regridded, 30 ps
======================  ============  ================  ================
full, setup at SS       +14.9 ps      +0.2 ps           +15.4 ps
full, hold at FF        +15.5 ps      +16.3 ps          +16.3 ps
reduced, setup at SS    +14.4 ps      +23.8 ps          +25.0 ps
reduced, hold at FF     +15.0 ps      +15.3 ps          +15.3 ps
======================  ============  ================  ================

The reduced outline in these runs also stitches its replayed chains before placement (run 21).

Flat sign-off of the regridded full outline
===========================================

The whole hierarchical sign-off of the regridded full outline (working build, three jobs at a time,
129 minutes) passed every check but the IR drop, which stays open on its 'tool:' row, and the record,
whose figures moved by more than 2% from run 20's::

    SIGNOFF FAIL ofdm_cfr-full (not signed off): 28 passed; failed: record; open: ir; not applicable: frozen, antenna, rebuilt, faults
    figures: ... power_mw=915.48 setup_slack_ns=0.015354 hold_slack_ns=0.0163 ...
    drop/VDD 7.6321 % (at most 2.2), 53.4 mV at g_slice[4].u_slice (114.324, 295.11)
    ir_grid VDD: worst drop 10.77 mV (1.54% of 0.7 V) on M5 at (17.12, 5.93) um, limit 2.2%: PASS
    ir_grid VSS: worst drop 11.49 mV (1.64% of 0.7 V) on M5 at (855.55, 377.48) um, limit 2.2%: PASS

The top now holds 30,387 placed cells against run 20's 26,921, most of the difference being buffers
of the larger setup margin.

The flat layout of the same outline was signed off in parts, because a whole run at three jobs took
longer than the time left: one run of the timing checks (stopped once they had passed, after 114
minutes), and one of placement, routing, power, IR drop and goals, with four jobs at a time::

    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  placement    4 of 4 items passed, 252 s
    PASS  power        4 of 4 items passed, 2282 s

The power run annotated all 1,325,271 pins from the workload on the flat netlist, none left
unannotated. The drop check then passed on both nets::

    PASS  ir           2 of 2 items passed, 4524 s
    Net VDD, total power 9.05e-01 W, worst-case IR drop 1.28e-02 V, 1.83 %
    Net VSS, total power 9.05e-01 W, worst-case IR drop 1.34e-02 V, 1.91 %

On both nets the worst point is a supply pin of the same SRAM in slice 0
(``u_engine.g_twiddle[1].u_table.u_macro``, at 125.29, 130.48 um on VDD and 125.29, 130.09 um on
VSS), against the whole 3% of the flat layout's limit. On the same layout the
hierarchical sign-off, which feeds each slice at its straps' midpoints, reads 7.63% and 7.54%, and
the sum of the own grid analysis of the top and the slice's own sign-off reads 2.04% (1.54% + 0.50%)
on VDD and 2.13% (1.64% + 0.49%) on VSS. That sum
adds two worst points that lie in different places, the top's near a corner bump at (17.12, 5.93) um
and the slice's inside the slice, so it bounds the flat figure from above, as the flat run confirms.

When this record was written, the run had not finished the routing check. The routing check's
tiles were reporting markers of the router's checker, mostly end-of-line keep-outs on M3 of single
slice nets, in some slices and not in others, and a few spacing markers between the top's own nets.
Neither the slice's nor the top's own sign-off reports any on the same wires, and whether the
sign-off drops them as markers at its tiles' edges was not seen.

Constraints
-----------

``scripts/compare_constraints.py`` (``make compare-constraints``) compares the constraints that
both sign-off runs resolved from the top's SDC, in both modes at all three corners. Every one of the
4,487 (functional) and 4,485 (shift) resolved constraints matches the same objects in both runs. The
port budgets count from each layout's mean clock arrival, and that mean now takes in the slices'
registers too: ``clk`` arrives 6.1 ps earlier on average at SS (713.7 against 719.9 ps), 4.5 ps at
TT and 3.9 ps at FF, and ``pclk``, which reaches no slice, is unchanged. ``make
compare-constraints-demo`` drops one port budget from the flat run's table, and the comparison
fails.

Timing
------

===============================  =============  ==============  ==============
Reading, full outline            Setup at SS    Hold at FF      Worst setup on
===============================  =============  ==============  ==============
hierarchical sign-off            +15.4 ps       +16.3 ps        fab_in_data[393]
own flat timing, no port paths   +34.8 ps       +12.1 ps        inside a slice
flat sign-off                    +5.6 ps        +12.1 ps        fab_in_data[495]
flat sign-off, inside a slice    +34.1 ps                       the same register
===============================  =============  ==============  ==============

Where both time the same paths, the own flat timing and the flat sign-off agree within 0.7 ps. The
own script leaves the port paths out, because its mean clock arrival would take in the slices'
registers, and those paths are where the flat sign-off reads lower than the hierarchical one. The
same path from ``fab_in_data[495]`` to ``u_fabric_stage_1.g_group[7].data_q[47]`` reads +30.0 ps
hierarchically and +5.6 ps flat. Its first net runs from the south edge over a slice on M7, and
carries 11.3 fF in the hierarchical extraction against 16.5 fF in the flat one: the top's extraction
sees a slice only as its abstract, without the slice's metal under the top's wires. The flat reading
is the one to trust for every top wire that crosses a slice, and the hierarchical margin on those
paths is about 25 ps too high.

Not run
=======

No whole flat sign-off has run on the current layouts, and none on the reduced outline. The
hierarchical sign-offs of the regridded layouts were whole for the full outline only. Release 1.1
(``make signoff`` with both flat sign-offs, from a clean clone) is still to run.
