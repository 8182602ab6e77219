set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(CLOCK_LEVEL)
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set netlist $::env(CLOCK_NETLIST)
set spef $::env(CLOCK_SPEF)
set report $::env(CLOCK_REPORT)
set slice_netlist [expr {[info exists ::env(CLOCK_SLICE_NETLIST)] ? $::env(CLOCK_SLICE_NETLIST) : ""}]
set slice_spef [expr {[info exists ::env(CLOCK_SLICE_SPEF)] ? $::env(CLOCK_SLICE_SPEF) : ""}]
set_thread_count $::env(FLOW_THREADS)

# inputs
set sdc constraints/$level.$mode.sdc
if {($slice_netlist eq "") != ($slice_spef eq "")} {
  error "clock report: a slice netlist needs its parasitics, and the reverse"
}
foreach file [list $netlist $spef $sdc {*}$slice_netlist {*}$slice_spef] {
  if {![file readable $file]} {
    error "clock report: missing input $file"
  }
}
file delete $report

# libraries of one corner
# Only one corner is loaded, because OpenSTA mixes the delays of several corners in one session.
foreach vt {RVT LVT SLVT} {
  foreach group {SIMPLE AO OA INVBUF} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz] 0]
  }
  read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib] 0]
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

# routed netlists, constraints with the tree built, parasitics
# At the top the slices are read flat, each with its own parasitics, so that their registers are timed
# under the top's tree as flat timing times them.
if {$slice_netlist ne ""} {
  read_verilog $slice_netlist
}
read_verilog $netlist
link_design $level
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef
set slices {}
if {$slice_netlist ne ""} {
  set macros [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
  set_timing_derate -early 0.90 -cell_delay $macros
  set_timing_derate -late 1.10 -cell_delay $macros
  foreach slice [get_cells -filter "ref_name == cfr_slice" *] {
    read_spef -path [get_full_name $slice] $slice_spef
    lappend slices [get_full_name $slice]
  }
  if {![llength $slices]} {
    error "clock report: $netlist holds no slice"
  }
}

# every driver in the clock network must have extracted parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [lrange [split $annotation \n] 1 end] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    dict set unannotated $name 1
  }
}
set network_pins [get_pins -hierarchical * -filter "is_clock == 1"]
set sources [lmap clock [all_clocks] {get_property $clock sources}]
foreach pin [concat $network_pins {*}$sources] {
  if {[dict exists $unannotated [get_full_name $pin]]} {
    error "clock report: [get_full_name $pin] drives a clock net without parasitics in $spef"
  }
}

# late arrival of the clock's rising edge at a pin, in ps
proc rising_arrival {clock pin} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] {%f:%f} early late] != 2} {
    error "clock report: no rising arrival of $clock at [get_full_name $pin]"
  }
  return $late
}

proc statistics {values} {
  if {![llength $values]} {
    return {0 - - - -}
  }
  set minimum [tcl::mathfunc::min {*}$values]
  set maximum [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  list [llength $values] $minimum $mean $maximum [expr {$maximum - $minimum}]
}

proc figures {values} {
  concat [lindex $values 0] [lmap value [lrange $values 1 end] {expr {$value eq "-" ? $value : [format %.1f $value]}}]
}

# sinks by kind
# Buffers and inverters carry the tree. Clock gates are sinks, and the tree goes on behind them.
# Sinks inside a slice are counted apart from the top's own.
set kinds {flip-flop {clock gate} SRAM {slice flip-flop} {slice clock gate} {slice SRAM} other}
set sinks {}
foreach pin $network_pins {
  if {[get_property $pin direction] ne "input" || [get_property $pin is_hierarchical]} {
    continue
  }
  set cell [get_lib_cells -of_objects [get_property $pin instance]]
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    continue
  } elseif {[get_property $cell is_clock_gate]} {
    set kind {clock gate}
  } elseif {[get_property $cell is_memory]} {
    set kind SRAM
  } elseif {[get_property $pin is_register_clock]} {
    set kind flip-flop
  } else {
    set kind other
  }
  foreach slice $slices {
    if {[string first "$slice/" [get_full_name $pin]] == 0} {
      set kind "slice $kind"
      break
    }
  }
  foreach clock [get_property $pin clocks] {
    dict lappend sinks [get_name $clock] [list $kind $pin]
  }
}

