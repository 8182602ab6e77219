source [file dirname [info script]]/../common.tcl

load_design 1_synth.v
read_constraints

# outline
# the macro row sets the width. The height is the frozen one, and the height that gives the planned
# utilization once the cells have grown by scan, repair, the clock tree and hold buffers (area_growth) is
# reported beside it.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [ord::dbu_to_microns [$sram getWidth]]
set sram_height [ord::dbu_to_microns [$sram getHeight]]
set pair_width [expr {2 * $sram_width + $sram_channel}]
set row_height [ord::dbu_to_microns [[[ord::get_db] findMaster $tap_master] getHeight]]
set core_width [expr {[llength $buffer_order] * $pair_width + 2 * $macro_row_margin}]
set planned_height [expr {($cell_area * $area_growth + $macro_area) / ($core_utilization * $core_width)}]
set core_height [expr {$core_row_pairs * 2 * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: cells %.0f um2 (x %.2f planned), macros %.0f um2, core %.2f x %.2f um (%.2f um planned), die %.2f x %.2f um" \
  $cell_area $area_growth $macro_area $core_width $core_height $planned_height $die_width $die_height]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# buffer macros
# the left macro of each pair is mirrored so that both pin edges face the pair's channel. Patterns are
# matched against names without the escapes in front of brackets.
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] instances: $found"
  }
  return [lindex $found 0]
}

set x [expr {$core_margin + $macro_row_margin}]
set y $core_margin
foreach buffer $buffer_order {
  lassign [dict get $buffer_macros $buffer] left right
  place_macro -macro_name [find_macro $left] -location [list $x $y] -orientation MY
  place_macro -macro_name [find_macro $right] -location [list [expr {$x + $sram_width + $sram_channel}] $y] -orientation R0
  set x [expr {$x + $pair_width}]
}

# Every net of a pair leaves its channel northwards on M3 and M5 alone, and a channel of 16 um has fewer
# such tracks than a pair has pins and logic. A soft blockage keeps global placement from filling the
# channels, so that the multiplexers ahead of the macros sit north of them and only the macro pins cross.
set x [expr {$core_margin + $macro_row_margin}]
foreach buffer $buffer_order {
  set left [ord::microns_to_dbu [expr {$x + $sram_width}]]
  set right [ord::microns_to_dbu [expr {$x + $sram_width + $sram_channel}]]
  set blockage [odb::dbBlockage_create $block $left [ord::microns_to_dbu $y] $right [ord::microns_to_dbu [expr {$y + $sram_height}]]]
  $blockage setSoft
  set x [expr {$x + $pair_width}]
}

set row_top [ord::microns_to_dbu [expr {$core_margin + $sram_height}]]

# twiddle macros
set twiddle [[ord::get_db] findMaster $twiddle_master]
set twiddle_width [ord::dbu_to_microns [$twiddle getWidth]]
set twiddle_height [ord::dbu_to_microns [$twiddle getHeight]]
set centre [expr {$die_width / 2}]
set y [expr {$core_margin + $sram_height + ($core_height - $sram_height - $twiddle_height) / 2}]
lassign $twiddle_macros left right
place_macro -macro_name [find_macro $left] -location [list [expr {$centre - $twiddle_channel / 2 - $twiddle_width}] $y] -orientation MY
place_macro -macro_name [find_macro $right] -location [list [expr {$centre + $twiddle_channel / 2}] $y] -orientation R0

# The strip between the macro row and the twiddle pair is where the wires of both meet those leaving
# channels A and B westwards, so global placement leaves it to them.
set strip [odb::dbBlockage_create $block \
  [ord::microns_to_dbu [expr {$centre - $twiddle_channel / 2 - $twiddle_width - $macro_halo}]] $row_top \
  [ord::microns_to_dbu [expr {$centre + $twiddle_channel / 2 + $twiddle_width + $macro_halo}]] [ord::microns_to_dbu $y]]
$strip setSoft

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# pins
set closed {}
foreach edge {bottom left right top} {
  if {$edge ne $pin_edge} {
    lappend closed -exclude $edge:*
  }
}
place_pins -hor_layers M4 -ver_layers $pin_layer {*}$closed

# rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Cells in the margins beside the macro row can reach the logic band only northwards, on M3 and M5, and
# crowd the router at the row's corners, so the margins lose their rows and taps.
set core [$block getCoreArea]
set row_pitch [ord::microns_to_dbu $row_height]
set margin_top [expr {[$core yMin] + int(ceil(double($row_top - [$core yMin]) / $row_pitch)) * $row_pitch}]
set west_edge [ord::microns_to_dbu [expr {$core_margin + $macro_row_margin}]]
set east_edge [ord::microns_to_dbu [expr {$core_margin + $macro_row_margin + [llength $buffer_order] * $pair_width}]]
proc in_margin {box} {
  global margin_top west_edge east_edge
  expr {[$box yMin] < $margin_top && ([$box xMax] <= $west_edge || [$box xMin] >= $east_edge)}
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master && [in_margin [$inst getBBox]]} {
    odb::dbInst_destroy $inst
  }
}
foreach row [$block getRows] {
  if {[in_margin [$row getBBox]]} {
    odb::dbRow_destroy $row
  }
}

save_stage 2_1_floorplan
