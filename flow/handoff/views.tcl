source [file dirname [info script]]/../common.tcl

read_db $::env(HANDOFF_DB)

# extracted wires
# extract_parasitics alone leaves the timer without wires, so the model is timed on the written SPEF.
read_spef $results/${level}_$corner.spef
report_parasitic_annotation

# constraints of the view, on the built tree
set ::clock_tree_built 1
read_view_constraints $::env(HANDOFF_WORK)/view_$corner.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# timing model
set library ${level}_$corner
if {[info exists ::env(FLOW_VARIANT)]} {
  set library ${level}_$::env(FLOW_VARIANT)_$corner
}
write_timing_model -library_name $library -cell_name $level $results/${level}_$corner.lib
