source [file dirname [info script]]/../common.tcl

load_design 3_place
read_constraints
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
set_wire_rc -clock -layer $clock_wire_layer

# macro clock pins
# the macros' clock pins leave the clock net while the tree is built and join the register tree's
# nearest leaf afterwards, so that their 50 ps of input hold is met against the flops' own clock.
set block [ord::get_db_block]
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm $macro_clock_pin]
    lappend macro_pins $iterm [$iterm getNet]
    $iterm disconnect
  }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers

# leaves: buffers of the tree that drive flip-flop clock pins, with only buffers between them and the
# clock port. A leaf behind a clock gate would clock its macro only while the gate is open.
proc ungated {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq "" || ![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || ![ungated $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    foreach sink [$net getITerms] {
      if {[string match SDFH* [[[$sink getInst] getMaster] getName]] && [[$sink getMTerm] getName] eq "CLK"} {
        lappend leaves $inst $net
        break
      }
    }
  }
}

# Each macro gets a copy of its nearest leaf, placed at its clock pin and driven by that leaf's input,
# so that it sees the flops' own arrival and its pin and wire load no leaf that drives flops.
foreach {iterm old_net} $macro_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach {inst net} $leaves {
    lassign [$inst getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    $iterm connect $old_net
    continue
  }
  set macro [$iterm getInst]
  set copy [odb::dbInst_create $block [$best getMaster] "[$macro getName]_clock_leaf"]
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect [[$best findITerm A] getNet]
  set leaf_net [odb::dbNet_create $block "[$macro getName]_clock"]
  $leaf_net setSigType CLOCK
  [$copy findITerm Y] connect $leaf_net
  $iterm connect $leaf_net
}

# timing repair
# the SDC is read again with the tree built, so that port budgets count from the mean arrival
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_stage 4_cts
