=================================
10: top clock tree and routing
=================================

The top gained its clock tree and routing stages. clk enters at the centre of the south edge, climbs
the central channel in four repeaters 60 um apart, and feeds an H-tree in the spine: one buffer at the
midpoint of the two branch buffers, and one tap at the clock pin's x of each column of two slices.
Every sink of clk joins the tap of its column. The nets behind the clock gates get their trees first,
and the taps' trees are then built with the slices' insertion delay from their timing views (about
340 ps at SS) and the time behind the gates counted, so that the top's registers are balanced to the
slices' own registers. pclk gets a tree of its own. Routing uses M2 to M7 under the M8 and M9 grid,
and the GDS takes in the slice's own stream for all eight instances.

The first routed full outline (on views of the first routed slice) met timing in the flow, and the
partial sign-off runs that followed found four faults:

::

    fail hold/shift/SS: -0.078028 ns, scan_in[16] to u_fabric_stage_3.credit_out$_DFF_P_/SI
    fail slew/func/SS: 136 pins over; worst load_slew14771/A 0.4558 ns (at most 0.32)
    fail port_buffers: 10 ports meet logic with no buffer or pad between: apb_penable, apb_psel, ...
    fail port_skew/func/SS/clk: 0.060336 ns (at most 0.05), 163 of 1381 port registers over

The functional SDC leaves the scan inputs out, so the flow now loads the shift SDC as a mode of its
own, with SS and FF scenes, and its hold repair covers them. The scan enable net, held constant in both
modes, is buffered by ``repair_design`` with the case analysis lifted after placement and its tree kept from later
sizing. Port buffers are kept from later repairs by a procedure of the tools folder. Each tap's tree was built
alone and the builder spends skew on timing when not bounded, so the tap trees and a closing
``repair_clock_tree`` are held to 25 ps of skew. With the 35 ps bound of an intermediate run the port
registers' arrivals spread over 570 to 622 ps at SS (mean 595 ps), against 538 to 626 ps before.

A later partial run read -1.6 ps of setup on two fabric inputs, whose stage 1 flops were clocked
87 ps before the mean arrival that the port budgets count from. The routed repair keeps 20 ps of
setup in hand at the top.

==================  =============  =============  =============
Figure              first route    skew 35 ps     skew 25 ps
==================  =============  =============  =============
WNS, flow           +14.4 ps       +13.4 ps       +22.4 ps
hold, flow          +13.1 ps       +16.7 ps       +14.0 ps
sign-off setup      -3.7 ps        -1.6 ps        see index
sign-off hold       -78 ps shift   pass           see index
router markers      0              0              0
wire                708 mm         680 mm         693 mm
==================  =============  =============  =============

Only slack, electrical and clocks were judged on these databases. The top is timed by the slice's
Liberty views, not flat, so paths inside the slices rest on the slice's own sign-off.
