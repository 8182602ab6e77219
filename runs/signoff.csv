name,figure,value
cfr_slice,cell_area_um2,5942.49
cfr_slice,core_area_um2,34214.4
cfr_slice,die_area_um2,35027.3
cfr_slice,excepted_endpoints,0
cfr_slice,exceptions,4
cfr_slice,hold_slack_ns,0.012111
cfr_slice,period_ns,1
cfr_slice,power_mw,113.2
cfr_slice,setup_slack_ns,0.034862
cfr_slice,synth_cells,31934
cfr_slice,timed_endpoints,27374
cfr_slice,wire_length_um,387369
ofdm_cfr-full,bench_latency_cycles,32246
ofdm_cfr-full,bench_symbol_cycles,32175
ofdm_cfr-full,cell_area_um2,3780.87
ofdm_cfr-full,core_area_um2,340997
ofdm_cfr-full,die_area_um2,343813
ofdm_cfr-full,excepted_endpoints,446
ofdm_cfr-full,exceptions,18
ofdm_cfr-full,hold_slack_ns,0.014043
ofdm_cfr-full,max_delays_ns,1
ofdm_cfr-full,period_ns,1
ofdm_cfr-full,power_mw,915.277
ofdm_cfr-full,setup_slack_ns,0.03381
ofdm_cfr-full,synth_cells,13346
ofdm_cfr-full,timed_endpoints,28019
ofdm_cfr-full,wire_length_um,690315
ofdm_cfr-reduced,bench_latency_cycles,32246
ofdm_cfr-reduced,bench_symbol_cycles,32175
ofdm_cfr-reduced,cell_area_um2,3752.94
ofdm_cfr-reduced,core_area_um2,323862
ofdm_cfr-reduced,die_area_um2,326619
ofdm_cfr-reduced,excepted_endpoints,446
ofdm_cfr-reduced,exceptions,18
ofdm_cfr-reduced,hold_slack_ns,0.011642
ofdm_cfr-reduced,max_delays_ns,1
ofdm_cfr-reduced,period_ns,1
ofdm_cfr-reduced,power_mw,914.796
ofdm_cfr-reduced,setup_slack_ns,0.030858
ofdm_cfr-reduced,synth_cells,13346
ofdm_cfr-reduced,timed_endpoints,28019
ofdm_cfr-reduced,wire_length_um,579968
