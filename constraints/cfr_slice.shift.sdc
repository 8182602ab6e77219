source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# shift mode
# every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# scan_mode is high throughout test
set_case_analysis 1 [get_ports scan_mode]

# environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the macros have a typical view only
set macros [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# clk: scan chains
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# clk: functional ports
set inputs [get_ports {rst_n in_valid in_first in_data[*] tmr_* cfg_*}]
set outputs [get_ports {in_ready out_* sts_*}]
set_input_delay {*}$core -max 500 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 500 $outputs
set_output_delay {*}$core -min 0 $outputs
