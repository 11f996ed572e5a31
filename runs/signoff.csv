name,figure,value
bwl_fir,bench_latency_cycles,7
bwl_fir,bench_samples_per_cycle,4
bwl_fir,cell_area_um2,3501.93
bwl_fir,core_area_um2,8044.6
bwl_fir,die_area_um2,8044.6
bwl_fir,excepted_endpoints,856
bwl_fir,exceptions,18
bwl_fir,hold_slack_ns,0.009368
bwl_fir,latency_spread_cycles,0
bwl_fir,max_delays_ns,4.941
bwl_fir,period_ns,0.941
bwl_fir,power_mw,19.9317
bwl_fir,setup_slack_ns,0.051884
bwl_fir,standard_cell_power_mw,8.42165
bwl_fir,synth_cells,22097
bwl_fir,timed_endpoints,14242
bwl_fir,wire_length_um,144152
bwl_fir_1250,bench_latency_cycles,7
bwl_fir_1250,bench_samples_per_cycle,4
bwl_fir_1250,cell_area_um2,3609.54
bwl_fir_1250,core_area_um2,8044.6
bwl_fir_1250,die_area_um2,8044.6
bwl_fir_1250,excepted_endpoints,856
bwl_fir_1250,exceptions,18
bwl_fir_1250,hold_slack_ns,0.002102
bwl_fir_1250,latency_spread_cycles,0
bwl_fir_1250,max_delays_ns,4.8
bwl_fir_1250,period_ns,0.8
bwl_fir_1250,power_mw,21.1785
bwl_fir_1250,setup_slack_ns,0.047054
bwl_fir_1250,standard_cell_power_mw,9.66809
bwl_fir_1250,synth_cells,21846
bwl_fir_1250,timed_endpoints,14242
bwl_fir_1250,wire_length_um,145330
bwl_fir_eco1,bench_latency_cycles,7
bwl_fir_eco1,bench_samples_per_cycle,4
bwl_fir_eco1,cell_area_um2,3501.93
bwl_fir_eco1,core_area_um2,8044.6
bwl_fir_eco1,die_area_um2,8044.6
bwl_fir_eco1,excepted_endpoints,856
bwl_fir_eco1,exceptions,18
bwl_fir_eco1,hold_slack_ns,0.009368
bwl_fir_eco1,latency_spread_cycles,0
bwl_fir_eco1,max_delays_ns,4.941
bwl_fir_eco1,period_ns,0.941
bwl_fir_eco1,power_mw,19.9437
bwl_fir_eco1,setup_slack_ns,0.051884
bwl_fir_eco1,standard_cell_power_mw,8.43359
bwl_fir_eco1,synth_cells,21742
bwl_fir_eco1,timed_endpoints,14242
bwl_fir_eco1,wire_length_um,144631
bwl_fir_t16,bench_latency_cycles,7
bwl_fir_t16,bench_samples_per_cycle,4
bwl_fir_t16,cell_area_um2,2880.59
bwl_fir_t16,core_area_um2,6465.87
bwl_fir_t16,die_area_um2,6465.87
bwl_fir_t16,excepted_endpoints,692
bwl_fir_t16,exceptions,19
bwl_fir_t16,hold_slack_ns,0.004724
bwl_fir_t16,latency_spread_cycles,0
bwl_fir_t16,max_delays_ns,4.941
bwl_fir_t16,period_ns,0.941
bwl_fir_t16,power_mw,16.6444
bwl_fir_t16,setup_slack_ns,0.058626
bwl_fir_t16,standard_cell_power_mw,7.43623
bwl_fir_t16,synth_cells,17802
bwl_fir_t16,timed_endpoints,11550
bwl_fir_t16,wire_length_um,115525
