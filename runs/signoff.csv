name,figure,value
rxpcs_slice,bench_decoder_load_pct,80.72
rxpcs_slice,bench_load_end_ns,5929
rxpcs_slice,bench_load_start_ns,1945
rxpcs_slice,cell_area_um2,3568.45
rxpcs_slice,core_area_um2,6247.24
rxpcs_slice,die_area_um2,6613.49
rxpcs_slice,excepted_endpoints,4314
rxpcs_slice,exceptions,20
rxpcs_slice,hold_slack_ns,0.002207
rxpcs_slice,max_delays_ns,1
rxpcs_slice,period_ns,1
rxpcs_slice,power_mw,5.72283
rxpcs_slice,setup_slack_ns,0.160125
rxpcs_slice,synth_cells,15525
rxpcs_slice,timed_endpoints,33137
rxpcs_slice,wire_length_um,98491.1
rxpcs_top,bench_decoder_load_pct,80.72
rxpcs_top,bench_load_end_ns,5929
rxpcs_top,bench_load_start_ns,1945
rxpcs_top,cell_area_um2,9657.66
rxpcs_top,core_area_um2,168335
rxpcs_top,die_area_um2,170205
rxpcs_top,excepted_endpoints,234
rxpcs_top,exceptions,20
rxpcs_top,hold_slack_ns,0.013183
rxpcs_top,max_delays_ns,1
rxpcs_top,period_ns,1
rxpcs_top,power_mw,282.921
rxpcs_top,setup_slack_ns,0.090671
rxpcs_top,synth_cells,33089
rxpcs_top,timed_endpoints,83574
rxpcs_top,wire_length_um,933317
