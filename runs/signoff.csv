name,figure,value
mbrec,bench_bipred8_mb_cycles,385
mbrec,bench_mb_cycles,309
mbrec,cell_area_um2,1.30497e+06
mbrec,core_area_um2,3.74691e+06
mbrec,die_area_um2,3.78757e+06
mbrec,excepted_endpoints,1432
mbrec,exceptions,12
mbrec,hold_slack_ns,0.052958
mbrec,max_delays_ns,27.299
mbrec,period_ns,7.299
mbrec,power_mw,59.1897
mbrec,setup_slack_ns,0.147297
mbrec,synth_cells,55738
mbrec,timed_endpoints,50677
mbrec,wire_length_um,4.7738e+06
mbrec_eco,bench_bipred8_mb_cycles,385
mbrec_eco,bench_mb_cycles,309
mbrec_eco,cell_area_um2,1.30684e+06
mbrec_eco,core_area_um2,3.74691e+06
mbrec_eco,die_area_um2,3.78757e+06
mbrec_eco,eco_cells,167
mbrec_eco,excepted_endpoints,1452
mbrec_eco,exceptions,12
mbrec_eco,hold_slack_ns,0.052905
mbrec_eco,max_delays_ns,27.299
mbrec_eco,period_ns,7.299
mbrec_eco,power_mw,59.2939
mbrec_eco,setup_slack_ns,0.147587
mbrec_eco,synth_cells,55841
mbrec_eco,timed_endpoints,50737
mbrec_eco,wire_length_um,4.81122e+06
