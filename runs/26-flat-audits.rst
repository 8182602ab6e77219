==========================================================================
26: the flat layouts' constraint audits and goals on release 1.2's layouts
==========================================================================

``make signoff-flat-audits`` (the constraint audits constrained, clocks, exceptions and sdc, with the
testbench and placement checks that give the goals their figures, and the goals) ran once on each
outline's flat layout, both outlines side by side, each on four cores (``SIGNOFF_FLAT_OPTIONS="-j
4"``), at commit 11fe168's Makefile, on a development build whose flat layouts are byte for byte run
24's (the flat DEF and both levels' synthesis netlists compared). No swap space was on.

Time and memory
===============

=================================  ===================  ===================
                                   Full                 Reduced
=================================  ===================  ===================
start, end (UTC)                   17:40:37, 21:23:57   17:49:04, 21:32:59
whole run                          3 h 43 min           3 h 44 min
extraction                         4 min                4 min
six timing sessions, one by one    63 min               62 min
port audit, func at SS             83 min               85 min
port audit, shift at SS            72 min               72 min
peak resident memory (all tools)   13.0 GB              12.8 GB
=================================  ===================  ===================

The sign-off ran its tools one at a time in each run, though given four cores. Each port audit is a
timing session that asks about every one of the 1,485 non-clock ports twice, before and after the
constraints are applied, about 2,950 questions in 72 to 85 minutes, 35 to 41 a minute. In run 23, on
release 1.1's layouts with the machine swapping, an audit asked about 21 a minute. From 18:14 to
19:04 the two timing groups of ``make signoff-flat-groups`` (commit 2438e2d, with its budget lowered
by 22 GB for the audits) ran beside them; they were stopped to free memory for run 25 and gave no
result. From 19:09 to 19:59 the two tops' sign-offs of run 25 ran beside them.

Results
=======

::

    full                                                 reduced
    PASS  bench        16 of 16 items passed, 38 s       PASS  bench        16 of 16 items passed, 45 s
    PASS  placement    4 of 4 items passed, 299 s        PASS  placement    4 of 4 items passed, 322 s
    PASS  exceptions   3 of 3 items passed, 13394 s      FAIL  exceptions   2 of 3 items passed, 13430 s
    PASS  clocks       16 of 16 items passed, 13396 s    PASS  clocks       16 of 16 items passed, 13431 s
    PASS  constrained  19 of 19 items passed, 13396 s    PASS  constrained  19 of 19 items passed, 13431 s
    FAIL  sdc          21 of 23 items passed, 13396 s    FAIL  sdc          21 of 23 items passed, 13432 s
    PASS  goals        3 of 3 items passed, 0 s          PASS  goals        4 of 4 items passed, 0 s

Both sdc checks failed on the same two items::

    fail derate/func: g_slice[0].u_slice/g_buffer[0].u_buffer.u_macro_high.u_macro, ... and 77 more:
         derated 5%, with a typical view only (at least 10% each way)
    fail derate/shift: (the same 80 SRAMs)

The slices' SRAMs have a typical view only, and the slice's own constraints derate them by 10% each
way; the top's constraints, which the flat layout is timed with, had the 5% derates of the top's own
cells only, since the top holds no SRAM. So the flat timing of run 24 and of every earlier flat run
derated the 80 SRAMs by 5%. The top's constraints of both modes now derate the two SRAM cells by 10%
each way, as the slice's do (commit after 6038317); the top has no instance of them, and both tops'
synthesis, placement and routed layouts come out as before (DEF compared, both outlines).

The reduced outline's exceptions check failed on two exceptions of ``constraints/ofdm_cfr.shift.sdc``
whose reason it did not find::

    fail reasons: 2 of 18 exceptions have no reason (...): set_max_delay at constraints/ofdm_cfr.shift.sdc:68,
         set_false_path at constraints/ofdm_cfr.shift.sdc:69

Its timing session read them at lines 68 and 69, under their three lines of comment, at 20:20. The
five lines of the SRAM derate were added above them at about 21:30, and the check, which ended at
21:32:59, then read the file again and found other lines there. The full outline's check, which ended
at 21:23:57 on the file as it was, passed the same exceptions. The reduced outline's audits were not
run again.

After the change
================

With the new constraints, on the same layouts:

- the hierarchical top's timing and constraint checks (slack, corners, clocks, constrained,
  exceptions, sdc; ``--only``) passed in both outlines, with the slack of run 25 (+33.8 and +30.9 ps
  setup, +14.0 and +11.6 ps hold), and then both tops' whole hierarchical sign-offs, SIGNOFF PASS
  (run 25);
- the flat full outline's sdc check (``--only sdc``, three cores, on run 24's build) ran its six
  timing sessions one at a time from 21:37 to 22:39 and was then stopped in its port audits, which
  take about two and a half hours more, so it has no result. Its sessions read the same worst flat
  setup and hold as run 24's timing group in every mode and corner (setup +9.8 ps at SS, hold
  +12.1 ps at FF, func and shift alike), since no worst path holds an SRAM;
- ``scripts/compare_constraints.py`` on the hierarchical full top's and that flat run's sessions
  passed: 4,491 (func) and 4,489 (shift) resolved constraints at each corner, the SRAM derates
  among them, match the same objects.

A dry run of CI in a clean clone of commit d344b9b passed all 17 steps in 10 minutes.
