source [file dirname [info script]]/../common.tcl

read_db $::env(HANDOFF_DB)

# The platform's extraction rules hold one process corner, so the wires are extracted once and the
# same file serves each corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/${level}_$corner.spef
foreach other $::env(HANDOFF_CORNERS) {
  if {$other ne $corner} {
    file copy -force $results/${level}_$corner.spef $results/${level}_$other.spef
  }
}

# abstract of a level that is placed by the level above
if {[info exists ::env(HANDOFF_ABSTRACT)]} {
  write_abstract_lef -bloat_occupied_layers $results/$level.lef
}
