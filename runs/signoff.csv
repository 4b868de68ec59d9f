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
