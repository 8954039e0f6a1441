name,figure,value
mbrec,bench_bipred8_mb_cycles,385
mbrec,bench_mb_cycles,309
mbrec,cell_area_um2,1.36781e+06
mbrec,core_area_um2,3.74691e+06
mbrec,die_area_um2,3.78757e+06
mbrec,excepted_endpoints,1354
mbrec,exceptions,12
mbrec,hold_slack_ns,0.063744
mbrec,max_delays_ns,27.299
mbrec,period_ns,7.299
mbrec,power_mw,85.6581
mbrec,setup_slack_ns,0.15563
mbrec,synth_cells,66820
mbrec,timed_endpoints,49261
mbrec,wire_length_um,4.8557e+06
mbrec_eco,bench_bipred8_mb_cycles,385
mbrec_eco,bench_mb_cycles,309
mbrec_eco,cell_area_um2,1.3695e+06
mbrec_eco,core_area_um2,3.74691e+06
mbrec_eco,die_area_um2,3.78757e+06
mbrec_eco,eco_cells,146
mbrec_eco,excepted_endpoints,1374
mbrec_eco,exceptions,12
mbrec_eco,hold_slack_ns,0.063746
mbrec_eco,max_delays_ns,27.299
mbrec_eco,period_ns,7.299
mbrec_eco,power_mw,85.7405
mbrec_eco,setup_slack_ns,0.159959
mbrec_eco,synth_cells,66837
mbrec_eco,timed_endpoints,49321
mbrec_eco,wire_length_um,4.88656e+06
