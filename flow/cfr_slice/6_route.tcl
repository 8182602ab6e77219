source [file dirname [info script]]/../common.tcl

load_design 4_cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# global route
global_route -verbose -congestion_report_file $results/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on global routes
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# detailed route
detailed_route -output_drc $results/route_drc.rpt -droute_end_iter $router_iterations

# repair on extracted wires
# Long nets from the buffer channels to the engine come out slower than their estimates, mostly on
# M2 and M3 around the macro row, so setup and hold are repaired again on the routed wires.
repair_on_routed_wires -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -hold_margin $hold_margin -route_args [list -droute_end_iter $router_iterations]

# fill
filler_placement $fill_cells
global_connect
check_placement

# the database and DEF are written ahead of extraction, which drops the router's patches
save_stage 6_final
write_verilog $results/6_final.v

# timing on the extracted wires
extract_routed_wires $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_failing_paths $results/failing_paths.tsv
