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
cle_top,bench_cycles_per_chip,16
cle_top,bench_load_latency_cycles,7
cle_top,cell_area_um2,645883
cle_top,core_area_um2,4.53023e+06
cle_top,die_area_um2,5.92319e+06
cle_top,excepted_endpoints,4416
cle_top,exceptions,28
cle_top,hold_slack_ns,0.159158
cle_top,max_delays_ns,67.3386
cle_top,period_ns,8.5106
cle_top,power_mw,79.4854
cle_top,setup_slack_ns,0.643547
cle_top,synth_cells,24890
cle_top,timed_endpoints,24679
cle_top,wire_length_um,4.26382e+06
cle_slice_m3,bench_cycles_per_chip,10.67
cle_slice_m3,bench_load_latency_cycles,7
cle_slice_m3,cell_area_um2,397136
cle_slice_m3,core_area_um2,696639
cle_slice_m3,die_area_um2,734317
cle_slice_m3,excepted_endpoints,0
cle_slice_m3,exceptions,4
cle_slice_m3,hold_slack_ns,0.107401
cle_slice_m3,period_ns,8.5106
cle_slice_m3,power_mw,15.4127
cle_slice_m3,setup_slack_ns,0.437056
cle_slice_m3,synth_cells,21529
cle_slice_m3,timed_endpoints,13202
cle_slice_m3,wire_length_um,1.22523e+06
cle_top_m3,bench_cycles_per_chip,10.67
cle_top_m3,bench_load_latency_cycles,7
cle_top_m3,cell_area_um2,634532
cle_top_m3,core_area_um2,5.13729e+06
cle_top_m3,die_area_um2,6.60814e+06
cle_top_m3,excepted_endpoints,4416
cle_top_m3,exceptions,28
cle_top_m3,hold_slack_ns,0.160241
cle_top_m3,max_delays_ns,67.3386
cle_top_m3,period_ns,8.5106
cle_top_m3,power_mw,91.7386
cle_top_m3,setup_slack_ns,0.572776
cle_top_m3,synth_cells,25007
cle_top_m3,timed_endpoints,24687
cle_top_m3,wire_length_um,4.26178e+06
