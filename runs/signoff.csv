name,figure,value
rxpcs_slice,bench_decoder_load_pct,80.72
rxpcs_slice,bench_load_end_ns,5929
rxpcs_slice,bench_load_start_ns,1945
rxpcs_slice,cell_area_um2,3552.8
rxpcs_slice,core_area_um2,5274.46
rxpcs_slice,die_area_um2,5611.78
rxpcs_slice,excepted_endpoints,4314
rxpcs_slice,exceptions,22
rxpcs_slice,hold_slack_ns,0.013487
rxpcs_slice,max_delays_ns,1
rxpcs_slice,period_ns,1
rxpcs_slice,power_mw,5.6244
rxpcs_slice,setup_slack_ns,0.166421
rxpcs_slice,synth_cells,15448
rxpcs_slice,timed_endpoints,32999
rxpcs_slice,wire_length_um,96186.8
rxpcs_top,bench_decoder_load_pct,80.72
rxpcs_top,bench_load_end_ns,5929
rxpcs_top,bench_load_start_ns,1945
rxpcs_top,cell_area_um2,9889.1
rxpcs_top,core_area_um2,152476
rxpcs_top,die_area_um2,154245
rxpcs_top,excepted_endpoints,234
rxpcs_top,exceptions,20
rxpcs_top,hold_slack_ns,0.012093
rxpcs_top,max_delays_ns,1
rxpcs_top,period_ns,1
rxpcs_top,power_mw,282.184
rxpcs_top,setup_slack_ns,0.084648
rxpcs_top,synth_cells,32354
rxpcs_top,timed_endpoints,82668
rxpcs_top,wire_length_um,922672
