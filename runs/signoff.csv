name,figure,value
mbrec,bench_bipred8_mb_cycles,385
mbrec,bench_mb_cycles,309
mbrec,cell_area_um2,1.30967e+06
mbrec,core_area_um2,3.74691e+06
mbrec,die_area_um2,3.78757e+06
mbrec,excepted_endpoints,1428
mbrec,exceptions,12
mbrec,hold_slack_ns,0.043423
mbrec,max_delays_ns,27.299
mbrec,period_ns,7.299
mbrec,power_mw,58.1044
mbrec,setup_slack_ns,0.207971
mbrec,synth_cells,55726
mbrec,timed_endpoints,50675
mbrec,wire_length_um,4.80905e+06
mbrec_eco,bench_bipred8_mb_cycles,385
mbrec_eco,bench_mb_cycles,309
mbrec_eco,cell_area_um2,1.31174e+06
mbrec_eco,core_area_um2,3.74691e+06
mbrec_eco,die_area_um2,3.78757e+06
mbrec_eco,eco_cells,192
mbrec_eco,excepted_endpoints,1448
mbrec_eco,exceptions,12
mbrec_eco,hold_slack_ns,0.043295
mbrec_eco,max_delays_ns,27.299
mbrec_eco,period_ns,7.299
mbrec_eco,power_mw,58.2234
mbrec_eco,setup_slack_ns,0.14008
mbrec_eco,synth_cells,55761
mbrec_eco,timed_endpoints,50735
mbrec_eco,wire_length_um,4.85571e+06
