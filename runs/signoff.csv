name,figure,value
ulrs,bench_bank_guard_hold_cycles,0
ulrs,bench_busy_end_ns,15138
ulrs,bench_busy_start_ns,6189
ulrs,bench_first_element_cycles,19
ulrs,bench_idle_end_ns,4722
ulrs,bench_idle_start_ns,2872
ulrs,bench_primed_end_ns,23529
ulrs,bench_primed_start_ns,21309
ulrs,bench_symbol_cycles,1638
ulrs,bench_symbol_latency_cycles,1655
ulrs,cell_area_um2,14595.6
ulrs,core_area_um2,49062.6
ulrs,die_area_um2,51047.9
ulrs,excepted_endpoints,332
ulrs,exceptions,18
ulrs,hold_slack_ns,0.009938
ulrs,max_delays_ns,14.74
ulrs,period_ns,0.74
ulrs,power_mw,111.369
ulrs,setup_slack_ns,0.011797
ulrs,synth_cells,78017
ulrs,timed_endpoints,80254
ulrs,wire_length_um,787813
ulrs_eco,bench_bank_guard_hold_cycles,0
ulrs_eco,bench_busy_end_ns,15138
ulrs_eco,bench_busy_start_ns,6189
ulrs_eco,bench_first_element_cycles,19
ulrs_eco,bench_idle_end_ns,4722
ulrs_eco,bench_idle_start_ns,2872
ulrs_eco,bench_primed_end_ns,23529
ulrs_eco,bench_primed_start_ns,21309
ulrs_eco,bench_symbol_cycles,1638
ulrs_eco,bench_symbol_latency_cycles,1655
ulrs_eco,cell_area_um2,14668.2
ulrs_eco,core_area_um2,49062.6
ulrs_eco,die_area_um2,51047.9
ulrs_eco,excepted_endpoints,332
ulrs_eco,exceptions,18
ulrs_eco,hold_slack_ns,0.009972
ulrs_eco,max_delays_ns,14.74
ulrs_eco,period_ns,0.74
ulrs_eco,power_mw,111.596
ulrs_eco,setup_slack_ns,0.009135
ulrs_eco,synth_cells,78041
ulrs_eco,timed_endpoints,80590
ulrs_eco,wire_length_um,807255
ulrs_l4,bench_bank_guard_hold_cycles,0
ulrs_l4,bench_busy_end_ns,9825
ulrs_l4,bench_busy_start_ns,5583
ulrs_l4,bench_first_element_cycles,18
ulrs_l4,bench_idle_end_ns,4722
ulrs_l4,bench_idle_start_ns,2872
ulrs_l4,bench_primed_end_ns,16108
ulrs_l4,bench_primed_start_ns,13888
ulrs_l4,bench_symbol_cycles,819
ulrs_l4,bench_symbol_latency_cycles,836
ulrs_l4,cell_area_um2,19626.9
ulrs_l4,core_area_um2,56959.8
ulrs_l4,die_area_um2,59097.6
ulrs_l4,excepted_endpoints,332
ulrs_l4,exceptions,18
ulrs_l4,hold_slack_ns,0.013288
ulrs_l4,max_delays_ns,14.74
ulrs_l4,period_ns,0.74
ulrs_l4,power_mw,118.775
ulrs_l4,setup_slack_ns,0.00912
ulrs_l4,synth_cells,112405
ulrs_l4,timed_endpoints,93248
ulrs_l4,wire_length_um,1.09321e+06
