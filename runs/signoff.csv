name,figure,value
ilm_engine,bench_latency_cycles,12
ilm_engine,bench_levels_per_kcycle,996
ilm_engine,bench_loop_cycles,5
ilm_engine,bench_peak_end_ns,13494.8
ilm_engine,bench_peak_start_ns,8927.9
ilm_engine,cell_area_um2,1917.26
ilm_engine,core_area_um2,23736.2
ilm_engine,die_area_um2,23736.2
ilm_engine,excepted_endpoints,0
ilm_engine,exceptions,4
ilm_engine,hold_slack_ns,0.015625
ilm_engine,period_ns,0.943
ilm_engine,power_mw,26.8182
ilm_engine,setup_slack_ns,0.124054
ilm_engine,synth_cells,7494
ilm_engine,timed_endpoints,13634
ilm_engine,wire_length_um,190923
