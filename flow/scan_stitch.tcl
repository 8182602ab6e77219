set block [ord::get_db_block]

# clock port of a clock pin's net, through buffers and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [expr {[$driver findITerm CLK] ne "NULL" ? [$driver findITerm CLK] : [$driver findITerm A]}]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  dict lappend flops $root [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# the flops of a clock are cut into bands by y, one band a chain, and each band is walked in strips of
# scan_strip um, snaking in x, so that no chain changes clock and every link is short. With scan_fold a
# band is walked east along its upper half and back west along its lower half, so that the chain starts
# and ends beside the west pins.
# a late change of outline keeps the chains of the layout that it starts from, so that the netlist and
# the test patterns stay as they were: FLOW_SCAN_ORDER names that layout's order file
set kept_order {}
if {[info exists ::env(FLOW_SCAN_ORDER)] && $::env(FLOW_SCAN_ORDER) ne ""} {
  set channel [open $::env(FLOW_SCAN_ORDER)]
  foreach line [split [string trim [read $channel]] \n] {
    lassign [split $line \t] kept_chain kept_inst
    dict lappend kept_order $kept_chain $kept_inst
  }
  close $channel
}
set order_file [open $results/scan_order.tsv w]

set chain $scan_first_chain
foreach {clock count} $scan_chain_clocks {
  if {![dict exists $flops $clock]} {
    error "scan: no scan flop is clocked from $clock"
  }
  set members [lsort -real -index 2 [dict get $flops $clock]]
  set size [expr {int(ceil([llength $members] / double($count)))}]
  for {set band 0} {$band < $count} {incr band} {
    set order {}
    set part [lrange $members [expr {$band * $size}] [expr {($band + 1) * $size - 1}]]
    set middle [lindex $part [expr {[llength $part] / 2}] 2]
    foreach member $part {
      lassign $member inst x y
      if {$scan_fold} {
        set row [expr {$y < $middle ? 1 : 0}]
      } else {
        set row [expr {int($y / $scan_strip)}]
      }
      set key [expr {$row % 2 ? -$x : $x}]
      lappend order [list $inst $row $key]
    }
    set order [lsort -integer -index 1 [lsort -real -index 2 $order]]
    if {[dict size $kept_order]} {
      set names [lmap entry $order {[lindex $entry 0] getName}]
      if {![dict exists $kept_order $chain] || [lsort [dict get $kept_order $chain]] ne [lsort $names]} {
        error "scan: chain $chain has other flops than in $::env(FLOW_SCAN_ORDER)"
      }
      set order [lmap name [dict get $kept_order $chain] {list [$block findInst $name]}]
    }

    set from [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach entry $order {
      set inst [lindex $entry 0]
      puts $order_file "$chain\t[$inst getName]"
      [$inst findITerm SI] connect $from
      set from [[$inst findITerm QN] getNet]
      if {$from eq "NULL"} {
        set from [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $from
      }
    }

    # the synthesized netlist ties scan_out low, through a buffer or a tie cell
    set out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$out getNet]
    set driver ""
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      [$driver findITerm A] connect $from
    } else {
      $out disconnect
      $out connect $from
    }
    puts "scan: chain $chain on $clock, [llength $order] flops"
    incr chain
  }
}
close $order_file

# tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}
