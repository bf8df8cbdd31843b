name,figure,value
mrt,bench_cycles,42969
mrt,bench_hit_latency_cycles,7
mrt,bench_hit_requests_per_kcycle,1000
mrt,bench_hit_segments_per_kcycle,1000
mrt,bench_merges_per_kcycle,1000
mrt,cell_area_um2,7868.93
mrt,core_area_um2,35871.4
mrt,die_area_um2,36717.1
mrt,excepted_endpoints,21968
mrt,exceptions,19
mrt,hold_slack_ns,0.010855
mrt,max_delays_ns,15.909
mrt,period_ns,0.909
mrt,power_mw,78.4262
mrt,setup_slack_ns,0.024612
mrt,synth_cells,50734
mrt,timed_endpoints,51076
mrt,wire_length_um,474495
