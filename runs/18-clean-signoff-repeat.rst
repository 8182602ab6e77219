=============================================
18: make signoff from a clean checkout, d523191
=============================================

``make signoff`` ran again on a fresh clone of commit d523191, this time without ``--record``, so that
the sign-off's record check compared each level with ``runs/signoff.csv`` from run 17. It took 88
minutes, and all 17 steps passed.

::

    SIGNOFF PASS cfr_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF OPEN ofdm_cfr-full (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF OPEN ofdm_cfr-reduced (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults
    SLVT 1.6% of 27685 cells, within the limit of 35%
    17 passed, 0 failed

Every figure repeated that of run 17 exactly (setup +23.4, +60.0 and +34.7 ps; hold +10.0, +13.4 and
+12.6 ps for the slice, the full and the reduced outline; flat +14.1 and +22.9 ps setup and +10.4 ps
hold; grid analysis 1.39% / 1.55% and 1.54% / 1.05%), and the record check passed at every level.
The Vt mix of the routed top, which run 17 had to take by hand, now runs in its place after the
floorplan checks. The top stays open on the sign-off's IR check alone.
