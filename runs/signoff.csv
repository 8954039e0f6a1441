name,figure,value
mbrec,bench_bipred8_mb_cycles,354
mbrec,bench_mb_cycles,301
mbrec,cell_area_um2,1.38164e+06
mbrec,core_area_um2,3.78757e+06
mbrec,die_area_um2,3.78757e+06
mbrec,excepted_endpoints,1354
mbrec,exceptions,10
mbrec,hold_slack_ns,0.059464
mbrec,max_delays_ns,27.299
mbrec,period_ns,7.299
mbrec,power_mw,88.0872
mbrec,setup_slack_ns,0.092742
mbrec,synth_cells,66660
mbrec,timed_endpoints,49261
mbrec,wire_length_um,5.0152e+06
