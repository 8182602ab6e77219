source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# functional mode
# scan shift is off, so every scan flop takes its functional input and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# scan_mode is low outside test
set_case_analysis 0 [get_ports scan_mode]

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

# clk: every port
# each slice port is registered inside the slice and again in the spine beside it, so the 1000 ps period
# is split evenly: 500 ps outside the slice and 500 ps inside, in each direction.
set core [at_mean_arrival clk]
set inputs [get_ports {rst_n in_valid in_first in_data[*] tmr_* cfg_* scan_in[*]}]
set outputs [get_ports {in_ready out_* sts_* scan_out[*]}]
set_input_delay {*}$core -max 500 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 500 $outputs
set_output_delay {*}$core -min 0 $outputs
