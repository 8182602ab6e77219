name,figure,value
cfr_slice,cell_area_um2,5828.76
cfr_slice,core_area_um2,34214.4
cfr_slice,die_area_um2,35027.3
cfr_slice,excepted_endpoints,0
cfr_slice,exceptions,4
cfr_slice,hold_slack_ns,0.010012
cfr_slice,period_ns,1
cfr_slice,power_mw,112.952
cfr_slice,setup_slack_ns,0.023382
cfr_slice,synth_cells,31934
cfr_slice,timed_endpoints,27374
cfr_slice,wire_length_um,393282
