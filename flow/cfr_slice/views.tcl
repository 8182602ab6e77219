source [file dirname [info script]]/../common.tcl

load_design $::env(FLOW_VIEW_STAGE)

file mkdir $results/views

# a view of a routed slice carries its clock tree and extracted wires
set routed [expr {$::env(FLOW_VIEW_STAGE) in {6_final 7_eco}}]
set ::clock_tree_built $routed
read_view_constraints $results/views/view.sdc
source $platform/setRC.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  extract_routed_wires $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name cfr_slice_$corner -cell_name cfr_slice $results/views/cfr_slice_$corner.lib
# the abstract as written; the Makefile cuts its supply straps for the top (scripts/cut_supply_pins.py)
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/views/cfr_slice.abstract.lef
}
