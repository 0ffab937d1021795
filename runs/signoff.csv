name,figure,value
ilm_engine,bench_latency_cycles,13
ilm_engine,bench_levels_per_kcycle,1000
ilm_engine,bench_loop_cycles,5
ilm_engine,bench_peak_end_ns,34071.1
ilm_engine,bench_peak_start_ns,29024.1
ilm_engine,bench_start_levels_per_kcycle,997.89
ilm_engine,cell_area_um2,1842.12
ilm_engine,core_area_um2,23736.2
ilm_engine,die_area_um2,23736.2
ilm_engine,excepted_endpoints,0
ilm_engine,exceptions,3
ilm_engine,hold_slack_ns,0.009424
ilm_engine,period_ns,0.943
ilm_engine,power_mw,32.1114
ilm_engine,setup_slack_ns,0.192027
ilm_engine,synth_cells,7525
ilm_engine,timed_endpoints,16449
ilm_engine,wire_length_um,192163
ilm_engine_reserved,bench_latency_cycles,13
ilm_engine_reserved,bench_levels_per_kcycle,1000
ilm_engine_reserved,bench_loop_cycles,5
ilm_engine_reserved,bench_peak_end_ns,30927.1
ilm_engine_reserved,bench_peak_start_ns,26483.7
ilm_engine_reserved,bench_start_levels_per_kcycle,998.09
ilm_engine_reserved,cell_area_um2,1842.12
ilm_engine_reserved,core_area_um2,23736.2
ilm_engine_reserved,die_area_um2,23736.2
ilm_engine_reserved,excepted_endpoints,0
ilm_engine_reserved,exceptions,3
ilm_engine_reserved,hold_slack_ns,0.009394
ilm_engine_reserved,period_ns,0.943
ilm_engine_reserved,power_mw,32.2169
ilm_engine_reserved,setup_slack_ns,0.105848
ilm_engine_reserved,synth_cells,7547
ilm_engine_reserved,timed_endpoints,16449
ilm_engine_reserved,wire_length_um,193116
ilm_top,bench_latency_cycles,13
ilm_top,bench_levels_per_kcycle,1000
ilm_top,bench_loop_cycles,5
ilm_top,bench_peak_end_ns,34071.1
ilm_top,bench_peak_start_ns,29024.1
ilm_top,bench_start_levels_per_kcycle,997.89
ilm_top,cell_area_um2,9317.58
ilm_top,core_area_um2,151096
ilm_top,die_area_um2,151096
ilm_top,excepted_endpoints,732
ilm_top,exceptions,19
ilm_top,hold_slack_ns,0.007735
ilm_top,max_delays_ns,16.829
ilm_top,period_ns,0.943
ilm_top,power_mw,176.214
ilm_top,setup_slack_ns,0.065375
ilm_top,synth_cells,41222
ilm_top,timed_endpoints,77666
ilm_top,wire_length_um,830061
ilm_top_reserved,bench_latency_cycles,13
ilm_top_reserved,bench_levels_per_kcycle,1000
ilm_top_reserved,bench_loop_cycles,5
ilm_top_reserved,bench_peak_end_ns,30927.1
ilm_top_reserved,bench_peak_start_ns,26483.7
ilm_top_reserved,bench_start_levels_per_kcycle,998.09
ilm_top_reserved,cell_area_um2,9345.85
ilm_top_reserved,core_area_um2,151096
ilm_top_reserved,die_area_um2,151096
ilm_top_reserved,excepted_endpoints,732
ilm_top_reserved,exceptions,19
ilm_top_reserved,hold_slack_ns,0.007079
ilm_top_reserved,max_delays_ns,14.943
ilm_top_reserved,period_ns,0.943
ilm_top_reserved,power_mw,177.086
ilm_top_reserved,setup_slack_ns,0.054171
ilm_top_reserved,synth_cells,40946
ilm_top_reserved,timed_endpoints,77666
ilm_top_reserved,wire_length_um,846224
