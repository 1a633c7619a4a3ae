name,figure,value
cle_slice,bench_cycles_per_chip,15.99
cle_slice,bench_load_latency_cycles,7
cle_slice,cell_area_um2,336660
cle_slice,core_area_um2,612679
cle_slice,die_area_um2,648049
cle_slice,excepted_endpoints,0
cle_slice,exceptions,4
cle_slice,hold_slack_ns,0.138661
cle_slice,period_ns,8.5106
cle_slice,power_mw,15.022
cle_slice,setup_slack_ns,1.41714
cle_slice,synth_cells,18380
cle_slice,timed_endpoints,11582
cle_slice,wire_length_um,1.07471e+06
cle_top,bench_cycles_per_chip,15.99
cle_top,bench_load_latency_cycles,7
cle_top,cell_area_um2,613329
cle_top,core_area_um2,4.58181e+06
cle_top,die_area_um2,5.98067e+06
cle_top,excepted_endpoints,4162
cle_top,exceptions,28
cle_top,hold_slack_ns,0.13118
cle_top,max_delays_ns,67.3386
cle_top,period_ns,8.5106
cle_top,power_mw,97.294
cle_top,setup_slack_ns,0.486522
cle_top,synth_cells,27264
cle_top,timed_endpoints,24359
cle_top,wire_length_um,4.20352e+06
