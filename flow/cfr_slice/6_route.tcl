source [file dirname [info script]]/../common.tcl

load_design 4_cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
set_extraction_rules_file $platform/rcx_patterns.rules

# global route
global_route -congestion_report_file $results/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

# detailed route
detailed_route -output_drc $results/route_drc.rpt -droute_end_iter $router_iterations
filler_placement $fill_cells
global_connect
check_placement

# timing on the extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_stage 6_final
write_verilog $results/6_final.v
