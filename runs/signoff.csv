name,figure,value
ilm_engine,bench_latency_cycles,13
ilm_engine,bench_levels_per_kcycle,999.8
ilm_engine,bench_loop_cycles,5
ilm_engine,bench_peak_end_ns,39879
ilm_engine,bench_peak_start_ns,35183.8
ilm_engine,cell_area_um2,1879.62
ilm_engine,core_area_um2,23736.2
ilm_engine,die_area_um2,23736.2
ilm_engine,excepted_endpoints,0
ilm_engine,exceptions,4
ilm_engine,hold_slack_ns,0.015085
ilm_engine,period_ns,0.943
ilm_engine,power_mw,31.7464
ilm_engine,setup_slack_ns,0.173334
ilm_engine,synth_cells,7494
ilm_engine,timed_endpoints,13634
ilm_engine,wire_length_um,187687
