name,figure,value
hobby_ilp,bench_block_interval_cycles,576
hobby_ilp,bench_cycles,9082
hobby_ilp,bench_result_latency_cycles,1280
hobby_ilp,cell_area_um2,7981.88
hobby_ilp,core_area_um2,31797.4
hobby_ilp,die_area_um2,31797.4
hobby_ilp,excepted_endpoints,568
hobby_ilp,exceptions,14
hobby_ilp,hold_slack_ns,0.011542
hobby_ilp,max_delays_ns,0.889
hobby_ilp,period_ns,0.889
hobby_ilp,power_mw,87.3464
hobby_ilp,setup_slack_ns,0.025725
hobby_ilp,synth_cells,40567
hobby_ilp,timed_endpoints,47162
hobby_ilp,wire_length_um,387206
hobby_ilp_1250,bench_block_interval_cycles,589
hobby_ilp_1250,bench_cycles,10168
hobby_ilp_1250,bench_result_latency_cycles,1280
hobby_ilp_1250,cell_area_um2,8100.66
hobby_ilp_1250,core_area_um2,31797.4
hobby_ilp_1250,die_area_um2,31797.4
hobby_ilp_1250,excepted_endpoints,568
hobby_ilp_1250,exceptions,14
hobby_ilp_1250,hold_slack_ns,0.011061
hobby_ilp_1250,max_delays_ns,0.8
hobby_ilp_1250,period_ns,0.8
hobby_ilp_1250,power_mw,91.9084
hobby_ilp_1250,setup_slack_ns,0.011032
hobby_ilp_1250,synth_cells,41423
hobby_ilp_1250,timed_endpoints,47166
hobby_ilp_1250,wire_length_um,385338
hobby_ilp_1250b,bench_block_interval_cycles,589
hobby_ilp_1250b,bench_cycles,10168
hobby_ilp_1250b,bench_result_latency_cycles,1280
hobby_ilp_1250b,cell_area_um2,7898.95
hobby_ilp_1250b,core_area_um2,31797.4
hobby_ilp_1250b,die_area_um2,31797.4
hobby_ilp_1250b,excepted_endpoints,568
hobby_ilp_1250b,exceptions,14
hobby_ilp_1250b,hold_slack_ns,0.009546
hobby_ilp_1250b,max_delays_ns,0.8
hobby_ilp_1250b,period_ns,0.8
hobby_ilp_1250b,power_mw,91.8079
hobby_ilp_1250b,setup_slack_ns,0.026634
hobby_ilp_1250b,synth_cells,41423
hobby_ilp_1250b,timed_endpoints,47166
hobby_ilp_1250b,wire_length_um,382519
hobby_ilp_eco,bench_block_interval_cycles,589
hobby_ilp_eco,bench_cycles,10168
hobby_ilp_eco,bench_result_latency_cycles,1280
hobby_ilp_eco,cell_area_um2,7985.77
hobby_ilp_eco,core_area_um2,31797.4
hobby_ilp_eco,die_area_um2,31797.4
hobby_ilp_eco,excepted_endpoints,574
hobby_ilp_eco,exceptions,14
hobby_ilp_eco,hold_slack_ns,0.011545
hobby_ilp_eco,max_delays_ns,0.889
hobby_ilp_eco,period_ns,0.889
hobby_ilp_eco,power_mw,87.7511
hobby_ilp_eco,setup_slack_ns,0.025725
hobby_ilp_eco,synth_cells,40590
hobby_ilp_eco,timed_endpoints,47166
hobby_ilp_eco,wire_length_um,387441
