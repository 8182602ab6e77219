source [file dirname [info script]]/../common.tcl

load_design 2_2_scan

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]

# macros
define_pdn_grid -name macros -macro -orient {R0 MY MX R180} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -voltage_domains CORE -default
add_pdn_connect -grid macros -layers [list M4 $strap_layer]

pdngen

save_stage 2_3_pdn
