name,figure,value
minehead_iwf,bench_egress_gbps,115.212
minehead_iwf,bench_latency_ns,14.956
minehead_iwf,cell_area_um2,7315.66
minehead_iwf,core_area_um2,39121.6
minehead_iwf,die_area_um2,40952.9
minehead_iwf,excepted_endpoints,333
minehead_iwf,exceptions,20
minehead_iwf,hold_slack_ns,0.006638
minehead_iwf,max_delays_ns,0.941
minehead_iwf,period_ns,0.941
minehead_iwf,power_mw,68.1559
minehead_iwf,setup_slack_ns,0.041104
minehead_iwf,synth_cells,38721
minehead_iwf,timed_endpoints,39496
minehead_iwf,wire_length_um,524241
minehead_iwf_eco1,bench_egress_gbps,115.212
minehead_iwf_eco1,bench_latency_ns,14.956
minehead_iwf_eco1,cell_area_um2,7258.08
minehead_iwf_eco1,core_area_um2,39121.6
minehead_iwf_eco1,die_area_um2,40952.9
minehead_iwf_eco1,excepted_endpoints,333
minehead_iwf_eco1,exceptions,20
minehead_iwf_eco1,hold_slack_ns,0.010033
minehead_iwf_eco1,max_delays_ns,0.941
minehead_iwf_eco1,period_ns,0.941
minehead_iwf_eco1,power_mw,68.3312
minehead_iwf_eco1,setup_slack_ns,0.036465
minehead_iwf_eco1,synth_cells,38962
minehead_iwf_eco1,timed_endpoints,39492
minehead_iwf_eco1,wire_length_um,520113
minehead_iwf_eco2,bench_egress_gbps,115.212
minehead_iwf_eco2,bench_latency_ns,14.956
minehead_iwf_eco2,cell_area_um2,7226.77
minehead_iwf_eco2,core_area_um2,39121.6
minehead_iwf_eco2,die_area_um2,40952.9
minehead_iwf_eco2,excepted_endpoints,333
minehead_iwf_eco2,exceptions,20
minehead_iwf_eco2,hold_slack_ns,0.005851
minehead_iwf_eco2,max_delays_ns,0.941
minehead_iwf_eco2,period_ns,0.941
minehead_iwf_eco2,power_mw,68.2842
minehead_iwf_eco2,setup_slack_ns,0.033834
minehead_iwf_eco2,synth_cells,39550
minehead_iwf_eco2,timed_endpoints,39492
minehead_iwf_eco2,wire_length_um,497462
