name,figure,value
kasos_tpg,bench_hits_per_frame,8
kasos_tpg,bench_latency_jitter_cycles,0
kasos_tpg,bench_latency_max_cycles,351
kasos_tpg,cell_area_um2,710348
kasos_tpg,core_area_um2,4.7319e+06
kasos_tpg,die_area_um2,4.82703e+06
kasos_tpg,excepted_endpoints,13840
kasos_tpg,exceptions,6
kasos_tpg,hold_slack_ns,0.048509
kasos_tpg,max_delays_ns,12
kasos_tpg,period_ns,12.475
kasos_tpg,power_mw,151.668
kasos_tpg,setup_slack_ns,0.53554
kasos_tpg,synth_cells,39623
kasos_tpg,timed_endpoints,59312
kasos_tpg,wire_length_um,3.5968e+06
kasos_tpg-kit_eco,bench_hits_per_frame,8
kasos_tpg-kit_eco,bench_latency_jitter_cycles,0
kasos_tpg-kit_eco,bench_latency_max_cycles,351
kasos_tpg-kit_eco,cell_area_um2,716779
kasos_tpg-kit_eco,core_area_um2,4.7319e+06
kasos_tpg-kit_eco,die_area_um2,4.82703e+06
kasos_tpg-kit_eco,eco_changed_pct,3.53704
kasos_tpg-kit_eco,excepted_endpoints,13840
kasos_tpg-kit_eco,exceptions,6
kasos_tpg-kit_eco,hold_slack_ns,0.044713
kasos_tpg-kit_eco,max_delays_ns,12
kasos_tpg-kit_eco,period_ns,12.475
kasos_tpg-kit_eco,power_mw,152.461
kasos_tpg-kit_eco,setup_slack_ns,0.48652
kasos_tpg-kit_eco,synth_cells,39623
kasos_tpg-kit_eco,timed_endpoints,59312
kasos_tpg-kit_eco,wire_length_um,3.5994e+06
