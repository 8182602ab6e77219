name,figure,value
cfr_slice,cell_area_um2,5894.61
cfr_slice,core_area_um2,34214.4
cfr_slice,die_area_um2,35027.3
cfr_slice,excepted_endpoints,0
cfr_slice,exceptions,4
cfr_slice,hold_slack_ns,0.012543
cfr_slice,period_ns,1
cfr_slice,power_mw,113.188
cfr_slice,setup_slack_ns,0.018005
cfr_slice,synth_cells,32304
cfr_slice,timed_endpoints,27436
cfr_slice,wire_length_um,392974
ofdm_cfr-full,bench_latency_cycles,32246
ofdm_cfr-full,bench_symbol_cycles,32175
ofdm_cfr-full,cell_area_um2,4138.94
ofdm_cfr-full,core_area_um2,340997
ofdm_cfr-full,die_area_um2,343813
ofdm_cfr-full,excepted_endpoints,446
ofdm_cfr-full,exceptions,18
ofdm_cfr-full,hold_slack_ns,0.012691
ofdm_cfr-full,max_delays_ns,1
ofdm_cfr-full,period_ns,1
ofdm_cfr-full,power_mw,915.173
ofdm_cfr-full,setup_slack_ns,0.045033
ofdm_cfr-full,synth_cells,13354
ofdm_cfr-full,timed_endpoints,28031
ofdm_cfr-full,wire_length_um,689311
ofdm_cfr-reduced,bench_latency_cycles,32246
ofdm_cfr-reduced,bench_symbol_cycles,32175
ofdm_cfr-reduced,cell_area_um2,3793.7
ofdm_cfr-reduced,core_area_um2,323862
ofdm_cfr-reduced,die_area_um2,326619
ofdm_cfr-reduced,excepted_endpoints,446
ofdm_cfr-reduced,exceptions,18
ofdm_cfr-reduced,hold_slack_ns,0.01577
ofdm_cfr-reduced,max_delays_ns,1
ofdm_cfr-reduced,period_ns,1
ofdm_cfr-reduced,power_mw,914.607
ofdm_cfr-reduced,setup_slack_ns,0.020307
ofdm_cfr-reduced,synth_cells,13354
ofdm_cfr-reduced,timed_endpoints,28031
ofdm_cfr-reduced,wire_length_um,579006
