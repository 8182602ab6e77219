source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/figures.tcl

# wires before constraints, since at_mean_arrival measures the tree when the SDC is read
read_db $::env(HANDOFF_DB)
read_spef $results/${level}_$corner.spef

# the project's constraints of one mode, resolved on the built tree at this corner
# at_mean_arrival takes the register nearest the mean clock arrival of this corner, which is another
# register at each corner, so every corner gets a file of its own.
set mode $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
report_handoff_figures "$level $mode $corner original"

# resolved file
# The header lists the libraries of this session, which the file does not depend on, so it is dropped.
set written $::env(HANDOFF_WORK)/written_${mode}_$corner.sdc
write_sdc -digits 4 $written
set channel [open $written]
set lines [lsearch -all -inline -not -glob [split [string trimright [read $channel]] \n] {# libraries:*}]
close $channel
set channel [open $results/${level}_${mode}_$corner.sdc w]
puts $channel [join $lines \n]
close $channel
