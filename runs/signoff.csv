name,figure,value
hge_slice,bench_latency_cycles,20
hge_slice,bench_peak_end_ns,7291.5
hge_slice,bench_peak_start_ns,4331.5
hge_slice,bench_throughput_pct,99.2
hge_slice,cell_area_um2,2534.7
hge_slice,core_area_um2,11388.8
hge_slice,die_area_um2,15140.2
hge_slice,excepted_endpoints,192
hge_slice,exceptions,7
hge_slice,hold_slack_ns,0.012151
hge_slice,multicycles,19
hge_slice,period_ns,1
hge_slice,power_mw,31.4844
hge_slice,setup_slack_ns,0.040837
hge_slice,synth_cells,13423
hge_slice,timed_endpoints,29458
hge_slice,wire_length_um,120530
