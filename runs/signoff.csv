name,figure,value
kasos_tpg,bench_hits_per_frame,8
kasos_tpg,bench_latency_jitter_cycles,0
kasos_tpg,bench_latency_max_cycles,351
kasos_tpg,cell_area_um2,710972
kasos_tpg,core_area_um2,4.53853e+06
kasos_tpg,die_area_um2,4.6317e+06
kasos_tpg,excepted_endpoints,13840
kasos_tpg,exceptions,6
kasos_tpg,hold_slack_ns,0.048275
kasos_tpg,max_delays_ns,12
kasos_tpg,period_ns,12.475
kasos_tpg,power_mw,151.31
kasos_tpg,setup_slack_ns,0.964678
kasos_tpg,synth_cells,39974
kasos_tpg,timed_endpoints,59316
kasos_tpg,wire_length_um,3.55427e+06
kasos_tpg-kit_eco,bench_hits_per_frame,8
kasos_tpg-kit_eco,bench_latency_jitter_cycles,0
kasos_tpg-kit_eco,bench_latency_max_cycles,351
kasos_tpg-kit_eco,cell_area_um2,718097
kasos_tpg-kit_eco,core_area_um2,4.53853e+06
kasos_tpg-kit_eco,die_area_um2,4.6317e+06
kasos_tpg-kit_eco,eco_changed_pct,3.92449
kasos_tpg-kit_eco,excepted_endpoints,13840
kasos_tpg-kit_eco,exceptions,6
kasos_tpg-kit_eco,hold_slack_ns,0.060753
kasos_tpg-kit_eco,max_delays_ns,12
kasos_tpg-kit_eco,period_ns,12.475
kasos_tpg-kit_eco,power_mw,152.084
kasos_tpg-kit_eco,setup_slack_ns,0.879961
kasos_tpg-kit_eco,synth_cells,39974
kasos_tpg-kit_eco,timed_endpoints,59316
kasos_tpg-kit_eco,wire_length_um,3.55849e+06
