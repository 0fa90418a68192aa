name,figure,value
dms,bench_latency_clocks,3097
dms,bench_latency_spread_clocks,0
dms,bench_row_clocks,960
dms,cell_area_um2,667618
dms,core_area_um2,5.89898e+06
dms,die_area_um2,5.94071e+06
dms,excepted_endpoints,0
dms,exceptions,4
dms,hold_slack_ns,0.069193
dms,period_ns,9.62
dms,power_mw,36.5275
dms,setup_slack_ns,0.5406
dms,synth_cells,32700
dms,timed_endpoints,24054
dms,wire_length_um,2.48635e+06
dms_eco,bench_latency_clocks,3097
dms_eco,bench_latency_spread_clocks,0
dms_eco,bench_row_clocks,960
dms_eco,cell_area_um2,669813
dms_eco,core_area_um2,5.89898e+06
dms_eco,die_area_um2,5.94071e+06
dms_eco,excepted_endpoints,0
dms_eco,exceptions,4
dms_eco,hold_slack_ns,0.069643
dms_eco,period_ns,9.62
dms_eco,power_mw,36.5756
dms_eco,setup_slack_ns,0.574815
dms_eco,synth_cells,32748
dms_eco,timed_endpoints,24054
dms_eco,wire_length_um,2.50651e+06
