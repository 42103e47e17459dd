name,figure,value
esposende_fsp,bench_px_per_kcycle,891
esposende_fsp,cell_area_um2,703261
esposende_fsp,core_area_um2,6.60026e+06
esposende_fsp,die_area_um2,6.63653e+06
esposende_fsp,excepted_endpoints,454
esposende_fsp,exceptions,12
esposende_fsp,hold_slack_ns,0.071615
esposende_fsp,max_delays_ns,25.555
esposende_fsp,own_logic_energy_nj,17464.9
esposende_fsp,period_ns,5.555
esposende_fsp,power_mw,206.483
esposende_fsp,setup_slack_ns,0.00506
esposende_fsp,synth_cells,17396
esposende_fsp,timed_endpoints,35189
esposende_fsp,wire_length_um,2.67663e+06
fsp_engine,bench_cycles,4591
fsp_engine,cell_area_um2,570678
fsp_engine,core_area_um2,1.31643e+06
fsp_engine,die_area_um2,1.33647e+06
fsp_engine,excepted_endpoints,0
fsp_engine,exceptions,4
fsp_engine,hold_slack_ns,0.067569
fsp_engine,period_ns,5.555
fsp_engine,power_mw,45.1526
fsp_engine,setup_slack_ns,0.020499
fsp_engine,synth_cells,25341
fsp_engine,timed_endpoints,21260
fsp_engine,wire_length_um,1.94399e+06