# every SRAM takes a clock
set reached {}
dict for {clock entries} $sinks {
  foreach entry $entries {
    dict set reached [get_full_name [get_property [lindex $entry 1] instance]] 1
  }
}
foreach cell [get_lib_cells */*] {
  if {![get_property $cell is_memory]} {
    continue
  }
  foreach instance [get_cells -quiet -hierarchical -filter "ref_name == [get_name $cell]" *] {
    if {![dict exists $reached [get_full_name $instance]]} {
      error "clock report: no clock reaches [get_full_name $instance]"
    }
  }
}

# report
if {![dict size $sinks]} {
  error "clock report: no clock reaches a sink"
}
set lines {}
lappend lines "clock insertion and skew of $level, mode $mode, corner $corner"
lappend lines "late arrivals of the rising edge, in ps from the clock source, with the constraints' derates"
lappend lines "netlist $netlist, parasitics $spef, constraints $sdc"
set summaries {}
foreach clock [lsort [dict keys $sinks]] {
  set source [get_property [get_clocks $clock] sources]
  set source_arrival [rising_arrival $clock $source]
  set arrivals {}
  set named {}
  set all {}
  set slice_registers {}
  foreach entry [dict get $sinks $clock] {
    lassign $entry kind pin
    set time [expr {[rising_arrival $clock $pin] - $source_arrival}]
    dict lappend arrivals $kind $time
    dict lappend named $kind [list $time [get_full_name $pin]]
    lappend all $time
    if {$kind eq "slice flip-flop"} {
      dict lappend slice_registers [lindex [split [get_full_name $pin] /] 0] $time
    }
  }

  lappend lines ""
  lappend lines [format "clock %s, source %s, period %.1f ps" $clock [get_full_name $source] [get_property [get_clocks $clock] period]]
  lappend lines [format "%-16s %6s %8s %8s %8s %8s" sinks count min mean max skew]
  set figures {}
  foreach kind $kinds {
    set values [expr {[dict exists $arrivals $kind] ? [dict get $arrivals $kind] : {}}]
    dict set figures $kind [statistics $values]
    if {[llength $values] || $kind in {flip-flop {clock gate} SRAM}} {
      lappend lines [format "%-16s %6s %8s %8s %8s %8s" $kind {*}[figures [dict get $figures $kind]]]
    }
  }
  lappend lines [format "%-16s %6s %8s %8s %8s %8s" all {*}[figures [statistics $all]]]
  lappend lines ""
  foreach kind $kinds {
    if {![dict exists $named $kind]} {
      continue
    }
    set pins [lsort -real -index 0 [dict get $named $kind]]
    lappend lines [format "%-16s earliest %s %.1f ps, latest %s %.1f ps" $kind \
      [lindex $pins 0 1] [lindex $pins 0 0] [lindex $pins end 1] [lindex $pins end 0]]
  }

  lassign [dict get $figures flip-flop] count minimum mean maximum register_skew
  if {!$count} {
    error "clock report: $clock reaches no flip-flop"
  }
  set memory_skew [lindex [dict get $figures SRAM] 4]
  set all_skew [lindex [statistics $all] 4]
  set summary [format "%s: %d sinks, flip-flops %.1f %.1f %.1f ps (min mean max), skew: registers %.1f ps, SRAMs %s, all sinks %.1f ps" \
    $clock [llength $all] $minimum $mean $maximum $register_skew \
    [expr {$memory_skew eq "-" ? "none" : [format "%.1f ps" $memory_skew]}] $all_skew]

  # top registers against the slices' registers, both under the top's tree
  if {[dict size $slice_registers]} {
    lappend lines ""
    lappend lines [format "%-24s %6s %8s %8s %8s" slice registers min mean max]
    dict for {name times} $slice_registers {
      lappend lines [format "%-24s %6s %8s %8s %8s" $name {*}[lrange [figures [statistics $times]] 0 3]]
    }
    set slice_times [dict get $arrivals {slice flip-flop}]
    set slice_mean [lindex [statistics $slice_times] 2]
    set offset [expr {$mean - $slice_mean}]
    set flat_skew [lindex [statistics [concat [dict get $arrivals flip-flop] $slice_times]] 4]
    lappend lines [format "top flip-flops %.1f ps mean against slice flip-flops %.1f ps mean: %+.1f ps, skew over both %.1f ps" \
      $mean $slice_mean $offset $flat_skew]
    append summary [format ", top against slice registers %+.1f ps, skew over both %.1f ps" $offset $flat_skew]
    set slices_reached 1
  }
  lappend summaries $summary
}
if {[llength $slices] && ![info exists slices_reached]} {
  error "clock report: no clock reaches a flip-flop inside a slice"
}
set channel [open $report w]
puts $channel [join [concat $lines {{}} $summaries] \n]
close $channel

foreach summary $summaries {
  puts "clock $level $mode $corner $summary"
}
