name,figure,value
bittern_mc,bench_cycles,35571
bittern_mc,bench_samples_per_kcycle,2331
bittern_mc,cell_area_um2,19357.2
bittern_mc,core_area_um2,62123.4
bittern_mc,die_area_um2,64355.4
bittern_mc,excepted_endpoints,1778
bittern_mc,exceptions,13
bittern_mc,hold_slack_ns,0.003937
bittern_mc,max_delays_ns,0.7407
bittern_mc,period_ns,0.7407
bittern_mc,power_mw,176.433
bittern_mc,setup_slack_ns,0.056097
bittern_mc,synth_cells,99157
bittern_mc,timed_endpoints,115368
bittern_mc,wire_length_um,1.15464e+06
bittern_mc-rlast,bench_cycles,35571
bittern_mc-rlast,bench_samples_per_kcycle,2331
bittern_mc-rlast,cell_area_um2,19392.4
bittern_mc-rlast,core_area_um2,62123.4
bittern_mc-rlast,die_area_um2,64355.4
bittern_mc-rlast,excepted_endpoints,1778
bittern_mc-rlast,exceptions,13
bittern_mc-rlast,hold_slack_ns,0.004651
bittern_mc-rlast,max_delays_ns,0.7407
bittern_mc-rlast,period_ns,0.7407
bittern_mc-rlast,power_mw,176.614
bittern_mc-rlast,setup_slack_ns,0.04704
bittern_mc-rlast,synth_cells,103915
bittern_mc-rlast,timed_endpoints,115548
bittern_mc-rlast,wire_length_um,1.16313e+06
bittern_mc_2l,bench_cycles,65463
bittern_mc_2l,bench_samples_per_kcycle,1240
bittern_mc_2l,cell_area_um2,16708.7
bittern_mc_2l,core_area_um2,57554.4
bittern_mc_2l,die_area_um2,59703.4
bittern_mc_2l,excepted_endpoints,1774
bittern_mc_2l,exceptions,13
bittern_mc_2l,hold_slack_ns,0.009635
bittern_mc_2l,max_delays_ns,0.7407
bittern_mc_2l,period_ns,0.7407
bittern_mc_2l,power_mw,163.223
bittern_mc_2l,setup_slack_ns,0.009705
bittern_mc_2l,synth_cells,82043
bittern_mc_2l,timed_endpoints,105028
bittern_mc_2l,wire_length_um,1.02045e+06
bittern_mc_power,bench_cycles,35571
bittern_mc_power,bench_samples_per_kcycle,2331
bittern_mc_power,cell_area_um2,19404.5
bittern_mc_power,cell_power_mw,43.196
bittern_mc_power,core_area_um2,62123.4
bittern_mc_power,die_area_um2,64355.4
bittern_mc_power,excepted_endpoints,1778
bittern_mc_power,exceptions,13
bittern_mc_power,hold_slack_ns,0.004684
bittern_mc_power,max_delays_ns,0.7407
bittern_mc_power,period_ns,0.7407
bittern_mc_power,power_mw,168.692
bittern_mc_power,setup_slack_ns,0.033415
bittern_mc_power,synth_cells,98801
bittern_mc_power,timed_endpoints,115896
bittern_mc_power,wire_length_um,1.19196e+06
