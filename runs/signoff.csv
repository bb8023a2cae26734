name,figure,value
l2c,bench_cycles,9253
l2c,bench_hit_latency_bank0,9
l2c,bench_hit_latency_bank1,9
l2c,bench_hit_latency_bank2,9
l2c,bench_hit_latency_bank3,9
l2c,bench_hit_lines_per_cycle,0.96
l2c,cell_area_um2,7757.74
l2c,core_area_um2,181167
l2c,die_area_um2,181488
l2c,excepted_endpoints,48
l2c,exceptions,3
l2c,hit_latency_spread_cycles,0
l2c,hit_latency_worst_cycles,9
l2c,hold_slack_ns,-0.011936
l2c,period_ns,1
l2c,power_mw,46.4669
l2c,setup_slack_ns,-0.062716
l2c,synth_cells,35347
l2c,timed_endpoints,52430
l2c,wire_length_um,1.50734e+06
l2c_bank,bench_cycles,9253
l2c_bank,bench_hit_latency_bank0,9
l2c_bank,bench_hit_latency_bank1,9
l2c_bank,bench_hit_latency_bank2,9
l2c_bank,bench_hit_latency_bank3,9
l2c_bank,bench_hit_lines_per_cycle,0.96
l2c_bank,cell_area_um2,3853.49
l2c_bank,core_area_um2,34268.8
l2c_bank,die_area_um2,34420.5
l2c_bank,excepted_endpoints,0
l2c_bank,exceptions,1
l2c_bank,hold_slack_ns,0.006347
l2c_bank,period_ns,1
l2c_bank,power_mw,91.3631
l2c_bank,setup_slack_ns,-0.038248
l2c_bank,synth_cells,16867
l2c_bank,timed_endpoints,23598
l2c_bank,wire_length_um,396477
