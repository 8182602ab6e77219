# openroad -exit flow/image.tcl, with IMAGE_DEF, IMAGE_LEFS and IMAGE_PNG set
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set hidden {}
foreach layer {M1 M2 M3 M4 V1 V2 V3 V4} {
  lappend hidden -display_option [list Layers/$layer false]
}
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.2}]
save_image -resolution $resolution {*}$hidden -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_PNG)
