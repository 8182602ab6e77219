==============================
08: slice, first sign-off run
==============================

The routed slice of run 07 went through one whole sign-off run (build/flow2/so-slice). Timing passed
at every corner and mode, with a worst setup slack of +20.2 ps and hold of +9.7 ps, and so did the
routing, DRC, LVS, grid, placement, clock and SDC checks. The verdict was FAIL, with 20 checks passed
and 8 failed.

::

    fail macros: 7 of 1198 macro inputs differ from the synthesised netlist:
        u_engine.g_twiddle[0].u_table.u_macro/clk, g_buffer[3].u_buffer.u_macro_low.u_macro/clk, ...
    fail final/test=workload: BENCH FAIL at 32794.500 ns: sample 0 of symbol 0 is 7fff7fff
    fail port_buffers: 4 ports meet logic with no buffer or pad between:
        cfg_twiddle_write, in_valid, tmr_start, tmr_tick
    fail unread_input: 1 unread inputs not listed under [[allow]]: scan_mode

The macro clock pins were the real fault. The tree stage takes them off the clock net, builds the
register tree and then hangs each one on the nearest leaf that drives flip-flops, and seven of them
had landed on leaves behind clock gates. Such a macro is clocked only while its gate is open, so the
final netlist failed the workload, the equivalence and RTL checks flagged the seven pins, and power
and IR drop, which need that workload's activity, could not run. The leaf search now takes only
leaves with nothing but buffers between them and the clock port.

The four inputs drove logic straight from the pin. The placement stage now runs ``buffer_ports`` at
both levels before global placement. The slice's scan_mode pin is read by nothing inside the slice,
which has no reset synchronizer, and is now listed under ``[[allow]]`` with that reason.

The RTL check also found 280 registers that differ and 40 that exist only in the netlist, all in the
clip lanes' excess_sum_11 and excess_carry_11 arrays (vectors that start at bits 4 and 6) and the
registers they feed. The RTL reader numbers the bits of these arrays from 0 while the netlist keeps
the RTL's numbers, so the check pairs the wrong bits. The flow's own equivalence job proves the
placed netlist equal to the RTL, and the registers are listed under ``[[retimed]]`` with that reason.

=====================  ===================  =========================
Check                  run 08               fix
=====================  ===================  =========================
equiv, rtl (macros)    7 clock pins differ  ungated leaves only
gatesim, power, ir     workload fails       same
electrical             4 ports unbuffered   buffer_ports
structure              scan_mode unread     ``[[allow]]``
rtl (registers)        280 differ           ``[[retimed]]``
record                 no row               first run with --record
=====================  ===================  =========================

The IR drop and power figures were not measured in this run.
