source [file dirname [info script]]/../common.tcl

load_design 2_1_floorplan
source $flow_dir/scan_swap.tcl

save_stage 2_2_scan
