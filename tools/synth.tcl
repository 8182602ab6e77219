lassign $argv top out sdc
set sources [lrange $argv 3 end]
file mkdir $out

# libraries
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {SIMPLE AO OA INVBUF} {
    read_liberty [lindex [glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
  }
  read_liberty [lindex [glob $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib] 0]
}
read_liberty $nldm/fakeram_256x128.lib
read_liberty $nldm/fakeram7_256x32.lib
foreach lib [split [string trim $::env(SYNTH_EXTRA_LIBS)]] {
  read_liberty $lib
}

set_thread_count $::env(SYNTH_THREADS)

# cells
# only the rising-edge flip-flops with QN have a scan twin (SDFH), so every other register cell is barred
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# registers
# registers keep their names and polarity, so that sign-off can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set boxes {}
foreach name [split [string trim $::env(SYNTH_BLACKBOXES)]] {
  lappend boxes -blackbox $name
}
read_rtl -top $top {*}$boxes $sources
read_sdc -read_dir /opt/signoff $sdc
set gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -stages $out/stages
report_results
report_cell_usage > $out/cell_usage.rpt
write_netlist $out/1_synth.v
