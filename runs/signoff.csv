name,figure,value
twc_lane,bench_cycles_per_line,625
twc_lane,bench_latency_cycles,5012
twc_lane,bench_latency_spread_cycles,0
twc_lane,cell_area_um2,536402
twc_lane,core_area_um2,1.86941e+06
twc_lane,die_area_um2,1.88441e+06
twc_lane,excepted_endpoints,908
twc_lane,exceptions,10
twc_lane,hold_slack_ns,0.050424
twc_lane,max_delays_ns,10
twc_lane,period_ns,10
twc_lane,power_mw,24.9425
twc_lane,setup_slack_ns,0.302745
twc_lane,synth_cells,17003
twc_lane,timed_endpoints,19672
twc_lane,wire_length_um,2.08628e+06
twc_top,bench_cycles_per_line,625
twc_top,bench_latency_cycles,5012
twc_top,bench_latency_spread_cycles,0
twc_top,cell_area_um2,106643
twc_top,core_area_um2,8.65815e+06
twc_top,die_area_um2,8.78576e+06
twc_top,excepted_endpoints,572
twc_top,exceptions,16
twc_top,hold_slack_ns,0.169178
twc_top,max_delays_ns,30
twc_top,period_ns,10
twc_top,power_mw,108.001
twc_top,setup_slack_ns,2.38577
twc_top,synth_cells,2048
twc_top,timed_endpoints,5350
twc_top,wire_length_um,540162
