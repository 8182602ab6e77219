source [file dirname [info script]]/../common.tcl

load_design 3_place
read_constraints
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
set_wire_rc -clock -layer $clock_wire_layer

# spine and slice columns
set block [ord::get_db_block]
set south_top 0
set north_bottom [[$block getDieArea] yMax]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
  lassign [[$inst findITerm clk] getAvgXY] found x y
  if {[lsearch -exact $columns $x] < 0} {
    lappend columns $x
  }
}
set columns [lsort -integer $columns]
if {[llength $columns] != 4} {
  error "expected four slice columns, found [llength $columns]"
}
set spine_y [expr {($south_top + $north_bottom) / 2}]

# trunk and H-tree
# Buffers are put where the tree needs them and legalized with the rest. Each level drives the next one
# from the midpoint of its two loads, so that every tap is the same distance from the root.
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

set clock_net [[$block findBTerm clk] getNet]
set sinks [$clock_net getITerms]
set port_x [[[lindex [[$block findBTerm clk] getBPins] 0] getBBox] xCenter]
set step [ord::microns_to_dbu $clock_trunk_step]
set level2 [list [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}] [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}]]
set root_x [expr {([lindex $level2 0] + [lindex $level2 1]) / 2}]

set net $clock_net
set count 0
for {set y [ord::microns_to_dbu 2.0]} {$y < $south_top} {incr y $step} {
  set net [clock_buffer clock_trunk_$count $clock_root_buffer $port_x $y $net]
  incr count
}
set root [clock_buffer clock_trunk_$count $clock_root_buffer $root_x $spine_y $net]
set taps {}
foreach x $level2 side {west east} {
  set branch [clock_buffer clock_h_$side $clock_tree_buffer $x $spine_y $root]
  foreach tap_x $columns {
    if {abs($tap_x - $x) < abs($root_x - $x)} {
      lappend taps $tap_x [clock_buffer clock_tap_[llength $taps] $clock_tree_buffer $tap_x $spine_y $branch]
    }
  }
}

# every sink of clk, slices and registers alike, joins the tap of its column
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach {tap_x tap_net} $taps {
    if {$best eq "" || abs($x - $tap_x) < $best_distance} {
      set best $tap_net
      set best_distance [expr {abs($x - $tap_x)}]
    }
  }
  $iterm disconnect
  $iterm connect $best
}
puts "clock: [expr {$count + 1}] trunk buffers, 2 branches, [expr {[llength $taps] / 2}] taps, [llength $sinks] sinks"

# trees below the taps
# Nets behind clock gates get their trees first. The trees below the taps then count the time behind
# the gates, and the slices' own insertion delay from their timing views, when they are balanced.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets $gated_nets -root_buf $clock_root_buffer -buf_list $clock_buffers
set tree_nets [lmap {tap_x tap_net} $taps {$tap_net getName}]
lappend tree_nets [[[$block findBTerm pclk] getNet] getName]
clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

detailed_placement

# the SDC is read again with the tree built, so that port budgets count from the mean arrival
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# tap balance
# Each tap's tree is balanced alone, so the taps whose registers get the clock earliest are given
# delay buffers at their roots until every tap's mean arrival at SS lies within clock_tap_tolerance
# of the latest tap's first one. The target stays put, or taps overtake each other by a buffer.
proc tap_registers {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master]} {
        lappend pins [get_pins "[$inst getName]/CLK"]
      } elseif {[regexp {^(BUF|INV|ICG)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    with_output_to_variable text { report_arrival -scene SS -digits 3 $pin }
    regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late
    set sum [expr {$sum + ($early + $late) / 2}]
  }
  expr {$sum / [llength $pins]}
}

set tap_pins {}
foreach {tap_x tap_net} $taps {
  dict set tap_pins [$tap_net getName] [tap_registers $tap_net]
}
for {set round 0} {$round < 12} {incr round} {
  estimate_parasitics -placement
  set means {}
  dict for {name pins} $tap_pins {
    dict set means $name [mean_arrival $pins]
  }
  if {$round == 0} {
    set latest [tcl::mathfunc::max {*}[dict values $means]]
  }
  puts "clock taps, round $round: [lmap {name mean} $means {format {%s %.1f} $name $mean}]"
  set behind [dict filter $means script {name mean} {expr {$latest - $mean > $clock_tap_tolerance}}]
  if {![dict size $behind]} {
    break
  }
  foreach name [dict keys $behind] {
    set net [$block findNet $name]
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    lassign [$driver getLocation] x y
    insert_buffer -buffer_cell $clock_delay_buffer -net [get_nets $name] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${name}_delay -net_name ${name}_delay
  }
}
detailed_placement

# slice clock branches
# The tree builder balances a slice by the clock tree path of its view, which leaves out the registers
# behind the slice's clock gates and put the slices' registers about 50 ps after the top's. Each slice's
# clock pin is therefore taken off its leaf and driven from its tap by a buffer of its own, and delay
# buffers are added to the branch until the slice's mean register arrival at SS, its pin's arrival plus
# slice_register_insertion, lies within clock_tap_tolerance of the mean of the top's registers.
set register_pins [concat {*}[dict values $tap_pins]]
set branches {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} {
    continue
  }
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  foreach {tap_x tap_net} $taps {
    if {$best eq "" || abs($x - $tap_x) < $best_distance} {
      set best $tap_net
      set best_distance [expr {abs($x - $tap_x)}]
    }
  }
  # the branch starts at the tap buffer's own output, ahead of the tap's delay buffers
  set tap [$block findInst [string map {_net {}} [$best getName]]]
  set branch_y [expr {$y < $spine_y ? $spine_y - [ord::microns_to_dbu 2.0] : $spine_y + [ord::microns_to_dbu 2.0]}]
  set name clock_slice_[llength $branches]
  $pin disconnect
  set net [clock_buffer $name $clock_tree_buffer $x $branch_y [[$tap findITerm Y] getNet]]
  $pin connect $net
  lappend branches [list $inst $name]
}
detailed_placement

for {set round 0} {$round < 12} {incr round} {
  estimate_parasitics -placement
  set target [mean_arrival $register_pins]
  set early {}
  set figures {}
  foreach branch $branches {
    lassign $branch inst name
    set net [[$inst findITerm clk] getNet]
    set arrival [expr {[mean_arrival [list [get_pins "[$inst getName]/clk"]]] + $slice_register_insertion}]
    lappend figures [format {%s %.1f} [$inst getName] $arrival]
    if {$target - $arrival > $clock_tap_tolerance} {
      lappend early $net
    }
  }
  puts "clock slices, round $round: top registers [format %.1f $target], slice registers $figures"
  if {![llength $early]} {
    break
  }
  foreach net $early {
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    lassign [$driver getLocation] x y
    insert_buffer -buffer_cell $clock_delay_buffer -net [get_nets [$net getName]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name [$net getName]_delay -net_name [$net getName]_delay
  }
}
detailed_placement
report_clock_skew -include_internal_latency

# timing repair
# the SDC is read again, since the mean arrival moved with the taps
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup {*}$repair_setup_options
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

report_clock_skew
report_clock_skew -include_internal_latency
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_stage 4_cts
