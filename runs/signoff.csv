name,figure,value
fre_slice,bench_ingress_gbps,230.42
fre_slice,bench_latency_cycles,11
fre_slice,cell_area_um2,2863.96
fre_slice,core_area_um2,18198.9
fre_slice,die_area_um2,18821.5
fre_slice,excepted_endpoints,6
fre_slice,exceptions,8
fre_slice,hold_slack_ns,0.012649
fre_slice,max_delays_ns,1.111
fre_slice,period_ns,1.111
fre_slice,power_mw,19.1017
fre_slice,setup_slack_ns,0.0251
fre_slice,synth_cells,18985
fre_slice,timed_endpoints,20149
fre_slice,wire_length_um,265110
fre_top,bench_ingress_gbps,230.42
fre_top,bench_latency_cycles,11
fre_top,cell_area_um2,5491.94
fre_top,core_area_um2,149430
fre_top,die_area_um2,151119
fre_top,excepted_endpoints,432
fre_top,exceptions,23
fre_top,hold_slack_ns,0.011538
fre_top,max_delays_ns,11.111
fre_top,period_ns,1.111
fre_top,power_mw,122.849
fre_top,setup_slack_ns,0.024979
fre_top,synth_cells,31900
fre_top,timed_endpoints,53042
fre_top,wire_length_um,496680
