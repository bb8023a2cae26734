name,figure,value
l2c,bench_cycles,9253
l2c,bench_hit_latency_bank0,9
l2c,bench_hit_latency_bank1,9
l2c,bench_hit_latency_bank2,9
l2c,bench_hit_latency_bank3,9
l2c,bench_hit_lines_per_cycle,0.96
l2c,bench_issue_order_behind_store_flush_bank0,14
l2c,bench_issue_order_behind_store_flush_bank2,14
l2c,bench_issue_order_behind_store_reserved_bank1,10
l2c,bench_issue_order_behind_store_reserved_bank3,10
l2c,bench_issue_order_flush_bank0,14
l2c,bench_issue_order_flush_bank2,14
l2c,bench_issue_order_hit_bank0,10
l2c,bench_issue_order_hit_bank1,10
l2c,bench_issue_order_hit_bank2,10
l2c,bench_issue_order_hit_bank3,10
l2c,bench_issue_order_reserved_bank1,10
l2c,bench_issue_order_reserved_bank3,10
l2c,bench_lone_flush_bank0,13
l2c,bench_lone_flush_bank2,13
l2c,bench_lone_reserved_bank1,9
l2c,bench_lone_reserved_bank3,9
l2c,cell_area_um2,7775.95
l2c,core_area_um2,181167
l2c,die_area_um2,181488
l2c,excepted_endpoints,48
l2c,exceptions,3
l2c,hit_latency_spread_cycles,0
l2c,hit_latency_worst_cycles,9
l2c,hold_slack_ns,0.000202
l2c,period_ns,1
l2c,power_mw,46.6161
l2c,setup_slack_ns,-0.027211
l2c,synth_cells,35347
l2c,timed_endpoints,52424
l2c,wire_length_um,1.50621e+06
l2c_bank,bench_cycles,9253
l2c_bank,bench_hit_latency_bank0,9
l2c_bank,bench_hit_latency_bank1,9
l2c_bank,bench_hit_latency_bank2,9
l2c_bank,bench_hit_latency_bank3,9
l2c_bank,bench_hit_lines_per_cycle,0.96
l2c_bank,bench_issue_order_behind_store_flush_bank0,14
l2c_bank,bench_issue_order_behind_store_flush_bank2,14
l2c_bank,bench_issue_order_behind_store_reserved_bank1,10
l2c_bank,bench_issue_order_behind_store_reserved_bank3,10
l2c_bank,bench_issue_order_flush_bank0,14
l2c_bank,bench_issue_order_flush_bank2,14
l2c_bank,bench_issue_order_hit_bank0,10
l2c_bank,bench_issue_order_hit_bank1,10
l2c_bank,bench_issue_order_hit_bank2,10
l2c_bank,bench_issue_order_hit_bank3,10
l2c_bank,bench_issue_order_reserved_bank1,10
l2c_bank,bench_issue_order_reserved_bank3,10
l2c_bank,bench_lone_flush_bank0,13
l2c_bank,bench_lone_flush_bank2,13
l2c_bank,bench_lone_reserved_bank1,9
l2c_bank,bench_lone_reserved_bank3,9
l2c_bank,cell_area_um2,3828.62
l2c_bank,core_area_um2,34268.8
l2c_bank,die_area_um2,34420.5
l2c_bank,excepted_endpoints,0
l2c_bank,exceptions,1
l2c_bank,hold_slack_ns,0.007442
l2c_bank,period_ns,1
l2c_bank,power_mw,91.4928
l2c_bank,setup_slack_ns,-0.038259
l2c_bank,synth_cells,16102
l2c_bank,timed_endpoints,23948
l2c_bank,wire_length_um,408302
