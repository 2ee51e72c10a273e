name,figure,value
fkh,bench_latency_cycles,11
fkh,bench_power_end_ns,3704
fkh,bench_power_start_ns,1096
fkh,bench_random_flow_keys_per_kcycle,975
fkh,bench_single_flow_keys_per_kcycle,250
fkh,cell_area_um2,9405.32
fkh,core_area_um2,38496.8
fkh,die_area_um2,40256.7
fkh,excepted_endpoints,40
fkh,exceptions,7
fkh,hold_slack_ns,0.006229
fkh,max_delays_ns,0.909
fkh,period_ns,0.909
fkh,power_mw,71.925
fkh,setup_slack_ns,0.01486
fkh,synth_cells,56740
fkh,timed_endpoints,45694
fkh,wire_length_um,596825
