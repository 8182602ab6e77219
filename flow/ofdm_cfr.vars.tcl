# outlines
# the reduced outline gives up a strip along the north edge, and only the spine and the north row move.
set die_width 896.0
set die_height 360.0
set north_strip 18.0
set core_margin 1.08

# slices
set slice_master cfr_slice
set slice_instances {
  south {*g_slice?0?.u_slice *g_slice?1?.u_slice *g_slice?2?.u_slice *g_slice?3?.u_slice}
  north {*g_slice?4?.u_slice *g_slice?5?.u_slice *g_slice?6?.u_slice *g_slice?7?.u_slice}
}
set slice_channel 12.0
set spine 40.0
set south_margin 5.0
set slice_halo 1.0

# pins
set west_pins {pc_valid pc_first pc_data pc_antenna pc_ready sym_strobe apb_* pclk presetn rst_n scan_*}
set east_pins {uc_valid uc_data}
set south_pins {fab_in_* clk}
set north_pins {fab_out_*}
set side_pin_reach 60.0
set side_pin_layer M4
set fabric_pin_layer M7
set clock_pin_layer M5
set pin_layers {M4 M5 M7}

# rows and taps
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# power
set rail_width 0.018
# bumps of each supply on a 40 um grid, VSS at (20 + 40i, 20 + 40j) um and VDD 20 um further in x and y,
# so the M8 and M9 straps of VSS are centred at 8 um and those of VDD at 12 um modulo 10 um; the offset
# counts from the core's corner to the first strap's centre
set bump_strap_offset 6.92

# asynchronous inputs and the clocks of their synchronizers
set async_inputs {rst_n clk presetn pclk}

# routing
set min_layer M2
set max_layer M7
set min_clock_layer M4

# placement
set place_density 0.60

# scan
# chains 0 to 15 run through the slices, 16 and 17 hold the top's clk and pclk flops
set scan_chain_clocks {clk 1 pclk 1}
set scan_first_chain 16
set scan_strip 10.0
set scan_only_pins {*/SI *scan_in?*?}
set scan_fold 1
set scan_excluded {u_core_reset_sync.* u_apb_reset_sync.*}
set scan_port_buffer BUFx2_ASAP7_75t_R
# the scan enable tree is built on estimated wires with a third of the slew limit in hand
set scan_enable_slew_margin 30

# clock tree
# clk climbs the central channel from its south pin in repeaters clock_trunk_step apart, and an H-tree in
# the spine ends in one tap for each column of two slices.
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_tree_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_trunk_step 60.0
set clock_wire_layer M5
set clock_max_skew 25
# a tap whose registers see the clock more than half a delay buffer before the latest tap's gets one
set clock_delay_buffer BUFx4_ASAP7_75t_R
set clock_tap_tolerance 16
set hold_margin 10
# mean register insertion of the routed slice at SS with the top's tree driving its pin, from the slice's
# own clock report read flat
set slice_register_insertion 306.0

# repairs
# The reduced outline is a late change that must keep the full outline's logic, so in both outlines
# setup repair sizes and buffers, but rebuilds no cone and swaps no pin.
set repair_setup_options -skip_pin_swap

# routing stage
set setup_margin 30
# The flat layout's timing read the fabric inputs' paths to the first fabric stage 25 to 68 ps worse
# than this stage's last report (release 1.4), and every other top path much closer. Its port
# reference, the mean clock arrival, takes in the slices' registers and came 32 ps later, and a wire
# from a south pin to the spine crosses a slice, whose own wires load it up to 36 ps more than the
# abstract with the slices' metal laid under. The routing stage's repairs take those inputs' budget
# this much tighter, and the reports read the constraints as written.
set fabric_input_margin 70
set fill_cells {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
set router_iterations 64
