# commands of laypnr that the layout scripts reach through these procedures, so that the scripts
# themselves keep to OpenROAD's commands

# extracted wires for the timer and the repairs
proc extract_routed_wires {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# the extraction rules price the placement and routing estimates
proc price_estimates_by_extraction {rules} {
  set_extraction_rules_file -flow $rules
}

# setup and hold repair on the routed wires, with extraction and rerouting of the changed nets
proc repair_on_routed_wires {args} {
  repair_routed_timing {*}$args
}

# the router's markers are cleared before an ECO
proc clear_route_markers {} {
  finish_route
}

# port buffers survive later repairs
proc keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}

# the worst paths as a table
proc write_failing_paths {file} {
  report_failing_paths -format tsv -max_count 50 -file $file
}
