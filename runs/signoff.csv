name,figure,value
tda,bench_close_latency_cycles,145
tda,bench_lanes,2
tda,bench_line_event_cycles,1757
tda,cell_area_um2,488704
tda,close_latency,145
tda,core_area_um2,8.09858e+06
tda,die_area_um2,8.21854e+06
tda,excepted_endpoints,7542
tda,exceptions,16
tda,hold_slack_ns,0.098337
tda,line_event_cycles,1757
tda,max_delays_ns,32.5
tda,period_ns,12.5
tda,power_mw,125.884
tda,setup_slack_ns,1.98416
tda,synth_cells,30688
tda,timed_endpoints,40340
tda,wire_length_um,2.32226e+06
