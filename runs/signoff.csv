name,figure,value
khe_slice,bench_cycles,2877
khe_slice,bench_edges_per_cycle,4
khe_slice,bench_idle_latency_cycles,17
khe_slice,bench_ingress_stall_cycles,0
khe_slice,bench_workload_end_ns,3335
khe_slice,bench_workload_start_ns,456.2
khe_slice,cell_area_um2,7370.44
khe_slice,core_area_um2,21426.3
khe_slice,die_area_um2,22745.7
khe_slice,excepted_endpoints,0
khe_slice,exceptions,6
khe_slice,hold_slack_ns,0.00524
khe_slice,period_ns,1
khe_slice,power_mw,34.9298
khe_slice,setup_slack_ns,0.027953
khe_slice,synth_cells,29438
khe_slice,timed_endpoints,72480
khe_slice,wire_length_um,346976
