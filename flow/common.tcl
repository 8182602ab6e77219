set flow_dir [file dirname [file normalize [info script]]]
set level $::env(FLOW_LEVEL)
set results $::env(FLOW_RESULTS)
set platform $::env(FLOW_HOME)/platforms/asap7
source $::env(FLOW_VARS)
source $::env(FLOW_HOOKS)
set_thread_count $::env(FLOW_THREADS)
file mkdir $results

# libraries
# Layout stages time setup at SS and hold at FF as well, because sign-off finds the hold misses at FF.
# A view is written in a session of one corner.
set corners [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : {SS FF}}]
set corner [lindex $corners 0]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
set block_views [split [string trim [expr {[info exists ::env(FLOW_BLOCK_VIEWS)] ? $::env(FLOW_BLOCK_VIEWS) : ""}]]]
set corner_libraries {}
foreach library_corner $corners {
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach group {SIMPLE AO OA INVBUF} {
      lappend files [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${library_corner}_nldm_*.lib.gz]] 0]
    }
    lappend files [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${library_corner}_nldm_*.lib]] 0]
  }
  lappend files $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram7_256x32.lib
  foreach view [lsearch -all -inline -glob $block_views *.lib] {
    lappend files [string map [list _SS.lib _$library_corner.lib] $view]
  }
  set scene [expr {[llength $corners] > 1 ? [list -corner $library_corner] : {}}]
  foreach file $files {
    read_liberty {*}$scene $file
  }
  dict set corner_libraries $library_corner $files
}

# design: the netlist for the first stage, else the checkpoint before
proc load_design {from} {
  global platform results level block_views
  if {[string match *.v $from]} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
      read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x128.lef
    read_lef $platform/lef/fakeram7_256x32.lef
    foreach view [lsearch -all -inline -glob $block_views *.lef] {
      read_lef $view
    }
    read_verilog [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "$results/$from"}]
    link_design $level
  } else {
    read_db $results/$from.odb
  }
}

# constraints
# a query in the SDC that finds nothing stops the stage, so that no constraint is lost unseen
foreach query {get_ports get_clocks get_cells get_nets get_lib_cells} {
  rename $query flow_$query
  proc $query {args} [format {
    set found [flow_%1$s {*}$args]
    if {![llength $found] && [lsearch -exact $args -quiet] < 0} {
      error "%1$s $args matches nothing"
    }
    return $found
  } $query]
}

# the timer applies the set_max_delay of an asynchronous input only from an arrival, so the flow gives
# each one a zero delay on the clock of its synchronizer. The SDC leaves them without one.
proc read_constraints {} {
  global async_inputs corners corner_libraries
  set shift [info exists ::env(FLOW_SHIFT_SDC)]
  if {$shift} {
    set_mode func
  }
  read_sdc $::env(FLOW_SDC)
  foreach {port clock} $async_inputs {
    set_input_delay 0 -clock [get_clocks $clock] [get_ports $port]
  }
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  # The platform's single signal value stands for all layers and misses the coupling that extraction
  # finds, so the extraction rules price every estimate and stay in force over the platform script.
  price_estimates_by_extraction $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

  # The functional SDC leaves the scan inputs out, so the shift mode gets scenes of its own where a
  # level has scan inputs with a hold check of their own.
  if {$shift} {
    read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
    set scenes [lmap scene [sta::scenes] {$scene name}]
    foreach corner $corners {
      if {"shift_$corner" ni $scenes} {
        define_scene shift_$corner -mode shift -liberty [dict get $corner_libraries $corner]
      }
    }
  }
}

# fabric inputs with the flat layout's margin
proc tighten_fabric_inputs {margin} {
  if {[info exists ::env(FLOW_SHIFT_SDC)]} {
    set_mode func
  }
  set ports [get_ports {fab_in_data[*] fab_in_valid fab_out_credit}]
  set_input_delay {*}[at_mean_arrival clk] -max [expr {500 + $margin}] $ports
}

# buffers and inverters below a port
# A net that the constraints hold constant has no slew to repair, so later repairs would shrink the
# buffers that repair_design gave it with the case analysis lifted. They are kept as built.
proc keep_buffer_tree {port} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set kept 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr kept
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  puts "$port: $kept buffers kept"
}

