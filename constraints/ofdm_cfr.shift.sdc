source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode
# every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# scan_mode drives the reset nets from the pins, past the synchronizers
set_case_analysis 1 [get_ports scan_mode]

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

# clk: scan chains 0 to 16
set core [at_mean_arrival clk]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 17} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 3000 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 3000 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# clk: functional ports at their functional budgets
set_input_delay {*}$core -max 450 [get_ports {pc_valid pc_first pc_data[*] pc_antenna[*]}]
set_input_delay {*}$core -min 0 [get_ports {pc_valid pc_first pc_data[*] pc_antenna[*]}]
set_output_delay {*}$core -max 450 [get_ports {pc_ready[*]}]
set_output_delay {*}$core -min 0 [get_ports {pc_ready[*]}]
set_input_delay {*}$core -max 350 [get_ports sym_strobe]
set_input_delay {*}$core -min 0 [get_ports sym_strobe]
set_output_delay {*}$core -max 400 [get_ports {uc_valid[*] uc_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {uc_valid[*] uc_data[*]}]
set_input_delay {*}$core -max 500 [get_ports {fab_in_data[*] fab_in_valid fab_out_credit}]
set_input_delay {*}$core -min 0 [get_ports {fab_in_data[*] fab_in_valid fab_out_credit}]
set_output_delay {*}$core -max 500 [get_ports {fab_out_data[*] fab_out_valid fab_in_credit}]
set_output_delay {*}$core -min 0 [get_ports {fab_out_data[*] fab_out_valid fab_in_credit}]

# pclk: scan chain 17
set apb [at_mean_arrival pclk]
set_input_delay {*}$apb -max 3000 [get_ports {scan_in[17]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[17]}]
set_output_delay {*}$apb -max 3000 [get_ports {scan_out[17]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[17]}]

# pclk: APB
set_input_delay {*}$apb -max 4000 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$apb -min 0 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_output_delay {*}$apb -max 4000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# clk and pclk crossings
# the two clocks stay asynchronous in shift mode, and no chain changes clock. Functional crossings keep
# the bound of the functional mode and take no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# the same bound from the APB side into the core
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# asynchronous resets
# with scan_mode high the reset pins drive the reset nets directly. They stay asynchronous to both
# clocks, so their paths keep the functional bound and take no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
