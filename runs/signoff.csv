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
