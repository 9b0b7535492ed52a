name,figure,value
rxdsp_lane,bench_throughput_mbps,1000
rxdsp_lane,cell_area_um2,366108
rxdsp_lane,core_area_um2,906456
rxdsp_lane,die_area_um2,906456
rxdsp_lane,excepted_endpoints,190
rxdsp_lane,exceptions,18
rxdsp_lane,hold_slack_ns,0.03052
rxdsp_lane,max_delays_ns,7
rxdsp_lane,period_ns,8
rxdsp_lane,power_mw,33.2247
rxdsp_lane,setup_slack_ns,0.267347
rxdsp_lane,synth_cells,19844
rxdsp_lane,timed_endpoints,13228
rxdsp_lane,wire_length_um,942823
rxdsp_top,bench_throughput_mbps,1000
rxdsp_top,cell_area_um2,466660
rxdsp_top,core_area_um2,4.44965e+06
rxdsp_top,die_area_um2,4.44965e+06
rxdsp_top,excepted_endpoints,780
rxdsp_top,exceptions,23
rxdsp_top,hold_slack_ns,0.019811
rxdsp_top,max_delays_ns,4
rxdsp_top,period_ns,8
rxdsp_top,power_mw,166.149
rxdsp_top,setup_slack_ns,0.152572
rxdsp_top,synth_cells,25414
rxdsp_top,timed_endpoints,17251
rxdsp_top,wire_length_um,1.81263e+06
