name,figure,value
chickadee,bench_bm_latency_cycles,2
chickadee,bench_cycles,170345
chickadee,bench_lanes,1
chickadee,bench_line_cycles,41698
chickadee,cell_area_um2,1.04703e+06
chickadee,core_area_um2,3.25965e+06
chickadee,die_area_um2,3.32309e+06
chickadee,excepted_endpoints,164
chickadee,exceptions,19
chickadee,hold_slack_ns,0.068333
chickadee,line_time_at_two_lanes,20849
chickadee,max_delays_ns,8.695
chickadee,period_ns,8.695
chickadee,power_mw,47.9909
chickadee,setup_slack_ns,0.150409
chickadee,synth_cells,38037
chickadee,timed_endpoints,33425
chickadee,wire_length_um,4.93446e+06
chickadee_eco,bench_bm_latency_cycles,2
chickadee_eco,bench_cycles,170345
chickadee_eco,bench_lanes,1
chickadee_eco,bench_line_cycles,41698
chickadee_eco,cell_area_um2,1.04703e+06
chickadee_eco,core_area_um2,3.25965e+06
chickadee_eco,die_area_um2,3.32309e+06
chickadee_eco,excepted_endpoints,164
chickadee_eco,exceptions,19
chickadee_eco,hold_slack_ns,0.065279
chickadee_eco,line_time_at_two_lanes,20849
chickadee_eco,max_delays_ns,8.695
chickadee_eco,period_ns,8.695
chickadee_eco,power_mw,48.0039
chickadee_eco,setup_slack_ns,0.181662
chickadee_eco,synth_cells,38076
chickadee_eco,timed_endpoints,33435
chickadee_eco,wire_length_um,4.93709e+06
