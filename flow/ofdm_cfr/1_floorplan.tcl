source [file dirname [info script]]/../common.tcl

load_design 1_synth.v
read_constraints

# outline
# FLOW_OUTLINE, where given, holds the die width, the full height and the north strip.
if {[info exists ::env(FLOW_OUTLINE)] && [llength $::env(FLOW_OUTLINE)] == 3} {
  lassign $::env(FLOW_OUTLINE) die_width die_height north_strip
}
set variant $::env(FLOW_VARIANT)
set full_spine $spine
set reduced_spine [expr {$spine - $north_strip}]
if {$variant eq "reduced"} {
  set die_height [expr {$die_height - $north_strip}]
  set spine $reduced_spine
}
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# slices
set slice [[ord::get_db] findMaster $slice_master]
set slice_width [ord::dbu_to_microns [$slice getWidth]]
set slice_height [ord::dbu_to_microns [$slice getHeight]]
set spine_bottom [expr {$south_margin + $slice_height}]
set spine_top [expr {$spine_bottom + $spine}]
if {$spine_top + $slice_height > $die_height - $core_margin} {
  error "the slices do not fit the $variant outline"
}

# patterns are matched against names without the escapes in front of brackets
proc find_slice {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "slice pattern $pattern matches [llength $found] instances: $found"
  }
  return [lindex $found 0]
}

# Slices stand on the top's sites and row pairs, and on the M3 tracks of their pins, so that with the
# slices merged in the layout is one legal placement whose rows keep their orientation. The slice's core
# margin equals the top's, so its rows then continue the top's. The spine gives or takes up to a quarter
# of a row pair for it.
set first_row [lindex [[ord::get_db_block] getRows] 0]
lassign [$first_row getOrigin] core_x core_y
set site_width [[$first_row getSite] getWidth]
set row_pair [expr {2 * [[$first_row getSite] getHeight]}]
set track [[[ord::get_db_tech] findLayer M3] getPitchX]
set column_grid $site_width
while {$column_grid % $track} {
  incr column_grid $site_width
}

proc on_grid {microns origin grid} {
  set dbu [ord::microns_to_dbu $microns]
  ord::dbu_to_microns [expr {$origin + round(double($dbu - $origin) / $grid) * $grid}]
}

proc place_slice {pattern x y orientation} {
  set name [find_slice $pattern]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set inst [[ord::get_db_block] findInst $name]
  set wanted [list [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
  if {[$inst getLocation] ne $wanted} {
    error "$name stands at [$inst getLocation], not at $wanted"
  }
}

# The slices of a row stand one pitch apart: the slice's width and the channel, rounded down onto the
# column grid, so that no channel is wider than the specification's slice_channel. The row is centred.
set pitch [expr {([ord::microns_to_dbu [expr {$slice_width + $slice_channel}]] / $column_grid) * $column_grid}]
set row_width [expr {4 * $slice_width + 3 * ([ord::dbu_to_microns $pitch] - $slice_width)}]
set west [ord::microns_to_dbu [on_grid [expr {($die_width - $row_width) / 2}] $core_x $column_grid]]
puts "slices: pitch [ord::dbu_to_microns $pitch] um, channels [expr {[ord::dbu_to_microns $pitch] - $slice_width}] um"

set south_y [on_grid $south_margin $core_y $row_pair]
set north_y [expr {[on_grid [expr {$spine_top + $slice_height}] $core_y $row_pair] - $slice_height}]
foreach row {south north} y [list $south_y $north_y] orientation {R0 MX} {
  set x $west
  foreach pattern [dict get $slice_instances $row] {
    place_slice $pattern [ord::dbu_to_microns $x] $y $orientation
    incr x $pitch
  }
}
puts "slices: south row at $south_y um, north row at $north_y um, spine [expr {$north_y - $south_y - $slice_height}] um"
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# pins
# pins are placed by rule, not by wire length, so that both outlines share every west, south and east
# pin. West and east pins lie in a band that is within side_pin_reach of the spine's centre line in both
# outlines. Each fabric bit has its north pin at the x of its south pin.
proc bit_order {names} {
  lsort -command {apply {{a b} {
    regexp {^(.*?)(?:\[(\d+)\])?$} $a -> a_base a_bit
    regexp {^(.*?)(?:\[(\d+)\])?$} $b -> b_base b_bit
    if {$a_base ne $b_base} {
      return [string compare $a_base $b_base]
    }
    expr {($a_bit eq "" ? 0 : $a_bit) - ($b_bit eq "" ? 0 : $b_bit)}
  }}} $names
}

proc edge_pins {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    regsub {\[\d+\]$} $name {} base
    foreach pattern $patterns {
      if {[string match $pattern $base]} {
        lappend names $name
        break
      }
    }
  }
  return [bit_order $names]
}

proc on_track {value offset pitch} {
  expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

set centre_full [expr {$south_margin + $slice_height + $full_spine / 2}]
set centre_reduced [expr {$south_margin + $slice_height + $reduced_spine / 2}]
set band_bottom [expr {max($centre_full, $centre_reduced) - $side_pin_reach + 1}]
set band_top [expr {min($centre_full, $centre_reduced) + $side_pin_reach - 1}]
foreach {edge patterns x} [list west $west_pins 0 east $east_pins $die_width] {
  set names [edge_pins $patterns]
  set step [expr {($band_top - $band_bottom) / ([llength $names] + 1)}]
  set y $band_bottom
  foreach name $names {
    set y [expr {$y + $step}]
    place_pin -pin_name $name -layer $side_pin_layer -location [list $x [on_track $y 0.012 0.048]] -force_to_die_boundary
  }
}

# the valid and credit pins stand in the middle of the data pins, so that the valid reaches every group's
# copy from the centre
set fabric_data [edge_pins {fab_in_data}]
set half [expr {[llength $fabric_data] / 2}]
set fabric_south [concat [lrange $fabric_data 0 [expr {$half - 1}]] [edge_pins {fab_in_valid fab_in_credit}] \
  [lrange $fabric_data $half end]]
set fabric_north [lmap name $fabric_south {
  string map {fab_in_data fab_out_data fab_in_valid fab_out_valid fab_in_credit fab_out_credit} $name
}]
set step [expr {($die_width - 40.0) / ([llength $fabric_south] - 1)}]
set x 20.0
foreach south $fabric_south north $fabric_north {
  set track [on_track $x 0.016 0.064]
  place_pin -pin_name $south -layer $fabric_pin_layer -location [list $track 0] -force_to_die_boundary
  place_pin -pin_name $north -layer $fabric_pin_layer -location [list $track $die_height] -force_to_die_boundary
  set x [expr {$x + $step}]
}
place_pin -pin_name clk -layer $clock_pin_layer -location [list [on_track [expr {$die_width / 2}] 0.012 0.048] 0] -force_to_die_boundary

# rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $slice_halo -halo_width_y $slice_halo

save_stage 2_1_floorplan
