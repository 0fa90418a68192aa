name,figure,value
dms,bench_latency_clocks,3097
dms,bench_latency_spread_clocks,0
dms,bench_row_clocks,960
dms,cell_area_um2,685197
dms,core_area_um2,5.89898e+06
dms,die_area_um2,5.94071e+06
dms,excepted_endpoints,0
dms,exceptions,4
dms,hold_slack_ns,0.084343
dms,period_ns,9.62
dms,power_mw,36.5282
dms,setup_slack_ns,1.71439
dms,synth_cells,33602
dms,timed_endpoints,24564
dms,wire_length_um,3.21031e+06
dms_fast,bench_latency_clocks,3097
dms_fast,bench_latency_spread_clocks,0
dms_fast,bench_row_clocks,960
dms_fast,cell_area_um2,685197
dms_fast,core_area_um2,5.89898e+06
dms_fast,die_area_um2,5.94071e+06
dms_fast,excepted_endpoints,0
dms_fast,exceptions,4
dms_fast,hold_slack_ns,0.084343
dms_fast,period_ns,8.016
dms_fast,power_mw,43.8347
dms_fast,setup_slack_ns,0.110393
dms_fast,synth_cells,33602
dms_fast,timed_endpoints,24564
dms_fast,wire_length_um,3.21031e+06
