name,figure,value
fkh,bench_latency_cycles,11
fkh,bench_power_end_ns,3704
fkh,bench_power_start_ns,1096
fkh,bench_random_flow_keys_per_kcycle,975
fkh,bench_single_flow_keys_per_kcycle,250
fkh,cell_area_um2,9405.32
fkh,core_area_um2,38496.8
fkh,die_area_um2,40256.7
fkh,excepted_endpoints,4708
fkh,exceptions,9
fkh,hold_slack_ns,0.006229
fkh,max_delays_ns,10.909
fkh,period_ns,0.909
fkh,power_mw,71.925
fkh,setup_slack_ns,0.01486
fkh,synth_cells,56740
fkh,timed_endpoints,45694
fkh,wire_length_um,596825
fkh_eco,bench_latency_cycles,11
fkh_eco,bench_power_end_ns,3704
fkh_eco,bench_power_start_ns,1096
fkh_eco,bench_random_flow_keys_per_kcycle,975
fkh_eco,bench_single_flow_keys_per_kcycle,250
fkh_eco,cell_area_um2,9408.3
fkh_eco,core_area_um2,38496.8
fkh_eco,die_area_um2,40256.7
fkh_eco,excepted_endpoints,4708
fkh_eco,exceptions,9
fkh_eco,hold_slack_ns,0.005655
fkh_eco,max_delays_ns,10.909
fkh_eco,period_ns,0.909
fkh_eco,power_mw,71.0701
fkh_eco,setup_slack_ns,0.014865
fkh_eco,synth_cells,56758
fkh_eco,timed_endpoints,45718
fkh_eco,wire_length_um,596926
