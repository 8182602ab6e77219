source [file dirname [info script]]/../common.tcl

load_design 4_cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
tighten_fabric_inputs $fabric_input_margin

# global route
global_route -verbose -congestion_report_file $results/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on global routes
global_route -start_incremental
repair_timing -setup {*}$repair_setup_options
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

# From here to the fill each extraction lays the slices' own wires under the top's wires over them, so
# that it loads those wires as the flat layout does (extract_with_slice_metal).
extract_with_slice_metal $::env(FLOW_SLICE_METAL)

# scan enable and scan mode slew on the routed wires
# The tree was built on estimated wires, so it is repaired again on the extracted ones, with the case
# analysis lifted as at placement. Placement kept its cells from the sizing of later stages, and this
# repair may resize them.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}
foreach mode {shift func} {
  set_mode $mode
  unset_case_analysis [get_ports {scan_en scan_mode}]
}
extract_routed_wires $platform/rcx_patterns.rules
global_route -start_incremental
repair_design -slew_margin 10
detailed_placement
global_route -end_incremental
detailed_route -output_drc $results/scan_enable_drc.rpt -droute_end_iter $router_iterations
read_constraints
set_propagated_clock [all_clocks]
tighten_fabric_inputs $fabric_input_margin

# repair on extracted wires
# Sign-off finds the mean clock arrival of the finished tree afresh, and read port paths up to 21 ps
# worse than this flow on the routed tops, so the repair keeps setup_margin in hand.
repair_on_routed_wires -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -setup_margin $setup_margin -hold_margin $hold_margin -route_args [list -droute_end_iter $router_iterations]

# fill
extract_without_slice_metal
read_constraints
set_propagated_clock [all_clocks]
filler_placement $fill_cells
global_connect
check_placement

# the database and DEF are written ahead of extraction, which drops the router's patches
save_stage 6_final
write_verilog $results/6_final.v

# timing on the extracted wires, with the slices as abstracts as the top's sign-off reads them
extract_routed_wires $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_failing_paths $results/failing_paths.tsv

# and with the slices' metal under the top's wires
extract_with_slice_metal $::env(FLOW_SLICE_METAL)
extract_routed_wires $platform/rcx_patterns.rules
extract_without_slice_metal
puts "with the slices' metal:"
report_worst_slack -max
report_worst_slack -min
report_tns
