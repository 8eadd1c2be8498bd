name,figure,value
chickadee,bench_bm_latency_cycles,2
chickadee,bench_cycles,170345
chickadee,bench_lanes,1
chickadee,bench_line_cycles,41698
chickadee,cell_area_um2,1.03729e+06
chickadee,core_area_um2,3.25965e+06
chickadee,die_area_um2,3.32309e+06
chickadee,excepted_endpoints,164
chickadee,exceptions,19
chickadee,hold_slack_ns,0.027175
chickadee,line_time_at_two_lanes,20849
chickadee,max_delays_ns,8.695
chickadee,period_ns,8.695
chickadee,power_mw,34.109
chickadee,setup_slack_ns,0.016097
chickadee,synth_cells,35490
chickadee,timed_endpoints,33650
chickadee,wire_length_um,4.86957e+06
