name,figure,value
esposende_fsp,bench_px_per_kcycle,894
esposende_fsp,cell_area_um2,708608
esposende_fsp,core_area_um2,6.91864e+06
esposende_fsp,die_area_um2,6.95548e+06
esposende_fsp,excepted_endpoints,452
esposende_fsp,exceptions,12
esposende_fsp,hold_slack_ns,0.105853
esposende_fsp,max_delays_ns,26.666
esposende_fsp,period_ns,6.666
esposende_fsp,power_mw,260.537
esposende_fsp,setup_slack_ns,0.125876
esposende_fsp,synth_cells,17574
esposende_fsp,timed_endpoints,34750
esposende_fsp,wire_length_um,2.52105e+06
fsp_engine,bench_cycles,4591
fsp_engine,cell_area_um2,625377
fsp_engine,core_area_um2,1.39458e+06
fsp_engine,die_area_um2,1.41509e+06
fsp_engine,excepted_endpoints,0
fsp_engine,exceptions,4
fsp_engine,hold_slack_ns,0.113562
fsp_engine,period_ns,6.666
fsp_engine,power_mw,56.8027
fsp_engine,setup_slack_ns,0.099089
fsp_engine,synth_cells,25759
fsp_engine,timed_endpoints,24486
fsp_engine,wire_length_um,2.1344e+06
