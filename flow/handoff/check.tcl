source [file dirname [info script]]/figures.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(FLOW_LEVEL)
set views $::env(FLOW_RESULTS)
set corner $::env(FLOW_CORNER)
set mode $::env(HANDOFF_MODE)
set_thread_count $::env(FLOW_THREADS)

# libraries of one corner, and the hand-off timing models of the blocks below
foreach vt {RVT LVT SLVT} {
  foreach group {SIMPLE AO OA INVBUF} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
  }
  read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]] 0]
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
if {[info exists ::env(FLOW_BLOCK_VIEWS)]} {
  foreach view [lsearch -all -inline -glob $::env(FLOW_BLOCK_VIEWS) *.lib] {
    read_liberty [string map [list _SS.lib _$corner.lib] $view]
  }
}

# a query in the SDC that finds nothing fails the check
foreach query {get_ports get_clocks get_cells get_nets get_pins get_lib_cells} {
  rename $query check_$query
  proc $query {args} [format {
    set found [check_%1$s {*}$args]
    if {![llength $found] && [lsearch -exact $args -quiet] < 0} {
      error "%1$s $args matches nothing"
    }
    return $found
  } $query]
}

# the hand-off views alone
read_verilog $views/$level.v
link_design $level
read_spef $views/${level}_$corner.spef
read_sdc $views/${level}_${mode}_$corner.sdc
report_handoff_figures "$level $mode $corner handoff"
