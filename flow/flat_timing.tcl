set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set check $::env(FLAT_CHECK)
set report $::env(FLAT_REPORT)
set_thread_count $::env(FLOW_THREADS)

# libraries of one corner
foreach vt {RVT LVT SLVT} {
  foreach group {SIMPLE AO OA INVBUF} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz] 0]
  }
  read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib] 0]
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

# both levels' routed netlists, linked flat
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design ofdm_cfr

# constraints of the top, clocks through the built trees
set ::clock_tree_built 1
read_sdc constraints/ofdm_cfr.$mode.sdc
set_propagated_clock [all_clocks]

# Port budgets count from the mean clock arrival, which here would take in every slice register, so
# the paths at the pins are left to the top's own sign-off run, which counts its own registers alone.
set_false_path -from [all_inputs]
set_false_path -to [all_outputs]

# The top's constraints hold no SRAM, so the slices' derate of their typical-only macros is applied here.
set macros [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# parasitics, the slices' by instance
read_spef $::env(FLAT_TOP_SPEF)
foreach slice [get_cells -filter "ref_name == cfr_slice" *] {
  read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
}

# report
set delay [expr {$check eq "setup" ? "max" : "min"}]
report_checks -path_delay $delay -group_path_count 20 -format end > $report
report_checks -path_delay $delay -fields {fanout cap slew} -digits 1 >> $report
set worst [expr {[sta::worst_slack_cmd $delay] * 1e12}]
set count [sta::endpoint_violation_count $delay]
puts "flat $mode $corner $check: worst slack [format %.1f $worst] ps, $count violating endpoints"
if {$worst < 0} {
  exit 1
}
