foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($micron)}]
set die_bottom [expr {[$die yMin] / double($micron)}]
set die_right [expr {[$die xMax] / double($micron)}]
set die_top [expr {[$die yMax] / double($micron)}]
set die_middle [expr {($die_left + $die_right) / 2}]
set die_centre [expr {($die_bottom + $die_top) / 2}]

# highlight groups of the viewer's palette
set slice_group 7
set logic_group 6
set fabric_group 1

# Highlights and labels exist only in the viewer, so the picture is drawn inside gui::show, which the
# offscreen platform keeps headless. gui::pause lets the viewer take the highlights before save_image.
gui::show {
  # routing, supplies and fillers off; pin markers stay with the signal nets
  foreach control {{Shape Types/Routing/Segments} {Shape Types/Routing/Vias} Nets/Power Nets/Ground Nets/Clock
      Nets/Reset {Nets/Tie off} Nets/Analog Nets/Scan {Instances/Physical/Fill cell} Instances/Physical/Welltap
      Misc/Instances/Names Misc/Instances/Pins Misc/Instances/Blockages Blockages/Placement Blockages/Routing} {
    gui::set_display_controls $control visible false
  }
  # every layer but those of the signal pins
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {CUT ROUTING} && [$layer getName] ni {M4 M5 M7}} {
      gui::set_display_controls Layers/[$layer getName] visible false
    }
  }

  # slices, spine logic and the fabric link's registers
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
      gui::highlight_inst $name $slice_group
      set box [$inst getBBox]
      regexp {(\d+)} $name -> index
      gui::add_label [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}] \
        "slice $index" "center" "white" 12
    } elseif {[$master getType] in {CORE CORE_TIELOW CORE_TIEHIGH}} {
      if {[string match u_fabric_stage_* $name] && [$master isSequential]} {
        gui::highlight_inst $name $fabric_group
      } else {
        gui::highlight_inst $name $logic_group
      }
    }
  }

  # interfaces at each edge, outside the pin markers
  set side [expr {$die_left - 24}]
  gui::add_label $side [expr {$die_centre + 20}] "precoder" "right center" "white" 10
  gui::add_label $side $die_centre "APB" "right center" "white" 10
  gui::add_label $side [expr {$die_centre - 20}] "scan" "right center" "white" 10
  gui::add_label [expr {$die_right + 24}] $die_centre "lanes" "left center" "white" 10
  gui::add_label $die_middle [expr {$die_bottom - 32}] "fabric in, clk" "center" "white" 10
  gui::add_label $die_middle [expr {$die_top + 32}] "fabric out" "center" "white" 10

  gui::fit
  gui::pause 1
  set margin_x 120
  set margin_y 46
  save_image -width 800 -area [list [expr {$die_left - $margin_x}] [expr {$die_bottom - $margin_y}] \
    [expr {$die_right + $margin_x}] [expr {$die_top + $margin_y}]] $::env(IMAGE_PNG)
} false
