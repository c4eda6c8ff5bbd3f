name,figure,value
terek_dce,bench_cycles,5393
terek_dce,bench_taps_per_cycle,0.951
terek_dce,bench_window_end_ns,4302.2
terek_dce,bench_window_start_ns,1752.62
terek_dce,cell_area_um2,10817.7
terek_dce,core_area_um2,32886.9
terek_dce,die_area_um2,34518
terek_dce,excepted_endpoints,1304
terek_dce,exceptions,8
terek_dce,hold_slack_ns,0.004193
terek_dce,max_delays_ns,0.842
terek_dce,period_ns,0.842
terek_dce,power_mw,90.1502
terek_dce,setup_slack_ns,0.012793
terek_dce,synth_cells,70497
terek_dce,timed_endpoints,41592
terek_dce,wire_length_um,459310
terek_dce_eco1,bench_cycles,5417
terek_dce_eco1,bench_taps_per_cycle,0.951
terek_dce_eco1,bench_window_end_ns,4302.2
terek_dce_eco1,bench_window_start_ns,1752.62
terek_dce_eco1,cell_area_um2,10827.2
terek_dce_eco1,core_area_um2,32886.9
terek_dce_eco1,die_area_um2,34518
terek_dce_eco1,excepted_endpoints,1306
terek_dce_eco1,exceptions,7
terek_dce_eco1,hold_slack_ns,0.00341
terek_dce_eco1,max_delays_ns,0.842
terek_dce_eco1,period_ns,0.842
terek_dce_eco1,power_mw,90.168
terek_dce_eco1,setup_slack_ns,0.012856
terek_dce_eco1,synth_cells,70402
terek_dce_eco1,timed_endpoints,51579
terek_dce_eco1,wire_length_um,460592