# constraints of a timing view
# write_timing_model would count the clock port's driving cell into every arc, and the level above would
# then read hold from the view too optimistic, so the view is timed without the driving cells.
proc read_view_constraints {file} {
  set channel [open $::env(FLOW_SDC)]
  set lines [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*set_driving_cell\y}]
  close $channel
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
  read_sdc $file
}

proc save_stage {name} {
  global results
  write_db $results/$name.odb
  write_def $results/$name.def
}

# the slices' metal under the top's wires
# A slice's abstract covers M1 to M5 with one obstruction, so that extraction finds no metal under the top's
# wires over a slice, where the flat layout has the slice's own wires. While extract_with_slice_metal is in
# force, each extraction first lays the routed slice's signal wires on those layers (scripts/slice_metal.py)
# under every slice instance, as special wires of a net of their own that no pin joins, and takes them out
# again when it has ended. They lie inside the obstruction, at least a micron from the slice's outline and
# pins. Only the extraction sees them: the router and the placement checks would take them for faults.
proc extract_with_slice_metal {file} {
  if {[info commands flow_extract_parasitics] ne ""} {
    error "extract_with_slice_metal is already in force"
  }
  set ::slice_metal_file $file
  set ::slice_metal_extractions 0
  rename extract_parasitics flow_extract_parasitics
  proc extract_parasitics {args} {
    add_slice_metal $::slice_metal_file
    set failed [catch {flow_extract_parasitics {*}$args} result options]
    remove_slice_metal
    incr ::slice_metal_extractions
    return -options $options $result
  }
}

proc extract_without_slice_metal {} {
  rename extract_parasitics {}
  rename flow_extract_parasitics extract_parasitics
  puts "slice metal: laid under $::slice_metal_extractions extractions"
}

proc add_slice_metal {file} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set rects {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[string index $line 0] ne "#" && [llength $line] == 5} {
      lappend rects $line
    }
  }
  close $in
  if {![llength $rects]} {
    error "no slice metal in $file"
  }
  set net [odb::dbNet_create $block slice_metal]
  $net setSpecial
  $net setSigType SIGNAL
  set wire [odb::dbSWire_create $net ROUTED]
  set layers {}
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set orient [$inst getOrient]
    foreach rect $rects {
      lassign $rect layer left bottom right top
      if {![dict exists $layers $layer]} {
        dict set layers $layer [$tech findLayer $layer]
      }
      switch $orient {
        R0 {lassign [list $left $bottom $right $top] x1 y1 x2 y2}
        MX {lassign [list $left [expr {$height - $top}] $right [expr {$height - $bottom}]] x1 y1 x2 y2}
        MY {lassign [list [expr {$width - $right}] $bottom [expr {$width - $left}] $top] x1 y1 x2 y2}
        R180 {lassign [list [expr {$width - $right}] [expr {$height - $top}] [expr {$width - $left}] [expr {$height - $bottom}]] x1 y1 x2 y2}
        default {error "slice [$inst getName] stands in orientation $orient"}
      }
      odb::dbSBox_create $wire [dict get $layers $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] STRIPE
      incr count
    }
  }
  if {!$::slice_metal_extractions} {
    puts "slice metal: $count rectangles under the slices, from $file"
  }
}

proc remove_slice_metal {} {
  set net [[ord::get_db_block] findNet slice_metal]
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}

# supply check
proc check_supplies {} {
  set open_supplies 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open_supplies
      }
    }
  }
  if {$open_supplies} {
    error "$open_supplies supply pins are not connected"
  }
  check_power_grid -net VDD
  check_power_grid -net VSS
}

# macro legality
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro [$macro getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "macro [$macro getName] is off the manufacturing grid"
    }
    foreach other $macros {
      set next [$other getBBox]
      if {$other ne $macro && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
        error "macros [$macro getName] and [$other getName] overlap"
      }
    }
  }
}

# constraint gaps
# Endpoints that only scan data reaches (scan_only_pins) are timed by the shift mode alone and pass.
proc check_constraints {} {
  global scan_only_pins
  with_output_to_variable report { check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay }
  puts $report
  set gaps 0
  set kind ""
  foreach line [split $report \n] {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> kind]} {
      continue
    }
    set name [string trim [string map {\\ {}} $line]]
    if {$name eq ""} {
      continue
    }
    if {[string match *unconstrained* $kind] && [llength [lmap pattern $scan_only_pins {expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
      continue
    }
    incr gaps
  }
  if {$gaps} {
    error "check_setup found $gaps gaps in the constraints"
  }
}
