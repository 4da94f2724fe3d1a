name,figure,value
sohag_acu,bench_checks_per_100_cycles,400
sohag_acu,bench_hit_latency_cycles,5
sohag_acu,bench_idle_chip_enable_cycles,0
sohag_acu,bench_idle_end_ns,3532
sohag_acu,bench_idle_start_ns,703
sohag_acu,bench_load_end_ns,3135
sohag_acu,bench_load_start_ns,1249
sohag_acu,bench_sram_enables_per_100_cycles,1200
sohag_acu,cell_area_um2,8231.85
sohag_acu,core_area_um2,17894.7
sohag_acu,die_area_um2,28666.4
sohag_acu,excepted_endpoints,2070
sohag_acu,exceptions,14
sohag_acu,hold_slack_ns,0.011672
sohag_acu,max_delays_ns,10.943
sohag_acu,period_ns,0.943
sohag_acu,power_mw,84.2387
sohag_acu,setup_slack_ns,0.050421
sohag_acu,synth_cells,42826
sohag_acu,timed_endpoints,64609
sohag_acu,wire_length_um,567569
