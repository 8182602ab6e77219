source [file dirname [info script]]/../common.tcl

load_design 6_final
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# starting point
extract_routed_wires $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns

# room for new cells
remove_fillers

# markers left by the router
clear_route_markers

# scan enable slew on the routed wires
# The tree was built on estimated wires, so it is repaired again on the extracted ones, with the case
# analysis lifted as at placement. Placement kept its cells from the sizing of later stages, and this
# repair may resize them.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}
unset_case_analysis [get_ports scan_en]
global_route -start_incremental
repair_design -slew_margin 10
detailed_placement
global_route -end_incremental
detailed_route -output_drc $results/eco_route_drc.rpt -droute_end_iter $router_iterations
read_constraints
set_propagated_clock [all_clocks]
extract_routed_wires $platform/rcx_patterns.rules

# setup and hold on the routed wires
# Sign-off extracts and times the layout again in its own sessions, and read setup within 10 ps of this
# flow on the first routed slice, so the ECO keeps that much in hand on both checks.
repair_on_routed_wires -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -setup_margin $eco_margin -hold_margin $eco_margin -route_args [list -droute_end_iter $router_iterations]

# fill
filler_placement $fill_cells
global_connect
check_placement

# the database and DEF are written ahead of extraction, which drops the router's patches
save_stage 7_eco
write_verilog $results/7_eco.v

# result
detailed_route -check_only -output_drc $results/eco_drc.rpt
extract_routed_wires $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
write_failing_paths $results/failing_paths.tsv
