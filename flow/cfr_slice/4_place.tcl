source [file dirname [info script]]/../common.tcl

load_design 2_3_pdn
read_constraints
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# supplies and macros
check_supplies
check_macros

# global placement
global_placement -timing_driven -density $place_density

# scan chains
source $flow_dir/scan_stitch.tcl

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
