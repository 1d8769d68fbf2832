name,figure,value
pimd,bench_injector_latency_cycles,12
pimd,bench_tx_samples_per_cycle,1
pimd,bench_update_solve_cycles,6852
pimd,cell_area_um2,9664.86
pimd,core_area_um2,39739.7
pimd,die_area_um2,41505.2
pimd,excepted_endpoints,158
pimd,exceptions,11
pimd,hold_slack_ns,0.028764
pimd,injector_latency_spread,0
pimd,max_delays_ns,1.6276
pimd,period_ns,0.8138
pimd,power_mw,86.0906
pimd,setup_slack_ns,0.016666
pimd,synth_cells,54776
pimd,timed_endpoints,39258
pimd,wire_length_um,451968
