name,figure,value
twc_lane,bench_cycles_per_line,625
twc_lane,bench_latency_cycles,5012
twc_lane,bench_latency_spread_cycles,0
twc_lane,cell_area_um2,498878
twc_lane,core_area_um2,1.86941e+06
twc_lane,die_area_um2,1.88441e+06
twc_lane,excepted_endpoints,1106
twc_lane,exceptions,9
twc_lane,hold_slack_ns,0.02348
twc_lane,max_delays_ns,30
twc_lane,period_ns,10
twc_lane,power_mw,18.4762
twc_lane,setup_slack_ns,0.664108
twc_lane,synth_cells,17231
twc_lane,timed_endpoints,24930
twc_lane,wire_length_um,2.00558e+06
twc_top,bench_cycles_per_line,625
twc_top,bench_latency_cycles,5012
twc_top,bench_latency_spread_cycles,0
twc_top,cell_area_um2,136470
twc_top,core_area_um2,8.65815e+06
twc_top,die_area_um2,8.78576e+06
twc_top,excepted_endpoints,750
twc_top,exceptions,15
twc_top,hold_slack_ns,0.158542
twc_top,max_delays_ns,30
twc_top,period_ns,10
twc_top,power_mw,82.8423
twc_top,setup_slack_ns,0.879733
twc_top,synth_cells,2147
twc_top,timed_endpoints,6681
twc_top,wire_length_um,559446
