name,figure,value
thc_tile,bench_cycles,15164
thc_tile,bench_partial_nonzero_nodes,995.1
thc_tile,bench_partial_settled_step,123
thc_tile,bench_partial_steps,134
thc_tile,bench_shot_interval_cycles,2
thc_tile,bench_shot_latency_cycles,12
thc_tile,bench_sweep_cycles,286
thc_tile,bench_window_end_ns,109933
thc_tile,bench_window_start_ns,553.1
thc_tile,cell_area_um2,301448
thc_tile,core_area_um2,509099
thc_tile,die_area_um2,519107
thc_tile,excepted_endpoints,0
thc_tile,exceptions,4
thc_tile,hold_slack_ns,0.012933
thc_tile,period_ns,7.272
thc_tile,power_mw,30.4163
thc_tile,setup_slack_ns,0.16473
thc_tile,synth_cells,15946
thc_tile,timed_endpoints,8834
thc_tile,wire_length_um,683541
thc_top,bench_cycles,15164
thc_top,bench_partial_nonzero_nodes,995.1
thc_top,bench_partial_settled_step,123
thc_top,bench_partial_steps,134
thc_top,bench_shot_interval_cycles,2
thc_top,bench_shot_latency_cycles,12
thc_top,bench_sweep_cycles,286
thc_top,bench_window_end_ns,109933
thc_top,bench_window_start_ns,553.1
thc_top,cell_area_um2,596234
thc_top,core_area_um2,4.31143e+06
thc_top,die_area_um2,4.35118e+06
thc_top,excepted_endpoints,2866
thc_top,exceptions,16
thc_top,hold_slack_ns,0.059304
thc_top,max_delays_ns,47.272
thc_top,period_ns,7.272
thc_top,power_mw,215.939
thc_top,setup_slack_ns,0.080021
thc_top,synth_cells,23895
thc_top,timed_endpoints,23406
thc_top,wire_length_um,2.68029e+06
