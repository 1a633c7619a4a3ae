name,figure,value
cle_slice,bench_cycles_per_chip,16
cle_slice,bench_load_latency_cycles,7
cle_slice,cell_area_um2,341321
cle_slice,core_area_um2,608811
cle_slice,die_area_um2,644039
cle_slice,excepted_endpoints,0
cle_slice,exceptions,4
cle_slice,hold_slack_ns,0.090885
cle_slice,period_ns,8.5106
cle_slice,power_mw,12.6573
cle_slice,setup_slack_ns,0.470368
cle_slice,synth_cells,18196
cle_slice,timed_endpoints,11746
cle_slice,wire_length_um,1.05457e+06
cle_slice_m3,bench_cycles_per_chip,10.65
cle_slice_m3,bench_load_latency_cycles,7
cle_slice_m3,cell_area_um2,391954
cle_slice_m3,core_area_um2,691711
cle_slice_m3,die_area_um2,729280
cle_slice_m3,excepted_endpoints,0
cle_slice_m3,exceptions,4
cle_slice_m3,hold_slack_ns,0.098754
cle_slice_m3,period_ns,8.5106
cle_slice_m3,power_mw,15.4476
cle_slice_m3,setup_slack_ns,0.355199
cle_slice_m3,synth_cells,21370
cle_slice_m3,timed_endpoints,13084
cle_slice_m3,wire_length_um,1.24709e+06
cle_top,bench_cycles_per_chip,16
cle_top,bench_load_latency_cycles,7
cle_top,cell_area_um2,636018
cle_top,core_area_um2,4.53023e+06
cle_top,die_area_um2,5.92319e+06
cle_top,excepted_endpoints,4416
cle_top,exceptions,28
cle_top,hold_slack_ns,0.160111
cle_top,max_delays_ns,67.3386
cle_top,period_ns,8.5106
cle_top,power_mw,79.6695
cle_top,setup_slack_ns,0.54686
cle_top,synth_cells,24928
cle_top,timed_endpoints,24679
cle_top,wire_length_um,4.24619e+06
cle_top_eco,bench_cycles_per_chip,15.99
cle_top_eco,bench_load_latency_cycles,7
cle_top_eco,cell_area_um2,625315
cle_top_eco,core_area_um2,4.54485e+06
cle_top_eco,die_area_um2,5.93902e+06
cle_top_eco,excepted_endpoints,4376
cle_top_eco,exceptions,28
cle_top_eco,hold_slack_ns,0.155354
cle_top_eco,max_delays_ns,67.3386
cle_top_eco,period_ns,8.5106
cle_top_eco,power_mw,78.9438
cle_top_eco,setup_slack_ns,0.751753
cle_top_eco,synth_cells,24762
cle_top_eco,timed_endpoints,24495
cle_top_eco,wire_length_um,4.06951e+06
cle_top_m3,bench_cycles_per_chip,10.65
cle_top_m3,bench_load_latency_cycles,7
cle_top_m3,cell_area_um2,631663
cle_top_m3,core_area_um2,5.11691e+06
cle_top_m3,die_area_um2,6.58519e+06
cle_top_m3,excepted_endpoints,4376
cle_top_m3,exceptions,28
cle_top_m3,hold_slack_ns,0.160242
cle_top_m3,max_delays_ns,67.3386
cle_top_m3,period_ns,8.5106
cle_top_m3,power_mw,91.8545
cle_top_m3,setup_slack_ns,0.988964
cle_top_m3,synth_cells,24845
cle_top_m3,timed_endpoints,24503
cle_top_m3,wire_length_um,4.37578e+06
