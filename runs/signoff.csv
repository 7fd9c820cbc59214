name,figure,value
kasos_tpg,bench_hits_per_frame,8
kasos_tpg,bench_latency_jitter_cycles,0
kasos_tpg,bench_latency_max_cycles,351
kasos_tpg,cell_area_um2,705363
kasos_tpg,core_area_um2,4.7319e+06
kasos_tpg,die_area_um2,4.82703e+06
kasos_tpg,excepted_endpoints,13840
kasos_tpg,exceptions,6
kasos_tpg,hold_slack_ns,0.053357
kasos_tpg,max_delays_ns,12
kasos_tpg,period_ns,12.475
kasos_tpg,power_mw,151.651
kasos_tpg,setup_slack_ns,0.783194
kasos_tpg,synth_cells,39691
kasos_tpg,timed_endpoints,59324
kasos_tpg,wire_length_um,3.53705e+06
kasos_tpg-kit_eco,bench_hits_per_frame,8
kasos_tpg-kit_eco,bench_latency_jitter_cycles,0
kasos_tpg-kit_eco,bench_latency_max_cycles,351
kasos_tpg-kit_eco,cell_area_um2,711197
kasos_tpg-kit_eco,core_area_um2,4.7319e+06
kasos_tpg-kit_eco,die_area_um2,4.82703e+06
kasos_tpg-kit_eco,eco_changed_pct,3.29704
kasos_tpg-kit_eco,excepted_endpoints,13840
kasos_tpg-kit_eco,exceptions,6
kasos_tpg-kit_eco,hold_slack_ns,0.047152
kasos_tpg-kit_eco,max_delays_ns,12
kasos_tpg-kit_eco,period_ns,12.475
kasos_tpg-kit_eco,power_mw,152.419
kasos_tpg-kit_eco,setup_slack_ns,0.688876
kasos_tpg-kit_eco,synth_cells,39691
kasos_tpg-kit_eco,timed_endpoints,59324
kasos_tpg-kit_eco,wire_length_um,3.54089e+06
