name,figure,value
bre_slice,bench_copies_per_kcycle,4000
bre_slice,bench_first_copy_latency_cycles,8
bre_slice,bench_lookups_per_kcycle,2000
bre_slice,cell_area_um2,6930.3
bre_slice,core_area_um2,34776.2
bre_slice,die_area_um2,34880
bre_slice,excepted_endpoints,4096
bre_slice,exceptions,4
bre_slice,hold_slack_ns,0.001654
bre_slice,multicycles,3
bre_slice,period_ns,0.888
bre_slice,power_mw,61.6832
bre_slice,setup_slack_ns,0.010042
bre_slice,synth_cells,29553
bre_slice,timed_endpoints,45318
bre_slice,wire_length_um,826570
bre_slice-eco,bench_copies_per_kcycle,4000
bre_slice-eco,bench_first_copy_latency_cycles,8
bre_slice-eco,bench_lookups_per_kcycle,2000
bre_slice-eco,cell_area_um2,6947.92
bre_slice-eco,core_area_um2,34776.2
bre_slice-eco,die_area_um2,34880
bre_slice-eco,excepted_endpoints,4096
bre_slice-eco,exceptions,4
bre_slice-eco,hold_slack_ns,0.001077
bre_slice-eco,multicycles,3
bre_slice-eco,period_ns,0.888
bre_slice-eco,power_mw,61.7197
bre_slice-eco,setup_slack_ns,0.007862
bre_slice-eco,synth_cells,29587
bre_slice-eco,timed_endpoints,45366
bre_slice-eco,wire_length_um,832091
bre_top,bench_copies_per_kcycle,4000
bre_top,bench_first_copy_latency_cycles,8
bre_top,bench_lookups_per_kcycle,2000
bre_top,bench_rate_worst_engine,1
bre_top,bench_rate_worst_port,1
bre_top,cell_area_um2,7008.33
bre_top,core_area_um2,85642.2
bre_top,die_area_um2,160105
bre_top,excepted_endpoints,1108
bre_top,exceptions,14
bre_top,hold_slack_ns,0.011094
bre_top,max_delays_ns,0.888
bre_top,period_ns,0.888
bre_top,power_mw,250.357
bre_top,setup_slack_ns,0.009625
bre_top,synth_cells,27253
bre_top,timed_endpoints,40026
bre_top,wire_length_um,1.07889e+06
bre_top-eco,bench_copies_per_kcycle,4000
bre_top-eco,bench_first_copy_latency_cycles,8
bre_top-eco,bench_lookups_per_kcycle,2000
bre_top-eco,bench_rate_worst_engine,1
bre_top-eco,bench_rate_worst_port,1
bre_top-eco,cell_area_um2,7008.33
bre_top-eco,core_area_um2,85642.2
bre_top-eco,die_area_um2,160105
bre_top-eco,excepted_endpoints,1108
bre_top-eco,exceptions,14
bre_top-eco,hold_slack_ns,0.011094
bre_top-eco,max_delays_ns,0.888
bre_top-eco,period_ns,0.888
bre_top-eco,power_mw,250.504
bre_top-eco,setup_slack_ns,0.008672
bre_top-eco,synth_cells,27253
bre_top-eco,timed_endpoints,40026
bre_top-eco,wire_length_um,1.07889e+06
