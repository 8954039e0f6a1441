name,figure,value
mbrec,bench_bipred8_mb_cycles,385
mbrec,bench_mb_cycles,309
mbrec,cell_area_um2,1.37476e+06
mbrec,core_area_um2,3.78757e+06
mbrec,die_area_um2,3.78757e+06
mbrec,excepted_endpoints,1354
mbrec,exceptions,12
mbrec,hold_slack_ns,0.069505
mbrec,max_delays_ns,27.299
mbrec,period_ns,7.299
mbrec,power_mw,87.2599
mbrec,setup_slack_ns,0.169575
mbrec,synth_cells,66820
mbrec,timed_endpoints,49261
mbrec,wire_length_um,4.88899e+06
