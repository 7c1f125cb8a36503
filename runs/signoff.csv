name,figure,value
lane_pair,bench_bist_cycles,2679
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
lane_pair,cell_area_um2,4175.92
lane_pair,core_area_um2,9685.35
lane_pair,die_area_um2,10117.3
lane_pair,excepted_endpoints,0
lane_pair,exceptions,6
lane_pair,hold_slack_ns,0.005504
lane_pair,period_ns,1.176
lane_pair,power_mw,14.4924
lane_pair,setup_slack_ns,0.00522
lane_pair,synth_cells,23639
lane_pair,timed_endpoints,28691
lane_pair,wire_length_um,155094
