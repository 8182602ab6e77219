source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode
# scan shift is off and the reset synchronizers are in use
set_case_analysis 0 [get_ports scan_en]
# scan_mode only bypasses the reset synchronizers for test, so it is held low here
set_case_analysis 0 [get_ports scan_mode]

# environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the slices' SRAMs have a typical view only, as in the slice's constraints: the top has none of its own,
# and the flat layout, which these constraints also time, has 80
set macros [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# clk: precoder
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 450 [get_ports {pc_valid pc_first pc_data[*] pc_antenna[*]}]
set_input_delay {*}$core -min 0 [get_ports {pc_valid pc_first pc_data[*] pc_antenna[*]}]
set_output_delay {*}$core -max 450 [get_ports {pc_ready[*]}]
set_output_delay {*}$core -min 0 [get_ports {pc_ready[*]}]

# clk: symbol strobe
set_input_delay {*}$core -max 350 [get_ports sym_strobe]
set_input_delay {*}$core -min 0 [get_ports sym_strobe]

# clk: upconverter lanes
set_output_delay {*}$core -max 400 [get_ports {uc_valid[*] uc_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {uc_valid[*] uc_data[*]}]

# clk: fabric link
set_input_delay {*}$core -max 500 [get_ports {fab_in_data[*] fab_in_valid fab_out_credit}]
set_input_delay {*}$core -min 0 [get_ports {fab_in_data[*] fab_in_valid fab_out_credit}]
set_output_delay {*}$core -max 500 [get_ports {fab_out_data[*] fab_out_valid fab_in_credit}]
set_output_delay {*}$core -min 0 [get_ports {fab_out_data[*] fab_out_valid fab_in_credit}]

# clk: scan chains 0 to 16
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 17} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 500 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 500 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# pclk: APB
set apb [at_mean_arrival pclk]
set_input_delay {*}$apb -max 4000 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$apb -min 0 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_output_delay {*}$apb -max 4000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# pclk: scan chain 17
set_input_delay {*}$apb -max 4000 [get_ports {scan_in[17]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[17]}]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[17]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[17]}]

# clk and pclk crossings
# the two clocks are asynchronous. Every crossing goes through a two-flop synchronizer or is data held
# stable by a synchronized handshake, so only the wire and logic delay is bounded, and hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# the same bound from the APB side into the core
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# asynchronous resets
# rst_n and presetn are asserted at any time and enter only two-flop synchronizers in their own clock, so
# their paths are bounded in length and take no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# scan ports
# scan data moves only in shift mode, which times these ports. With scan_en low nothing samples scan_in,
# and scan_out only shows the last flop of a chain, so neither has a functional path.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
