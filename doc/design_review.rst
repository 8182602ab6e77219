=============
Design review
=============

The plan was reviewed before design work began. The review worked concrete
cases through the plan and kept only faults that a case could show. The plan
was then corrected. The table keeps each fault with its severity, the fix that
the plan took and the run that covers it.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Lanes started when their symbol completed. The eight bursts arrive
       1,024 cycles apart, so lane 7 left 7,168 cycles after lane 0, a late
       burst shifted its lane for good, and a period of 35,678 cycles dropped
       a sample. Lanes aligned to the strobe gave antenna 0 a latency of 40,028
       cycles.
     - serious
     - Each lane starts at the first tick after the strobe plus its own start
       delay, which steps by 1,024 cycles with the burst position. The tick
       restarts at each strobe. A symbol that is not complete at its start is
       dropped, and its slot sends zeros and counts an underrun.
     - late_burst, workload (start times against strobe and delay)
   * - R2
     - A core reset cleared the fabric stages, so flits and credits in
       flight were lost and the link could stop for good.
     - serious
     - The six fabric stages take no reset. The link's ends clear valid and
       credit by holding them low for three cycles.
     - fabric_reset, four-state run
   * - R3
     - Framing rested on beat counts alone. A core reset at beat 600 joined
       the end of one symbol to the start of the next for good.
     - serious
     - ``pc_first`` marks a first beat. A slice drops beats until a first
       beat after reset, and a first beat during a load abandons the partial
       symbol and counts a framing error.
     - core_reset, framing
   * - R4
     - A long-prefix symbol lasts 36,198 cycles against a throughput goal of
       35,678, and a free-running tick gave some slots 2,193 ticks.
     - serious
     - The tick restarts at every strobe. The throughput figure is a slice's
       longest time on one symbol, which depends on neither prefix nor tick
       phase, held to 35,677.
     - workload (symbol_cycles, a long-prefix slot, no underrun)
   * - R5
     - The area budget left out the hold buffers at the 1,188 SRAM inputs of
       a slice, about 3,000 to 5,900 cells.
     - serious
     - The macros' clock pins hang on the register tree, and the outline
       keeps about 3,000 hold buffers a slice. Synthesis counts stay the
       measure of size.
     - first routed slice (hold buffers and utilization)
   * - R6
     - Gating fabric stage 1 with ``fab_in_valid`` missed the gating check by
       150 to 210 ps over 870 um of spine.
     - serious
     - Stage 1 is clocked every cycle. Stages 2 and 3 are gated for each
       64-bit group by a registered copy of the previous valid beside the
       group.
     - first placed top (fabric gating checks)
   * - R7
     - The octant table needs 257 points and the macro has 256 words, and
       1 + j0 has no 16-bit fraction.
     - minor
     - The macro holds indices 1 to 256, and index 0 passes the operand
       through.
     - twiddle_points
   * - R8
     - Starting the first inverse pass during the load contradicted block
       scaling, whose shift depends on the whole load.
     - minor
     - No pass starts before the previous one has written its last word.
     - workload (latency_cycles)
   * - R9
     - The port-register rule would have registered ``scan_en``, whose
       register takes chain data in shift mode.
     - minor
     - ``clk``, ``scan_en`` and ``scan_mode`` are buffered nets.
     - scan shift simulation of the top
   * - R10
     - An APB access whose setup phase fell at the end of presetn could hang
       the bus.
     - minor
     - The bridge starts a request on ``apb_psel`` from idle in either phase.
     - apb_reset
   * - R11
     - The macro facts were wrong (pin counts, pitch of the 256x32 macro,
       passes that use C and D).
     - minor
     - Corrected. The floorplan check reads the pins from the macros' LEF.
     - first placed slice (floorplan check)

Second review
=============

A second review of the corrected plan found four more faults. Each was
upheld, and the plan took the fix below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The timing of a burst against the strobe was undefined, so a fixed
       offset after the strobe broke the latency and the prefixes.
     - serious
     - Antenna 0's burst leads the strobe by T_lead, and every start delay
       lies within one slot.
     - workload, late_burst
   * - S2
     - Nothing told the timer which strobe begins the long-prefix symbol.
     - serious
     - The SYMBOL_NUMBER register sets the number of the next strobe. No slot
       starts until it has been written after a core reset.
     - symbol_number
   * - S3
     - Beats accepted while the slice's ready travels back to the
       distributor are lost.
     - serious
     - The distributor counts beats from ``pc_first``, closes ``pc_ready[a]``
       after beat 1,024 and reopens it only on the slice's ready.
     - every run of the block's testbench checks that ``pc_ready[a]`` is low
       in the cycle after a symbol's last beat; workload, random_gaps, framing
   * - S4
     - An asynchronous reset assertion reaching logic with synchronous reset
       can corrupt a live register.
     - serious
     - Both edges of each reset pass through two plain flip-flops in their
       own clock.
     - the sign-off's crossing check, which holds each raw reset to
       synchronizer chains (not yet run on a layout); core_reset, apb_reset
       and both_resets show the behaviour in simulation only
