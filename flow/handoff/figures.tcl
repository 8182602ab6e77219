# worst slack of all paths and of the port paths, for comparing two readings of one constraint set
# find_timing_paths gives the worst path of each path group, so the least of them is taken.
proc report_handoff_figures {label} {
  with_output_to_variable annotation { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated} $annotation -> unannotated]} {
    error "no count of unannotated drivers"
  }
  set figures {}
  foreach delay {max min} {
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    lappend figures "$check [format %.3f [expr {[sta::worst_slack_cmd $delay] * 1e12}]]"
    lappend figures "${check}_failing [sta::endpoint_violation_count $delay]"
    foreach {ports from} [list inputs [list -from [all_inputs]] outputs [list -to [all_outputs]]] {
      set slacks [lmap end [find_timing_paths {*}$from -path_delay $delay -group_path_count 1] {$end slack}]
      set worst none
      if {[llength $slacks]} {
        set worst [format %.3f [expr {[tcl::mathfunc::min {*}$slacks] * 1e12}]]
      }
      lappend figures "${check}_$ports $worst"
    }
  }
  puts "handoff $label: [join $figures {, }], unannotated $unannotated"
}
