name,figure,value
mvc_top,bench_compose_line_cycles,1015
mvc_top,bench_window_line_cycles,2322
mvc_top,cell_area_um2,1.4716e+06
mvc_top,core_area_um2,9.33462e+06
mvc_top,die_area_um2,9.57542e+06
mvc_top,excepted_endpoints,1118
mvc_top,exceptions,18
mvc_top,hold_slack_ns,-0.016919
mvc_top,max_delays_ns,31.801
mvc_top,period_ns,8.333
mvc_top,power_mw,42.9664
mvc_top,setup_slack_ns,0.125327
mvc_top,synth_cells,52676
mvc_top,timed_endpoints,72188
mvc_top,wire_length_um,7.38304e+06
mvc_window,bench_compose_line_cycles,1015
mvc_window,bench_window_line_cycles,2322
mvc_window,cell_area_um2,922503
mvc_window,core_area_um2,1.48305e+06
mvc_window,die_area_um2,1.50668e+06
mvc_window,excepted_endpoints,0
mvc_window,exceptions,3
mvc_window,hold_slack_ns,0.09743
mvc_window,period_ns,8.333
mvc_window,power_mw,28.2421
mvc_window,setup_slack_ns,0.581131
mvc_window,synth_cells,28004
mvc_window,timed_endpoints,47442
mvc_window,wire_length_um,2.74903e+06
