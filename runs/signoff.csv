name,figure,value
dlu,bench_detection_cycles,514
dlu,bench_mbist_cycles,5142
dlu,bench_result_latency_cycles,536
dlu,bench_workload_end_ns,94778
dlu,bench_workload_start_ns,29804
dlu,cell_area_um2,622472
dlu,core_area_um2,3.16037e+06
dlu,die_area_um2,3.22145e+06
dlu,excepted_endpoints,3189
dlu,exceptions,20
dlu,hold_slack_ns,0.103668
dlu,max_delays_ns,54.184
dlu,multicycles,3
dlu,period_ns,6.666
dlu,power_mw,40.7454
dlu,setup_slack_ns,0.314182
dlu,synth_cells,35776
dlu,timed_endpoints,43641
dlu,wire_length_um,2.70239e+06
dlu_eco1,bench_detection_cycles,514
dlu_eco1,bench_mbist_cycles,5145
dlu_eco1,bench_result_latency_cycles,538
dlu_eco1,bench_workload_end_ns,106275
dlu_eco1,bench_workload_start_ns,32997
dlu_eco1,cell_area_um2,736213
dlu_eco1,core_area_um2,3.37829e+06
dlu_eco1,die_area_um2,3.44143e+06
dlu_eco1,excepted_endpoints,3537
dlu_eco1,exceptions,20
dlu_eco1,hold_slack_ns,0.08818
dlu_eco1,max_delays_ns,47.518
dlu_eco1,multicycles,3
dlu_eco1,period_ns,7.518
dlu_eco1,power_mw,80.0503
dlu_eco1,setup_slack_ns,1.0201
dlu_eco1,synth_cells,41936
dlu_eco1,timed_endpoints,50199
dlu_eco1,wire_length_um,3.00967e+06
dlu_eco2,bench_detection_cycles,514
dlu_eco2,bench_mbist_cycles,5145
dlu_eco2,bench_result_latency_cycles,536
dlu_eco2,bench_workload_end_ns,106260
dlu_eco2,bench_workload_start_ns,32982
dlu_eco2,cell_area_um2,606607
dlu_eco2,core_area_um2,3.09504e+06
dlu_eco2,die_area_um2,3.15549e+06
dlu_eco2,excepted_endpoints,3193
dlu_eco2,exceptions,20
dlu_eco2,hold_slack_ns,0.024336
dlu_eco2,max_delays_ns,47.518
dlu_eco2,multicycles,3
dlu_eco2,period_ns,7.518
dlu_eco2,power_mw,36.0543
dlu_eco2,setup_slack_ns,0.181118
dlu_eco2,synth_cells,34009
dlu_eco2,timed_endpoints,43603
dlu_eco2,wire_length_um,2.70415e+06
dlu_eco3,bench_detection_cycles,514
dlu_eco3,bench_mbist_cycles,5143
dlu_eco3,bench_result_latency_cycles,536
dlu_eco3,bench_workload_end_ns,94724
dlu_eco3,bench_workload_start_ns,29751
dlu_eco3,cell_area_um2,612472
dlu_eco3,core_area_um2,3.16037e+06
dlu_eco3,die_area_um2,3.22145e+06
dlu_eco3,excepted_endpoints,3189
dlu_eco3,exceptions,20
dlu_eco3,hold_slack_ns,0.05781
dlu_eco3,max_delays_ns,54.184
dlu_eco3,multicycles,3
dlu_eco3,period_ns,6.666
dlu_eco3,power_mw,40.1933
dlu_eco3,setup_slack_ns,0.072769
dlu_eco3,synth_cells,34765
dlu_eco3,timed_endpoints,43651
dlu_eco3,wire_length_um,2.67972e+06
