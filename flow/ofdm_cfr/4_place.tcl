source [file dirname [info script]]/../common.tcl

load_design 2_3_pdn
read_constraints
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# supplies and macros
check_supplies
check_macros

# port buffers
# repairs would take out the buffers of ports whose paths have slack, so they are kept
keep_port_buffers
buffer_ports -inputs -outputs

# scan chains of the top's own flops, and global placement
# Chains that a late change replays are stitched ahead of global placement, so that the placer keeps
# their links short. Stitched after it, the full outline's order ran along the whole spine of the
# reduced one and nearly tripled its links. New chains follow the placement and are stitched after it.
set replayed_chains [expr {[info exists ::env(FLOW_SCAN_ORDER)] && $::env(FLOW_SCAN_ORDER) ne ""}]
if {$replayed_chains} {
  source $flow_dir/scan_stitch.tcl
}
global_placement -timing_driven -density $place_density
if {!$replayed_chains} {
  source $flow_dir/scan_stitch.tcl
}

# scan enable and scan mode trees
# scan_en and scan_mode are held constant in both modes, and the timer gives a constant net no real
# slew, so their trees are repaired with the case analysis lifted and the SDC read again afterwards.
foreach mode {shift func} {
  set_mode $mode
  unset_case_analysis [get_ports {scan_en scan_mode}]
}
estimate_parasitics -placement
repair_design -slew_margin $scan_enable_slew_margin
keep_buffer_tree scan_en
keep_buffer_tree scan_mode
read_constraints

# legal placement
detailed_placement
check_placement

# constraints
estimate_parasitics -placement
check_constraints
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_stage 3_place
write_verilog $results/3_place.v
