name,figure,value
dms,bench_latency_clocks,3097
dms,bench_latency_spread_clocks,0
dms,bench_row_clocks,960
dms,cell_area_um2,635359
dms,core_area_um2,5.89898e+06
dms,die_area_um2,5.94071e+06
dms,excepted_endpoints,0
dms,exceptions,4
dms,hold_slack_ns,0.078106
dms,period_ns,9.62
dms,power_mw,40.0472
dms,setup_slack_ns,1.44212
dms,synth_cells,31527
dms,timed_endpoints,22908
dms,wire_length_um,2.27163e+06
