name,figure,value
twc_lane,bench_cycles_per_line,625
twc_lane,bench_latency_cycles,5012
twc_lane,bench_latency_spread_cycles,0
twc_lane,cell_area_um2,495616
twc_lane,core_area_um2,1.86941e+06
twc_lane,die_area_um2,1.88441e+06
twc_lane,excepted_endpoints,1082
twc_lane,exceptions,9
twc_lane,hold_slack_ns,0.044798
twc_lane,max_delays_ns,30
twc_lane,period_ns,10
twc_lane,power_mw,18.524
twc_lane,setup_slack_ns,0.595399
twc_lane,synth_cells,17231
twc_lane,timed_endpoints,24918
twc_lane,wire_length_um,2.00517e+06
twc_top,bench_cycles_per_line,625
twc_top,bench_latency_cycles,5012
twc_top,bench_latency_spread_cycles,0
twc_top,cell_area_um2,135452
twc_top,core_area_um2,8.65815e+06
twc_top,die_area_um2,8.78576e+06
twc_top,excepted_endpoints,766
twc_top,exceptions,15
twc_top,hold_slack_ns,0.157344
twc_top,max_delays_ns,30
twc_top,period_ns,10
twc_top,power_mw,83.0466
twc_top,setup_slack_ns,0.919136
twc_top,synth_cells,2147
twc_top,timed_endpoints,6689
twc_top,wire_length_um,562231
