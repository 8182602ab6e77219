# delay of each listed top net, flat across the slices, on one set of parasitics
# CROSS_PARASITICS is "levels" (the top's extraction and each slice instance's own, as the hierarchical
# sign-off reads them) or "flat" (the flat layout's extraction). The delay of a net is the latest arrival
# at its loads less the latest arrival at its driver's inputs (at the port, for an input port): the
# driver's delay under the net's load and the wire's own; an output port counts as a load. A net that no
# timed path crosses in this mode (such as one that the constraints hold constant) is written with "-".
# Mode func, one corner.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CROSS_CORNER)
set_thread_count $::env(FLOW_THREADS)

foreach vt {RVT LVT SLVT} {
  foreach group {SIMPLE AO OA INVBUF} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz] 0]
  }
  read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib] 0]
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

if {$::env(CROSS_PARASITICS) eq "flat"} {
  read_verilog $::env(CROSS_FLAT_NETLIST)
  link_design ofdm_cfr
} else {
  read_verilog $::env(CROSS_SLICE_NETLIST)
  read_verilog $::env(CROSS_TOP_NETLIST)
  link_design ofdm_cfr
}
set ::clock_tree_built 1
read_sdc constraints/ofdm_cfr.func.sdc
set_propagated_clock [all_clocks]
if {$::env(CROSS_PARASITICS) eq "flat"} {
  read_spef $::env(CROSS_FLAT_SPEF)
} else {
  read_spef $::env(CROSS_TOP_SPEF)
  foreach slice [get_cells -filter "ref_name == cfr_slice" *] {
    read_spef -path [get_full_name $slice] $::env(CROSS_SLICE_SPEF)
  }
}

proc latest {pins} {
  set worst ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_max]
    # a pin that no timed path reaches reads as an infinite arrival
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
      continue
    }
    if {$worst eq "" || $arrival > $worst} {
      set worst $arrival
    }
  }
  return $worst
}

set in [open $::env(CROSS_NETS)]
set out [open $::env(CROSS_OUT) w]
puts $out "# net\tdelay_ps ($::env(CROSS_PARASITICS) parasitics, func, $corner)"
set timed 0
set untimed 0
while {[gets $in name] >= 0} {
  if {$name eq "" || [string index $name 0] eq "#"} {
    continue
  }
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    error "net $name is not in the netlist"
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers]} {
    set cell [get_cells -of_objects [lindex $drivers 0]]
    set start [latest [get_pins -quiet -of_objects $cell -filter "direction == input"]]
  } else {
    set start [latest [get_ports -quiet -of_objects $net -filter "direction == input"]]
  }
  set end [latest [concat $loads [get_ports -quiet -of_objects $net -filter "direction == output"]]]
  if {$start eq "" || $end eq ""} {
    incr untimed
    puts $out "$name\t-"
    continue
  }
  incr timed
  puts $out [format "%s\t%.2f" $name [expr {$end - $start}]]
}
close $in
close $out
puts "crossing delays: $timed nets timed, $untimed without an arrival, $::env(CROSS_PARASITICS) parasitics"
