source [file dirname [info script]]/../common.tcl

load_design $::env(FLOW_VIEW_STAGE)

# the views are timed without the driving cells, since write_timing_model would count the clock port's
# driver into every arc and the top would read hold from the slice too optimistic.
set sdc_text [read [open $::env(FLOW_SDC)]]
set lines [lsearch -all -inline -not -regexp [split $sdc_text \n] {^\s*set_driving_cell\y}]
set view_sdc $results/views/view.sdc
file mkdir $results/views
set channel [open $view_sdc w]
puts $channel [join $lines \n]
close $channel

# a view of a routed slice carries its clock tree and extracted wires
set routed [expr {$::env(FLOW_VIEW_STAGE) in {6_final 7_eco}}]
set ::clock_tree_built $routed
read_sdc $view_sdc
source $platform/setRC.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name cfr_slice_$corner -cell_name cfr_slice $results/views/cfr_slice_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/views/cfr_slice.lef
}
