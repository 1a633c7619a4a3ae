name,figure,value
cle_slice,bench_cycles_per_chip,15.99
cle_slice,bench_load_latency_cycles,7
cle_slice,cell_area_um2,334969
cle_slice,core_area_um2,612679
cle_slice,die_area_um2,648049
cle_slice,excepted_endpoints,0
cle_slice,exceptions,4
cle_slice,hold_slack_ns,0.05806
cle_slice,period_ns,8.5106
cle_slice,power_mw,15.0068
cle_slice,setup_slack_ns,1.41714
cle_slice,synth_cells,18380
cle_slice,timed_endpoints,11582
cle_slice,wire_length_um,1.07092e+06
