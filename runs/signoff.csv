name,figure,value
lane_pair,bench_bist_cycles,2679
lane_pair,bench_bist_traffic_cycles,4138
lane_pair,bench_busy_end_ns,5685.4
lane_pair,bench_busy_start_ns,2643.1
lane_pair,bench_cmac_per_cycle,16
lane_pair,bench_correlations_per_cycle,144
lane_pair,bench_correlators_per_lane,9
lane_pair,bench_cycles,6818
lane_pair,bench_idle_end_ns,40679.6
lane_pair,bench_idle_start_ns,37151.6
lane_pair,bench_k7_steps_per_cycle,1
lane_pair,bench_k9_steps_per_cycle,0.25
lane_pair,cell_area_um2,4131.2
lane_pair,core_area_um2,9646.41
lane_pair,die_area_um2,10077.5
lane_pair,excepted_endpoints,2502
lane_pair,exceptions,8
lane_pair,hold_slack_ns,0.005483
lane_pair,max_delays_ns,2.352
lane_pair,period_ns,1.176
lane_pair,power_mw,14.3211
lane_pair,setup_slack_ns,0.016191
lane_pair,synth_cells,23541
lane_pair,timed_endpoints,28694
lane_pair,wire_length_um,161382
vector_engine,bench_bist_cycles,2679
vector_engine,bench_bist_idle_cycles,2573
vector_engine,bench_bist_traffic_cycles,4138
vector_engine,bench_busy_end_ns,5685.4
vector_engine,bench_busy_start_ns,2643.1
vector_engine,bench_cmac_per_cycle,16
vector_engine,bench_correlations_per_cycle,144
vector_engine,bench_correlators_per_lane,9
vector_engine,bench_cycles,37541
vector_engine,bench_idle_end_ns,40679.6
vector_engine,bench_idle_start_ns,37151.6
vector_engine,bench_k7_steps_per_cycle,1
vector_engine,bench_k9_steps_per_cycle,0.25
vector_engine,cell_area_um2,6314
vector_engine,core_area_um2,30069.2
vector_engine,correlator_rate,1
vector_engine,die_area_um2,122452
vector_engine,excepted_endpoints,1290
vector_engine,exceptions,12
vector_engine,hold_slack_ns,0.008757
vector_engine,max_delays_ns,11.176
vector_engine,period_ns,1.176
vector_engine,power_mw,119.12
vector_engine,setup_slack_ns,0.090378
vector_engine,synth_cells,34831
vector_engine,timed_endpoints,62829
vector_engine,wire_length_um,829445
