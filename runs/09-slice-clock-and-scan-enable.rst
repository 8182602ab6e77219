======================================
09: slice clock leaves and scan enable
======================================

The slice was built again from placement with the fixes of run 08 and signed off twice more. The
second run (build/flow2/so-slice-run2) passed 26 checks, among them the workload on the final netlist,
power, IR drop, RTL and equivalence, and failed only on clock slew.

::

    fail slew/func/TT: 122.81 ps (at most 60), g_buffer[0].u_buffer.return_high$_DFF_P_/CLK;
        18 of 6219 pins over

With the macros restricted to ungated leaves, the nearest such leaf lay further from some macros, and
the 18 flops of that leaf shared its long wire to the macro's clock pin. The tree stage now gives each
macro a copy of its nearest ungated leaf, placed at the macro's clock pin and driven from that leaf's
input net, so the macro sees the flops' arrival and no leaf that drives flops carries its load.

The third run (build/flow2/so-slice-run3) passed the clock checks and failed only on two scan enable
pins, 2 ps and 14 ps over the 320 ps slew limit at SS.

::

    fail slew/func/SS: 2 pins over; worst u_engine.u_half_gate.u_icg/SE 0.3341 ns (at most 0.32)

scan_en is held constant in both modes, so the repairs pass its net by. Placement now buffers it with
``repair_design`` with the case analysis lifted and 10% of the slew limit in hand, at both levels.

=====================  ==============  ==============  ==============
Figure                 run 2           run 3           run 4
=====================  ==============  ==============  ==============
verdict                FAIL, 26 pass   FAIL, 26 pass   see index
failing check          clocks          electrical      see index
setup WNS (sign-off)   +21.9 ps        +20.3 ps        see index
hold WNS (sign-off)    +12.0 ps        +9.8 ps         see index
power (workload)       113.0 mW        113.3 mW        see index
IR drop                pass            0.47%           see index
utilization            52.5%           52.5%           see index
=====================  ==============  ==============  ==============

The power figure counts 98.5 mW for the ten SRAMs at the locked 8 mW and 3 mW each, and every path
that touches them rests on their typical-only timing view, so those figures are estimates.
