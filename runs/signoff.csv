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
