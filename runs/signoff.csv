name,figure,value
mbrec,bench_bipred8_mb_cycles,385
mbrec,bench_mb_cycles,309
mbrec,cell_area_um2,1.31247e+06
mbrec,core_area_um2,3.74691e+06
mbrec,die_area_um2,3.78757e+06
mbrec,excepted_endpoints,1408
mbrec,exceptions,12
mbrec,hold_slack_ns,0.039542
mbrec,max_delays_ns,27.299
mbrec,period_ns,7.299
mbrec,power_mw,60.1213
mbrec,setup_slack_ns,0.219719
mbrec,synth_cells,55672
mbrec,timed_endpoints,50595
mbrec,wire_length_um,4.79719e+06
mbrec_eco,bench_bipred8_mb_cycles,385
mbrec_eco,bench_mb_cycles,309
mbrec_eco,cell_area_um2,1.31468e+06
mbrec_eco,core_area_um2,3.74691e+06
mbrec_eco,die_area_um2,3.78757e+06
mbrec_eco,eco_cells,199
mbrec_eco,excepted_endpoints,1428
mbrec_eco,exceptions,12
mbrec_eco,hold_slack_ns,0.040353
mbrec_eco,max_delays_ns,27.299
mbrec_eco,period_ns,7.299
mbrec_eco,power_mw,60.2283
mbrec_eco,setup_slack_ns,0.184879
mbrec_eco,synth_cells,55785
mbrec_eco,timed_endpoints,50655
mbrec_eco,wire_length_um,4.8395e+06
