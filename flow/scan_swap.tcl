# each flip-flop is replaced by its scan twin under the same name, so that the netlist still pairs with
# the RTL. SI stays open until the chains are stitched after placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> size flavour]} {
    continue
  }
  set name [$inst getName]
  set plain_name [string map {\\ {}} $name]
  if {[llength [lmap pattern $scan_excluded {expr {[string match $pattern $plain_name] ? 1 : [continue]}}]]} {
    continue
  }
  set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_${flavour}]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
  incr swapped
}
puts "scan: $swapped flip-flops swapped for their scan twins"
