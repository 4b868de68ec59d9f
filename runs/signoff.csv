name,figure,value
bittern_mc,bench_cycles,35571
bittern_mc,bench_samples_per_kcycle,2331
bittern_mc,cell_area_um2,20669.6
bittern_mc,core_area_um2,62123.4
bittern_mc,die_area_um2,64355.4
bittern_mc,excepted_endpoints,1782
bittern_mc,exceptions,13
bittern_mc,hold_slack_ns,0.002648
bittern_mc,max_delays_ns,0.7407
bittern_mc,period_ns,0.7407
bittern_mc,power_mw,176.975
bittern_mc,setup_slack_ns,0.03081
bittern_mc,synth_cells,107727
bittern_mc,timed_endpoints,115328
bittern_mc,wire_length_um,1.17183e+06
