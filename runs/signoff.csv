name,figure,value
sabang_rsd,bench_decode_interval,2102
sabang_rsd,cell_area_um2,11238.2
sabang_rsd,core_area_um2,26967.2
sabang_rsd,die_area_um2,28576.8
sabang_rsd,excepted_endpoints,13466
sabang_rsd,exceptions,13
sabang_rsd,hold_slack_ns,0.001616
sabang_rsd,max_delays_ns,0.9375
sabang_rsd,period_ns,0.9375
sabang_rsd,power_mw,31.6453
sabang_rsd,setup_slack_ns,0.023561
sabang_rsd,synth_cells,72178
sabang_rsd,timed_endpoints,64366
sabang_rsd,wire_length_um,408186
