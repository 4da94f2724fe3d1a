name,figure,value
sohag_acu,bench_checks_per_100_cycles,400
sohag_acu,bench_hit_latency_cycles,5
sohag_acu,bench_idle_chip_enable_cycles,0
sohag_acu,bench_idle_end_ns,3532
sohag_acu,bench_idle_start_ns,703
sohag_acu,bench_load_end_ns,3135
sohag_acu,bench_load_start_ns,1249
sohag_acu,bench_sram_enables_per_100_cycles,1200
sohag_acu,cell_area_um2,8376.28
sohag_acu,core_area_um2,17894.7
sohag_acu,die_area_um2,28666.4
sohag_acu,excepted_endpoints,2062
sohag_acu,exceptions,14
sohag_acu,hold_slack_ns,0.01086
sohag_acu,max_delays_ns,10.943
sohag_acu,period_ns,0.943
sohag_acu,power_mw,84.3829
sohag_acu,setup_slack_ns,0.023302
sohag_acu,synth_cells,43052
sohag_acu,timed_endpoints,64628
sohag_acu,wire_length_um,579754
sohag_acu_1g15,bench_checks_per_100_cycles,400
sohag_acu_1g15,bench_hit_latency_cycles,5
sohag_acu_1g15,bench_idle_chip_enable_cycles,0
sohag_acu_1g15,bench_idle_end_ns,3305
sohag_acu_1g15,bench_idle_start_ns,695
sohag_acu_1g15,bench_load_end_ns,2959
sohag_acu_1g15,bench_load_start_ns,1219
sohag_acu_1g15,bench_sram_enables_per_100_cycles,1200
sohag_acu_1g15,cell_area_um2,8427.47
sohag_acu_1g15,core_area_um2,17894.7
sohag_acu_1g15,die_area_um2,28666.4
sohag_acu_1g15,excepted_endpoints,2064
sohag_acu_1g15,exceptions,14
sohag_acu_1g15,hold_slack_ns,0.010171
sohag_acu_1g15,max_delays_ns,10.87
sohag_acu_1g15,period_ns,0.87
sohag_acu_1g15,power_mw,91.6047
sohag_acu_1g15,setup_slack_ns,0.023649
sohag_acu_1g15,synth_cells,43767
sohag_acu_1g15,timed_endpoints,64624
sohag_acu_1g15,wire_length_um,591898
sohag_acu_1g15_eco1,bench_checks_per_100_cycles,400
sohag_acu_1g15_eco1,bench_hit_latency_cycles,5
sohag_acu_1g15_eco1,bench_idle_chip_enable_cycles,0
sohag_acu_1g15_eco1,bench_idle_end_ns,3305
sohag_acu_1g15_eco1,bench_idle_start_ns,695
sohag_acu_1g15_eco1,bench_load_end_ns,2959
sohag_acu_1g15_eco1,bench_load_start_ns,1219
sohag_acu_1g15_eco1,bench_sram_enables_per_100_cycles,1200
sohag_acu_1g15_eco1,cell_area_um2,8430.49
sohag_acu_1g15_eco1,core_area_um2,17894.7
sohag_acu_1g15_eco1,die_area_um2,28666.4
sohag_acu_1g15_eco1,excepted_endpoints,2068
sohag_acu_1g15_eco1,exceptions,14
sohag_acu_1g15_eco1,hold_slack_ns,0.007457
sohag_acu_1g15_eco1,max_delays_ns,10.87
sohag_acu_1g15_eco1,period_ns,0.87
sohag_acu_1g15_eco1,power_mw,91.6052
sohag_acu_1g15_eco1,setup_slack_ns,0.022194
sohag_acu_1g15_eco1,synth_cells,43456
sohag_acu_1g15_eco1,timed_endpoints,64636
sohag_acu_1g15_eco1,wire_length_um,592342
sohag_acu_1g15_eco2,bench_checks_per_100_cycles,400
sohag_acu_1g15_eco2,bench_hit_latency_cycles,5
sohag_acu_1g15_eco2,bench_idle_chip_enable_cycles,0
sohag_acu_1g15_eco2,bench_idle_end_ns,3305
sohag_acu_1g15_eco2,bench_idle_start_ns,695
sohag_acu_1g15_eco2,bench_load_end_ns,2959
sohag_acu_1g15_eco2,bench_load_start_ns,1219
sohag_acu_1g15_eco2,bench_sram_enables_per_100_cycles,1200
sohag_acu_1g15_eco2,cell_area_um2,8430.77
sohag_acu_1g15_eco2,core_area_um2,17894.7
sohag_acu_1g15_eco2,die_area_um2,28666.4
sohag_acu_1g15_eco2,excepted_endpoints,2068
sohag_acu_1g15_eco2,exceptions,10
sohag_acu_1g15_eco2,hold_slack_ns,0.007457
sohag_acu_1g15_eco2,max_delays_ns,10.87
sohag_acu_1g15_eco2,period_ns,0.87
sohag_acu_1g15_eco2,power_mw,91.6052
sohag_acu_1g15_eco2,setup_slack_ns,0.020671
sohag_acu_1g15_eco2,synth_cells,43582
sohag_acu_1g15_eco2,timed_endpoints,65466
sohag_acu_1g15_eco2,wire_length_um,592374
sohag_acu_eco1,bench_checks_per_100_cycles,400
sohag_acu_eco1,bench_hit_latency_cycles,5
sohag_acu_eco1,bench_idle_chip_enable_cycles,0
sohag_acu_eco1,bench_idle_end_ns,3532
sohag_acu_eco1,bench_idle_start_ns,703
sohag_acu_eco1,bench_load_end_ns,3135
sohag_acu_eco1,bench_load_start_ns,1249
sohag_acu_eco1,bench_sram_enables_per_100_cycles,1200
sohag_acu_eco1,cell_area_um2,8378.92
sohag_acu_eco1,core_area_um2,17894.7
sohag_acu_eco1,die_area_um2,28666.4
sohag_acu_eco1,excepted_endpoints,2066
sohag_acu_eco1,exceptions,14
sohag_acu_eco1,hold_slack_ns,0.010861
sohag_acu_eco1,max_delays_ns,10.943
sohag_acu_eco1,period_ns,0.943
sohag_acu_eco1,power_mw,84.3831
sohag_acu_eco1,setup_slack_ns,0.023299
sohag_acu_eco1,synth_cells,43366
sohag_acu_eco1,timed_endpoints,64640
sohag_acu_eco1,wire_length_um,580167
sohag_acu_eco2,bench_checks_per_100_cycles,400
sohag_acu_eco2,bench_hit_latency_cycles,5
sohag_acu_eco2,bench_idle_chip_enable_cycles,0
sohag_acu_eco2,bench_idle_end_ns,3532
sohag_acu_eco2,bench_idle_start_ns,703
sohag_acu_eco2,bench_load_end_ns,3135
sohag_acu_eco2,bench_load_start_ns,1249
sohag_acu_eco2,bench_sram_enables_per_100_cycles,1200
sohag_acu_eco2,cell_area_um2,8379.21
sohag_acu_eco2,core_area_um2,17894.7
sohag_acu_eco2,die_area_um2,28666.4
sohag_acu_eco2,excepted_endpoints,2066
sohag_acu_eco2,exceptions,10
sohag_acu_eco2,hold_slack_ns,0.010861
sohag_acu_eco2,max_delays_ns,10.943
sohag_acu_eco2,period_ns,0.943
sohag_acu_eco2,power_mw,84.3831
sohag_acu_eco2,setup_slack_ns,0.023356
sohag_acu_eco2,synth_cells,43123
sohag_acu_eco2,timed_endpoints,65465
sohag_acu_eco2,wire_length_um,580189
