# outline
# the core height was fixed at RTL freeze from the planned utilization, and later changes keep it
set core_utilization 0.53
set area_growth 1.30
set core_row_pairs 305
set core_margin 1.08
set macro_row_margin 5.0

# macros
set sram_master fakeram_256x128
set sram_channel 16.0
set buffer_order {C A B D}
set buffer_macros {
  A {*g_buffer?0?.u_buffer.u_macro_low.u_macro *g_buffer?0?.u_buffer.u_macro_high.u_macro}
  B {*g_buffer?1?.u_buffer.u_macro_low.u_macro *g_buffer?1?.u_buffer.u_macro_high.u_macro}
  C {*g_buffer?2?.u_buffer.u_macro_low.u_macro *g_buffer?2?.u_buffer.u_macro_high.u_macro}
  D {*g_buffer?3?.u_buffer.u_macro_low.u_macro *g_buffer?3?.u_buffer.u_macro_high.u_macro}
}
set twiddle_master fakeram7_256x32
set twiddle_macros {*g_twiddle?0?.u_table.u_macro *g_twiddle?1?.u_table.u_macro}
set twiddle_channel 12.0
set macro_halo 1.0

# pins
set pin_edge top
set pin_layer M3

# rows and taps
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# power
set rail_width 0.018
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3

# asynchronous inputs and the clocks of their synchronizers
set async_inputs {}

# routing
set min_layer M2
set max_layer M5
set min_clock_layer M4

# placement
# the logic band is about a third full, and a low target spreads it enough to clear the
# channel mouths and the twiddle pins in global route
set place_density 0.32

# scan
# the scan enable tree is built on estimated wires, and its slew grew by up to 15% once routed into the
# buffer channels, so it is built with a third of the limit in hand
set scan_enable_slew_margin 30
set scan_chain_clocks {clk 4}
set scan_first_chain 0
set scan_strip 10.0
set scan_only_pins {}
set scan_fold 0
set scan_excluded {}

# clock tree
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_wire_layer M5
set macro_clock_pin clk
set hold_margin 10

# routing stage
set fill_cells {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
set router_iterations 64

# ECO
set eco_margin 10
