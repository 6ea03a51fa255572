name,figure,value
rate_estimator,bench_cost_pipes,3
rate_estimator,bench_cycles,5459
rate_estimator,bench_query_interval,5
rate_estimator,bench_query_latency,13
rate_estimator,bench_refresh_cycles,53
rate_estimator,cell_area_um2,7541.69
rate_estimator,core_area_um2,35168.1
rate_estimator,die_area_um2,36852.6
rate_estimator,excepted_endpoints,0
rate_estimator,exceptions,4
rate_estimator,hold_slack_ns,0.007072
rate_estimator,period_ns,1
rate_estimator,power_mw,75.5951
rate_estimator,query_interval_and_pipes,8
rate_estimator,setup_slack_ns,0.009779
rate_estimator,synth_cells,49939
rate_estimator,timed_endpoints,33998
rate_estimator,wire_length_um,665856
rate_estimator_eco1,bench_cost_pipes,3
rate_estimator_eco1,bench_cycles,5459
rate_estimator_eco1,bench_query_interval,5
rate_estimator_eco1,bench_query_latency,13
rate_estimator_eco1,bench_refresh_cycles,53
rate_estimator_eco1,cell_area_um2,7541.96
rate_estimator_eco1,core_area_um2,35168.1
rate_estimator_eco1,die_area_um2,36852.6
rate_estimator_eco1,excepted_endpoints,0
rate_estimator_eco1,exceptions,4
rate_estimator_eco1,hold_slack_ns,0.00673
rate_estimator_eco1,period_ns,1
rate_estimator_eco1,power_mw,75.5955
rate_estimator_eco1,query_interval_and_pipes,8
rate_estimator_eco1,setup_slack_ns,0.019456
rate_estimator_eco1,synth_cells,49799
rate_estimator_eco1,timed_endpoints,33998
rate_estimator_eco1,wire_length_um,666126
rate_estimator_pipes4,bench_cost_pipes,4
rate_estimator_pipes4,bench_cycles,4287
rate_estimator_pipes4,bench_query_interval,4
rate_estimator_pipes4,bench_query_latency,12
rate_estimator_pipes4,bench_refresh_cycles,46
rate_estimator_pipes4,cell_area_um2,8508.86
rate_estimator_pipes4,core_area_um2,36970.8
rate_estimator_pipes4,die_area_um2,38698.2
rate_estimator_pipes4,excepted_endpoints,0
rate_estimator_pipes4,exceptions,4
rate_estimator_pipes4,hold_slack_ns,0.009246
rate_estimator_pipes4,period_ns,1
rate_estimator_pipes4,power_mw,80.5843
rate_estimator_pipes4,setup_slack_ns,0.020551
rate_estimator_pipes4,synth_cells,56732
rate_estimator_pipes4,timed_endpoints,37038
rate_estimator_pipes4,wire_length_um,704264
