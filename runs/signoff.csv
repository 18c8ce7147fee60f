name,figure,value
hge_slice,bench_latency_cycles,20
hge_slice,bench_peak_end_ns,6660.7
hge_slice,bench_peak_start_ns,3970.1
hge_slice,bench_throughput_pct,99.2
hge_slice,cell_area_um2,2591.87
hge_slice,core_area_um2,11388.8
hge_slice,die_area_um2,15140.2
hge_slice,excepted_endpoints,192
hge_slice,exceptions,7
hge_slice,hold_slack_ns,0.011855
hge_slice,multicycles,19
hge_slice,period_ns,0.909
hge_slice,power_mw,34.348
hge_slice,setup_slack_ns,0.040328
hge_slice,synth_cells,13491
hge_slice,timed_endpoints,29512
hge_slice,wire_length_um,123109
hge_slice_large,bench_latency_cycles,20
hge_slice_large,bench_peak_end_ns,10384
hge_slice_large,bench_peak_start_ns,7693.3
hge_slice_large,bench_throughput_pct,99.4
hge_slice_large,cell_area_um2,3198.82
hge_slice_large,core_area_um2,25897
hge_slice_large,die_area_um2,26614.3
hge_slice_large,excepted_endpoints,180
hge_slice_large,exceptions,7
hge_slice_large,hold_slack_ns,0.010849
hge_slice_large,multicycles,19
hge_slice_large,period_ns,0.909
hge_slice_large,power_mw,55.7188
hge_slice_large,setup_slack_ns,0.047456
hge_slice_large,synth_cells,17393
hge_slice_large,timed_endpoints,34845
hge_slice_large,wire_length_um,195337
hge_top,bench_latency_cycles,20
hge_top,bench_peak_end_ns,6660.7
hge_top,bench_peak_start_ns,3970.1
hge_top,bench_throughput_pct,99.2
hge_top,cell_area_um2,2586.48
hge_top,core_area_um2,84437
hge_top,die_area_um2,84437
hge_top,excepted_endpoints,2064
hge_top,exceptions,63
hge_top,hold_slack_ns,0.013031
hge_top,max_delays_ns,0.909
hge_top,multicycles,26
hge_top,period_ns,0.909
hge_top,power_mw,155.981
hge_top,setup_slack_ns,0.079604
hge_top,synth_cells,10725
hge_top,timed_endpoints,42053
hge_top,wire_length_um,292486
hge_top_eco,bench_latency_cycles,20
hge_top_eco,bench_peak_end_ns,7321.5
hge_top_eco,bench_peak_start_ns,4361.5
hge_top_eco,bench_throughput_pct,99.2
hge_top_eco,cell_area_um2,2566.28
hge_top_eco,core_area_um2,84437
hge_top_eco,die_area_um2,84437
hge_top_eco,excepted_endpoints,2064
hge_top_eco,exceptions,63
hge_top_eco,hold_slack_ns,0.013665
hge_top_eco,max_delays_ns,1
hge_top_eco,multicycles,26
hge_top_eco,period_ns,1
hge_top_eco,power_mw,144.004
hge_top_eco,setup_slack_ns,0.166573
hge_top_eco,synth_cells,10708
hge_top_eco,timed_endpoints,41850
hge_top_eco,wire_length_um,287973
hge_top_large,bench_latency_cycles,20
hge_top_large,bench_peak_end_ns,10384
hge_top_large,bench_peak_start_ns,7693.3
hge_top_large,bench_throughput_pct,99.4
hge_top_large,cell_area_um2,2606.09
hge_top_large,core_area_um2,137951
hge_top_large,die_area_um2,137951
hge_top_large,excepted_endpoints,1992
hge_top_large,exceptions,63
hge_top_large,hold_slack_ns,0.010553
hge_top_large,max_delays_ns,0.909
hge_top_large,multicycles,26
hge_top_large,period_ns,0.909
hge_top_large,power_mw,241.448
hge_top_large,setup_slack_ns,0.059534
hge_top_large,synth_cells,10738
hge_top_large,timed_endpoints,42035
hge_top_large,wire_length_um,356204
