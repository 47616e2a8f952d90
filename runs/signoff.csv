name,figure,value
carmel_lmm,bench_burst_interval_cycles,4
carmel_lmm,bench_read_latency_cycles,8
carmel_lmm,cell_area_um2,13575.3
carmel_lmm,core_area_um2,90538.9
carmel_lmm,die_area_um2,93071.4
carmel_lmm,excepted_endpoints,19462
carmel_lmm,exceptions,20
carmel_lmm,hold_slack_ns,0.006423
carmel_lmm,max_delays_ns,0.8
carmel_lmm,period_ns,0.8333
carmel_lmm,power_mw,89.0948
carmel_lmm,setup_slack_ns,0.026572
carmel_lmm,synth_cells,77498
carmel_lmm,timed_endpoints,67884
carmel_lmm,wire_length_um,1.27978e+06
carmel_lmm-rev02,bench_burst_interval_cycles,4
carmel_lmm-rev02,bench_read_latency_cycles,8
carmel_lmm-rev02,cell_area_um2,14194.3
carmel_lmm-rev02,core_area_um2,90538.9
carmel_lmm-rev02,die_area_um2,93071.4
carmel_lmm-rev02,excepted_endpoints,18873
carmel_lmm-rev02,exceptions,20
carmel_lmm-rev02,hold_slack_ns,0.012302
carmel_lmm-rev02,max_delays_ns,0.8
carmel_lmm-rev02,period_ns,0.8333
carmel_lmm-rev02,power_mw,157.066
carmel_lmm-rev02,setup_slack_ns,0.063976
carmel_lmm-rev02,synth_cells,72473
carmel_lmm-rev02,timed_endpoints,66043
carmel_lmm-rev02,wire_length_um,1.29201e+06
carmel_lmm-rev03,bench_burst_interval_cycles,4
carmel_lmm-rev03,bench_read_latency_cycles,8
carmel_lmm-rev03,cell_area_um2,13164.5
carmel_lmm-rev03,core_area_um2,90538.9
carmel_lmm-rev03,die_area_um2,93071.4
carmel_lmm-rev03,excepted_endpoints,18873
carmel_lmm-rev03,exceptions,20
carmel_lmm-rev03,hold_slack_ns,0.006953
carmel_lmm-rev03,max_delays_ns,0.8
carmel_lmm-rev03,period_ns,0.8333
carmel_lmm-rev03,power_mw,89.2962
carmel_lmm-rev03,setup_slack_ns,0.017226
carmel_lmm-rev03,synth_cells,72607
carmel_lmm-rev03,timed_endpoints,66091
carmel_lmm-rev03,wire_length_um,1.22133e+06
