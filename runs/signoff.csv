name,figure,value
kasos_tpg,bench_hits_per_frame,8
kasos_tpg,bench_latency_jitter_cycles,0
kasos_tpg,bench_latency_max_cycles,345
kasos_tpg,cell_area_um2,565417
kasos_tpg,core_area_um2,4.49187e+06
kasos_tpg,die_area_um2,4.58456e+06
kasos_tpg,excepted_endpoints,7656
kasos_tpg,exceptions,6
kasos_tpg,hold_slack_ns,0.034088
kasos_tpg,max_delays_ns,12
kasos_tpg,period_ns,12.475
kasos_tpg,power_mw,139.418
kasos_tpg,setup_slack_ns,1.2375
kasos_tpg,synth_cells,33404
kasos_tpg,timed_endpoints,49550
kasos_tpg,wire_length_um,3.66871e+06
