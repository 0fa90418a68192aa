name,figure,value
dms,bench_latency_clocks,3097
dms,bench_latency_spread_clocks,0
dms,bench_mbist_backgrounds,2
dms,bench_mbist_clocks,19209
dms,bench_mbist_elements,6
dms,bench_mbist_operations,19200
dms,bench_row_clocks,960
dms,cell_area_um2,695940
dms,core_area_um2,5.89898e+06
dms,die_area_um2,5.94071e+06
dms,excepted_endpoints,16
dms,exceptions,5
dms,hold_slack_ns,0.08505
dms,max_delays_ns,9.62
dms,period_ns,9.62
dms,power_mw,36.1975
dms,setup_slack_ns,1.91288
dms,synth_cells,34174
dms,timed_endpoints,32262
dms,wire_length_um,3.1791e+06
dms_eco,bench_latency_clocks,3097
dms_eco,bench_latency_spread_clocks,0
dms_eco,bench_mbist_backgrounds,2
dms_eco,bench_mbist_clocks,19209
dms_eco,bench_mbist_elements,6
dms_eco,bench_mbist_operations,19200
dms_eco,bench_row_clocks,960
dms_eco,cell_area_um2,719226
dms_eco,core_area_um2,5.89898e+06
dms_eco,die_area_um2,5.94071e+06
dms_eco,excepted_endpoints,16
dms_eco,exceptions,5
dms_eco,hold_slack_ns,0.091268
dms_eco,max_delays_ns,9.62
dms_eco,period_ns,9.62
dms_eco,power_mw,36.6859
dms_eco,setup_slack_ns,1.76141
dms_eco,synth_cells,34159
dms_eco,timed_endpoints,32262
dms_eco,wire_length_um,3.40682e+06
dms_fast,bench_latency_clocks,3097
dms_fast,bench_latency_spread_clocks,0
dms_fast,bench_mbist_backgrounds,2
dms_fast,bench_mbist_clocks,19209
dms_fast,bench_mbist_elements,6
dms_fast,bench_mbist_operations,19200
dms_fast,bench_row_clocks,960
dms_fast,cell_area_um2,695940
dms_fast,core_area_um2,5.89898e+06
dms_fast,die_area_um2,5.94071e+06
dms_fast,excepted_endpoints,16
dms_fast,exceptions,5
dms_fast,hold_slack_ns,0.08505
dms_fast,max_delays_ns,8.016
dms_fast,period_ns,8.016
dms_fast,power_mw,43.4379
dms_fast,setup_slack_ns,0.308881
dms_fast,synth_cells,34174
dms_fast,timed_endpoints,32262
dms_fast,wire_length_um,3.1791e+06
dms_fast_eco,bench_latency_clocks,3097
dms_fast_eco,bench_latency_spread_clocks,0
dms_fast_eco,bench_mbist_backgrounds,2
dms_fast_eco,bench_mbist_clocks,19209
dms_fast_eco,bench_mbist_elements,6
dms_fast_eco,bench_mbist_operations,19200
dms_fast_eco,bench_row_clocks,960
dms_fast_eco,cell_area_um2,719226
dms_fast_eco,core_area_um2,5.89898e+06
dms_fast_eco,die_area_um2,5.94071e+06
dms_fast_eco,excepted_endpoints,16
dms_fast_eco,exceptions,5
dms_fast_eco,hold_slack_ns,0.091268
dms_fast_eco,max_delays_ns,8.016
dms_fast_eco,period_ns,8.016
dms_fast_eco,power_mw,44.0239
dms_fast_eco,setup_slack_ns,0.157413
dms_fast_eco,synth_cells,34159
dms_fast_eco,timed_endpoints,32262
dms_fast_eco,wire_length_um,3.40682e+06
