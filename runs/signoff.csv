name,figure,value
pimd,bench_injector_latency_cycles,12
pimd,bench_tx_samples_per_cycle,1
pimd,bench_update_solve_cycles,6852
pimd,cell_area_um2,9477.1
pimd,core_area_um2,39295.1
pimd,die_area_um2,41051
pimd,excepted_endpoints,158
pimd,exceptions,11
pimd,hold_slack_ns,0.01216
pimd,injector_latency_spread,0
pimd,max_delays_ns,1.3564
pimd,period_ns,0.6782
pimd,power_mw,96.3313
pimd,setup_slack_ns,0.019952
pimd,synth_cells,56832
pimd,timed_endpoints,39923
pimd,wire_length_um,447111
pimd_eco,bench_injector_latency_cycles,12
pimd_eco,bench_tx_samples_per_cycle,1
pimd_eco,bench_update_solve_cycles,6852
pimd_eco,cell_area_um2,9410.02
pimd_eco,core_area_um2,39739.7
pimd_eco,die_area_um2,41505.2
pimd_eco,excepted_endpoints,158
pimd_eco,exceptions,11
pimd_eco,hold_slack_ns,0.011833
pimd_eco,injector_latency_spread,0
pimd_eco,max_delays_ns,1.6276
pimd_eco,period_ns,0.8138
pimd_eco,power_mw,80.5125
pimd_eco,setup_slack_ns,0.016778
pimd_eco,synth_cells,54407
pimd_eco,timed_endpoints,39615
pimd_eco,wire_length_um,447286
pimd_t3,bench_injector_latency_cycles,12
pimd_t3,bench_tx_samples_per_cycle,1
pimd_t3,bench_update_solve_cycles,8261
pimd_t3,cell_area_um2,12653.3
pimd_t3,core_area_um2,44667.3
pimd_t3,die_area_um2,46535.9
pimd_t3,energy_pj_per_sample,67.9243
pimd_t3,excepted_endpoints,158
pimd_t3,exceptions,11
pimd_t3,hold_slack_ns,0.012212
pimd_t3,injector_latency_spread,0
pimd_t3,max_delays_ns,1.6276
pimd_t3,period_ns,0.8138
pimd_t3,power_mw,83.4653
pimd_t3,setup_slack_ns,0.020213
pimd_t3,synth_cells,73411
pimd_t3,timed_endpoints,53024
pimd_t3,wire_length_um,597913
