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
