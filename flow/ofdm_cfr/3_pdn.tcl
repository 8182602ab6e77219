source [file dirname [info script]]/../common.tcl

load_design 2_2_scan

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 2.0
# each bump's pad lands on one M9 strap of its own net, VSS on the straps 2 um before and VDD 2 um after
# every multiple of 10 um, and the M8 straps cross under the pads in the same way. The straps are as wide
# as the layers allow and twice as dense as the bumps, because the current runs laterally to the die's
# edges, where each net's nearest bumps stand up to 44 um away.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 2.0 -pitch 10.0 -offset $bump_strap_offset
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 2.0 -pitch 10.0 -offset $bump_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the deck wants more room between V6 cuts than pdngen's default array gives
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# the same for V8, which the GDS check refuses at the default pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices
define_pdn_grid -name slices -macro -cells $slice_master -halo [list $slice_halo $slice_halo $slice_halo $slice_halo] -voltage_domains CORE
add_pdn_connect -grid slices -layers {M5 M6}

pdngen

save_stage 2_3_pdn
