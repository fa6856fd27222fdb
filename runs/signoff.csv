name,figure,value
tda,bench_close_latency_cycles,145
tda,bench_fill_close_latency_cycles,986
tda,bench_fill_event_cycles,1757
tda,bench_lanes,2
tda,bench_line_event_cycles,1757
tda,cell_area_um2,488948
tda,close_latency,145
tda,core_area_um2,8.09858e+06
tda,die_area_um2,8.21854e+06
tda,excepted_endpoints,7166
tda,exceptions,16
tda,hold_slack_ns,0.098337
tda,line_event_cycles,1757
tda,max_delays_ns,32.5
tda,period_ns,12.5
tda,power_mw,125.749
tda,setup_slack_ns,1.98416
tda,synth_cells,30277
tda,timed_endpoints,39980
tda,wire_length_um,2.32674e+06
tda_100,bench_close_latency_cycles,145
tda_100,bench_fill_close_latency_cycles,986
tda_100,bench_fill_event_cycles,1757
tda_100,bench_lanes,2
tda_100,bench_line_event_cycles,1757
tda_100,cell_area_um2,500312
tda_100,close_latency,145
tda_100,core_area_um2,8.09858e+06
tda_100,die_area_um2,8.21854e+06
tda_100,excepted_endpoints,7166
tda_100,exceptions,16
tda_100,hold_slack_ns,0.083541
tda_100,line_event_cycles,1757
tda_100,max_delays_ns,30
tda_100,period_ns,10
tda_100,power_mw,143.616
tda_100,setup_slack_ns,0.317224
tda_100,synth_cells,32304
tda_100,timed_endpoints,39980
tda_100,wire_length_um,2.25493e+06
tda_100_eco3,bench_close_latency_cycles,145
tda_100_eco3,bench_fill_close_latency_cycles,986
tda_100_eco3,bench_fill_event_cycles,1757
tda_100_eco3,bench_lanes,2
tda_100_eco3,bench_line_event_cycles,1757
tda_100_eco3,cell_area_um2,500312
tda_100_eco3,close_latency,145
tda_100_eco3,core_area_um2,8.09858e+06
tda_100_eco3,die_area_um2,8.21854e+06
tda_100_eco3,excepted_endpoints,7170
tda_100_eco3,exceptions,16
tda_100_eco3,hold_slack_ns,0.083541
tda_100_eco3,line_event_cycles,1757
tda_100_eco3,max_delays_ns,30
tda_100_eco3,period_ns,10
tda_100_eco3,power_mw,143.651
tda_100_eco3,setup_slack_ns,0.316029
tda_100_eco3,synth_cells,32177
tda_100_eco3,timed_endpoints,40000
tda_100_eco3,wire_length_um,2.26136e+06
tda_eco1,bench_close_latency_cycles,145
tda_eco1,bench_fill_close_latency_cycles,986
tda_eco1,bench_fill_event_cycles,1757
tda_eco1,bench_lanes,2
tda_eco1,bench_line_event_cycles,1757
tda_eco1,cell_area_um2,489717
tda_eco1,close_latency,145
tda_eco1,core_area_um2,8.09858e+06
tda_eco1,die_area_um2,8.21854e+06
tda_eco1,excepted_endpoints,7166
tda_eco1,exceptions,16
tda_eco1,hold_slack_ns,0.098337
tda_eco1,line_event_cycles,1757
tda_eco1,max_delays_ns,32.5
tda_eco1,period_ns,12.5
tda_eco1,power_mw,125.754
tda_eco1,setup_slack_ns,1.7589
tda_eco1,synth_cells,30704
tda_eco1,timed_endpoints,39980
tda_eco1,wire_length_um,2.3301e+06
tda_eco2,bench_close_latency_cycles,145
tda_eco2,bench_fill_close_latency_cycles,986
tda_eco2,bench_fill_event_cycles,1757
tda_eco2,bench_lanes,2
tda_eco2,bench_line_event_cycles,1757
tda_eco2,cell_area_um2,490030
tda_eco2,close_latency,145
tda_eco2,core_area_um2,8.09858e+06
tda_eco2,die_area_um2,8.21854e+06
tda_eco2,excepted_endpoints,7166
tda_eco2,exceptions,16
tda_eco2,hold_slack_ns,0.098337
tda_eco2,line_event_cycles,1757
tda_eco2,max_delays_ns,32.5
tda_eco2,period_ns,12.5
tda_eco2,power_mw,125.776
tda_eco2,setup_slack_ns,0.705297
tda_eco2,synth_cells,30948
tda_eco2,timed_endpoints,39980
tda_eco2,wire_length_um,2.33125e+06
