source [file dirname [info script]]/../common.tcl

load_design 2_3_pdn
read_constraints
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# supplies and macros
check_supplies
check_macros

# port buffers
# repairs would take out the buffers of ports whose paths have slack, so they are kept
set_opt_config -keep_port_buffers 1
buffer_ports -inputs -outputs

# global placement
global_placement -timing_driven -density $place_density

# scan chains through the slices
# top chain n runs through chains 2(n mod 2) and 2(n mod 2) + 1 of slice n / 2, which are joined inside
# the top. The netlist ties the slices' scan inputs low, and leaves their scan outputs open, so the
# scan input ports get their buffers here.
set block [ord::get_db_block]
set slices [lsort -dictionary [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $slice_master ? $inst : [continue]}}]]
set slices [lsort -command {apply {{a b} {
  regexp {(\d+)\D*$} [string map {\\ {}} [$a getName]] -> first
  regexp {(\d+)\D*$} [string map {\\ {}} [$b getName]] -> second
  expr {$first - $second}
}}} $slices]

proc rewire {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

for {set chain 0} {$chain < 2 * [llength $slices]} {incr chain} {
  set slice [lindex $slices [expr {$chain / 2}]]
  set first [expr {2 * ($chain % 2)}]
  set from [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach part [list $first [expr {$first + 1}]] {
    rewire [$slice findITerm "scan_in\[$part\]"] $from
    if {$part == $first} {
      insert_buffer -buffer_cell $scan_port_buffer -net [get_nets [$from getName]] \
        -buffer_name scan_in_buffer_$chain -net_name scan_in_buffer_$chain
    }
    set output [$slice findITerm "scan_out\[$part\]"]
    set from [$output getNet]
    if {$from eq "NULL"} {
      set from [odb::dbNet_create $block "[$slice getName]_scan_$part"]
      $output connect $from
    }
  }
  set out [$block findBTerm "scan_out\[$chain\]"]
  set driver ""
  foreach iterm [[$out getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    rewire [$driver findITerm A] $from
  } else {
    $out disconnect
    $out connect $from
  }
}
puts "scan: [expr {2 * [llength $slices]}] chains through the slices"

# scan chains of the top's own flops
source $flow_dir/scan_stitch.tcl

# scan enable tree
# scan_en is held constant in both modes, and the timer gives a constant net no real slew, so its tree
# to every scan flop is repaired with the case analysis lifted and the SDC read again afterwards.
foreach mode {shift func} {
  set_mode $mode
  unset_case_analysis [get_ports scan_en]
}
estimate_parasitics -placement
repair_design -slew_margin $scan_enable_slew_margin
keep_buffer_tree scan_en
read_constraints

# legal placement
detailed_placement
check_placement

# constraints
estimate_parasitics -placement
check_constraints
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

save_stage 3_place
write_verilog $results/3_place.v
