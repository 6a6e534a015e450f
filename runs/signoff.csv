name,figure,value
sabang_rsd,bench_decode_interval,2102
sabang_rsd,cell_area_um2,11219.6
sabang_rsd,core_area_um2,26967.2
sabang_rsd,die_area_um2,28576.8
sabang_rsd,excepted_endpoints,449
sabang_rsd,exceptions,11
sabang_rsd,hold_slack_ns,0.008312
sabang_rsd,max_delays_ns,0.9375
sabang_rsd,period_ns,0.9375
sabang_rsd,power_mw,26.8769
sabang_rsd,setup_slack_ns,0.153582
sabang_rsd,synth_cells,72274
sabang_rsd,timed_endpoints,64798
sabang_rsd,wire_length_um,413288
sabang_rsd_1200,bench_decode_interval,2102
sabang_rsd_1200,cell_area_um2,11219.6
sabang_rsd_1200,core_area_um2,26967.2
sabang_rsd_1200,die_area_um2,28576.8
sabang_rsd_1200,excepted_endpoints,449
sabang_rsd_1200,exceptions,11
sabang_rsd_1200,hold_slack_ns,0.008312
sabang_rsd_1200,max_delays_ns,0.8333
sabang_rsd_1200,period_ns,0.8333
sabang_rsd_1200,power_mw,29.8957
sabang_rsd_1200,setup_slack_ns,0.049382
sabang_rsd_1200,synth_cells,72274
sabang_rsd_1200,timed_endpoints,64798
sabang_rsd_1200,wire_length_um,413288
sabang_rsd_eco1,bench_decode_interval,2102
sabang_rsd_eco1,cell_area_um2,11232.8
sabang_rsd_eco1,core_area_um2,26967.2
sabang_rsd_eco1,die_area_um2,28576.8
sabang_rsd_eco1,excepted_endpoints,13536
sabang_rsd_eco1,exceptions,13
sabang_rsd_eco1,hold_slack_ns,0.005416
sabang_rsd_eco1,max_delays_ns,0.9375
sabang_rsd_eco1,period_ns,0.9375
sabang_rsd_eco1,power_mw,31.5374
sabang_rsd_eco1,setup_slack_ns,0.019175
sabang_rsd_eco1,synth_cells,72223
sabang_rsd_eco1,timed_endpoints,64476
sabang_rsd_eco1,wire_length_um,408661
sabang_rsd_eco2,bench_decode_interval,2102
sabang_rsd_eco2,cell_area_um2,11444.6
sabang_rsd_eco2,core_area_um2,26967.2
sabang_rsd_eco2,die_area_um2,28576.8
sabang_rsd_eco2,excepted_endpoints,13659
sabang_rsd_eco2,exceptions,13
sabang_rsd_eco2,hold_slack_ns,0.000127
sabang_rsd_eco2,max_delays_ns,0.9375
sabang_rsd_eco2,period_ns,0.9375
sabang_rsd_eco2,power_mw,32.1308
sabang_rsd_eco2,setup_slack_ns,0.043368
sabang_rsd_eco2,synth_cells,72298
sabang_rsd_eco2,timed_endpoints,64843
sabang_rsd_eco2,wire_length_um,415189
