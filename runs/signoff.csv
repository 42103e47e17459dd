name,figure,value
fsp_engine,bench_cycles,4591
fsp_engine,cell_area_um2,625680
fsp_engine,core_area_um2,1.60685e+06
fsp_engine,die_area_um2,1.62888e+06
fsp_engine,excepted_endpoints,0
fsp_engine,exceptions,4
fsp_engine,hold_slack_ns,0.105616
fsp_engine,period_ns,6.666
fsp_engine,power_mw,57.3788
fsp_engine,setup_slack_ns,0.090589
fsp_engine,synth_cells,25759
fsp_engine,timed_endpoints,24486
fsp_engine,wire_length_um,2.28153e+06
