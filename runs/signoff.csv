name,figure,value
rxdsp_lane,bench_slew_backward_slips_a,6
rxdsp_lane,bench_slew_backward_slips_b,3
rxdsp_lane,bench_slew_backward_slips_c,1
rxdsp_lane,bench_slew_backward_slips_d,3
rxdsp_lane,bench_slew_fill_max_a,21
rxdsp_lane,bench_slew_fill_max_b,21
rxdsp_lane,bench_slew_fill_max_c,19
rxdsp_lane,bench_slew_fill_max_d,21
rxdsp_lane,bench_slew_fill_min_a,12
rxdsp_lane,bench_slew_fill_min_b,16
rxdsp_lane,bench_slew_fill_min_c,13
rxdsp_lane,bench_slew_fill_min_d,13
rxdsp_lane,bench_slew_forward_slips_a,52
rxdsp_lane,bench_slew_forward_slips_b,49
rxdsp_lane,bench_slew_forward_slips_c,54
rxdsp_lane,bench_slew_forward_slips_d,56
rxdsp_lane,bench_slew_latency_end_cycles,40
rxdsp_lane,bench_slew_latency_start_cycles,40
rxdsp_lane,bench_throughput_mbps,1000
rxdsp_lane,cell_area_um2,383343
rxdsp_lane,core_area_um2,901737
rxdsp_lane,die_area_um2,906456
rxdsp_lane,excepted_endpoints,5482
rxdsp_lane,exceptions,19
rxdsp_lane,hold_slack_ns,0.005942
rxdsp_lane,max_delays_ns,7.9
rxdsp_lane,period_ns,8
rxdsp_lane,power_mw,30.2237
rxdsp_lane,setup_slack_ns,0.077851
rxdsp_lane,synth_cells,20861
rxdsp_lane,timed_endpoints,12723
rxdsp_lane,wire_length_um,962660
rxdsp_lane_eco2,bench_slew_backward_slips_a,6
rxdsp_lane_eco2,bench_slew_backward_slips_b,3
rxdsp_lane_eco2,bench_slew_backward_slips_c,1
rxdsp_lane_eco2,bench_slew_backward_slips_d,3
rxdsp_lane_eco2,bench_slew_fill_max_a,21
rxdsp_lane_eco2,bench_slew_fill_max_b,21
rxdsp_lane_eco2,bench_slew_fill_max_c,19
rxdsp_lane_eco2,bench_slew_fill_max_d,21
rxdsp_lane_eco2,bench_slew_fill_min_a,12
rxdsp_lane_eco2,bench_slew_fill_min_b,16
rxdsp_lane_eco2,bench_slew_fill_min_c,13
rxdsp_lane_eco2,bench_slew_fill_min_d,13
rxdsp_lane_eco2,bench_slew_forward_slips_a,52
rxdsp_lane_eco2,bench_slew_forward_slips_b,49
rxdsp_lane_eco2,bench_slew_forward_slips_c,54
rxdsp_lane_eco2,bench_slew_forward_slips_d,56
rxdsp_lane_eco2,bench_slew_latency_end_cycles,38
rxdsp_lane_eco2,bench_slew_latency_start_cycles,38
rxdsp_lane_eco2,bench_throughput_mbps,1000
rxdsp_lane_eco2,cell_area_um2,378446
rxdsp_lane_eco2,core_area_um2,901737
rxdsp_lane_eco2,die_area_um2,906456
rxdsp_lane_eco2,excepted_endpoints,5446
rxdsp_lane_eco2,exceptions,19
rxdsp_lane_eco2,hold_slack_ns,0.00149
rxdsp_lane_eco2,max_delays_ns,8.5
rxdsp_lane_eco2,period_ns,8
rxdsp_lane_eco2,power_mw,29.7665
rxdsp_lane_eco2,setup_slack_ns,0.288443
rxdsp_lane_eco2,synth_cells,20830
rxdsp_lane_eco2,timed_endpoints,13245
rxdsp_lane_eco2,wire_length_um,959054
rxdsp_lane_narrow,bench_slew_backward_slips_a,6
rxdsp_lane_narrow,bench_slew_backward_slips_b,3
rxdsp_lane_narrow,bench_slew_backward_slips_c,1
rxdsp_lane_narrow,bench_slew_backward_slips_d,3
rxdsp_lane_narrow,bench_slew_fill_max_a,21
rxdsp_lane_narrow,bench_slew_fill_max_b,21
rxdsp_lane_narrow,bench_slew_fill_max_c,19
rxdsp_lane_narrow,bench_slew_fill_max_d,21
rxdsp_lane_narrow,bench_slew_fill_min_a,12
rxdsp_lane_narrow,bench_slew_fill_min_b,16
rxdsp_lane_narrow,bench_slew_fill_min_c,13
rxdsp_lane_narrow,bench_slew_fill_min_d,13
rxdsp_lane_narrow,bench_slew_forward_slips_a,52
rxdsp_lane_narrow,bench_slew_forward_slips_b,49
rxdsp_lane_narrow,bench_slew_forward_slips_c,54
rxdsp_lane_narrow,bench_slew_forward_slips_d,56
rxdsp_lane_narrow,bench_slew_latency_end_cycles,40
rxdsp_lane_narrow,bench_slew_latency_start_cycles,40
rxdsp_lane_narrow,bench_throughput_mbps,1000
rxdsp_lane_narrow,cell_area_um2,377426
rxdsp_lane_narrow,core_area_um2,902366
rxdsp_lane_narrow,die_area_um2,906293
rxdsp_lane_narrow,excepted_endpoints,5482
rxdsp_lane_narrow,exceptions,19
rxdsp_lane_narrow,hold_slack_ns,0.02092
rxdsp_lane_narrow,max_delays_ns,7.9
rxdsp_lane_narrow,period_ns,8
rxdsp_lane_narrow,power_mw,30.3356
rxdsp_lane_narrow,setup_slack_ns,0.048024
rxdsp_lane_narrow,synth_cells,20872
rxdsp_lane_narrow,timed_endpoints,12723
rxdsp_lane_narrow,wire_length_um,962786
rxdsp_top,bench_slew_backward_slips_a,6
rxdsp_top,bench_slew_backward_slips_b,3
rxdsp_top,bench_slew_backward_slips_c,1
rxdsp_top,bench_slew_backward_slips_d,3
rxdsp_top,bench_slew_fill_max_a,21
rxdsp_top,bench_slew_fill_max_b,21
rxdsp_top,bench_slew_fill_max_c,19
rxdsp_top,bench_slew_fill_max_d,21
rxdsp_top,bench_slew_fill_min_a,12
rxdsp_top,bench_slew_fill_min_b,16
rxdsp_top,bench_slew_fill_min_c,13
rxdsp_top,bench_slew_fill_min_d,13
rxdsp_top,bench_slew_forward_slips_a,52
rxdsp_top,bench_slew_forward_slips_b,49
rxdsp_top,bench_slew_forward_slips_c,54
rxdsp_top,bench_slew_forward_slips_d,56
rxdsp_top,bench_slew_latency_end_cycles,40
rxdsp_top,bench_slew_latency_start_cycles,40
rxdsp_top,bench_throughput_mbps,1000
rxdsp_top,cell_area_um2,514567
rxdsp_top,core_area_um2,4.44965e+06
rxdsp_top,die_area_um2,4.44965e+06
rxdsp_top,excepted_endpoints,7460
rxdsp_top,exceptions,25
rxdsp_top,hold_slack_ns,0.02124
rxdsp_top,max_delays_ns,7.4
rxdsp_top,period_ns,8
rxdsp_top,power_mw,145.317
rxdsp_top,setup_slack_ns,0.091833
rxdsp_top,synth_cells,27304
rxdsp_top,timed_endpoints,17517
rxdsp_top,wire_length_um,1.96245e+06
rxdsp_top_eco1,bench_slew_backward_slips_a,6
rxdsp_top_eco1,bench_slew_backward_slips_b,3
rxdsp_top_eco1,bench_slew_backward_slips_c,1
rxdsp_top_eco1,bench_slew_backward_slips_d,3
rxdsp_top_eco1,bench_slew_fill_max_a,21
rxdsp_top_eco1,bench_slew_fill_max_b,21
rxdsp_top_eco1,bench_slew_fill_max_c,19
rxdsp_top_eco1,bench_slew_fill_max_d,21
rxdsp_top_eco1,bench_slew_fill_min_a,12
rxdsp_top_eco1,bench_slew_fill_min_b,16
rxdsp_top_eco1,bench_slew_fill_min_c,13
rxdsp_top_eco1,bench_slew_fill_min_d,13
rxdsp_top_eco1,bench_slew_forward_slips_a,52
rxdsp_top_eco1,bench_slew_forward_slips_b,49
rxdsp_top_eco1,bench_slew_forward_slips_c,54
rxdsp_top_eco1,bench_slew_forward_slips_d,56
rxdsp_top_eco1,bench_slew_latency_end_cycles,38
rxdsp_top_eco1,bench_slew_latency_start_cycles,38
rxdsp_top_eco1,bench_throughput_mbps,1000
rxdsp_top_eco1,cell_area_um2,491076
rxdsp_top_eco1,core_area_um2,4.44965e+06
rxdsp_top_eco1,die_area_um2,4.44965e+06
rxdsp_top_eco1,excepted_endpoints,7466
rxdsp_top_eco1,exceptions,25
rxdsp_top_eco1,hold_slack_ns,0.09331
rxdsp_top_eco1,max_delays_ns,7.4
rxdsp_top_eco1,period_ns,8
rxdsp_top_eco1,power_mw,165.497
rxdsp_top_eco1,setup_slack_ns,0.394214
rxdsp_top_eco1,synth_cells,25549
rxdsp_top_eco1,timed_endpoints,17695
rxdsp_top_eco1,wire_length_um,1.77501e+06
rxdsp_top_eco2,bench_slew_backward_slips_a,6
rxdsp_top_eco2,bench_slew_backward_slips_b,3
rxdsp_top_eco2,bench_slew_backward_slips_c,1
rxdsp_top_eco2,bench_slew_backward_slips_d,3
rxdsp_top_eco2,bench_slew_fill_max_a,21
rxdsp_top_eco2,bench_slew_fill_max_b,21
rxdsp_top_eco2,bench_slew_fill_max_c,19
rxdsp_top_eco2,bench_slew_fill_max_d,21
rxdsp_top_eco2,bench_slew_fill_min_a,12
rxdsp_top_eco2,bench_slew_fill_min_b,16
rxdsp_top_eco2,bench_slew_fill_min_c,13
rxdsp_top_eco2,bench_slew_fill_min_d,13
rxdsp_top_eco2,bench_slew_forward_slips_a,52
rxdsp_top_eco2,bench_slew_forward_slips_b,49
rxdsp_top_eco2,bench_slew_forward_slips_c,54
rxdsp_top_eco2,bench_slew_forward_slips_d,56
rxdsp_top_eco2,bench_slew_latency_end_cycles,38
rxdsp_top_eco2,bench_slew_latency_start_cycles,38
rxdsp_top_eco2,bench_throughput_mbps,1000
rxdsp_top_eco2,cell_area_um2,499361
rxdsp_top_eco2,core_area_um2,4.44965e+06
rxdsp_top_eco2,die_area_um2,4.44965e+06
rxdsp_top_eco2,excepted_endpoints,7466
rxdsp_top_eco2,exceptions,25
rxdsp_top_eco2,hold_slack_ns,0.026756
rxdsp_top_eco2,max_delays_ns,7.4
rxdsp_top_eco2,period_ns,8
rxdsp_top_eco2,power_mw,142.898
rxdsp_top_eco2,setup_slack_ns,0.048147
rxdsp_top_eco2,synth_cells,25477
rxdsp_top_eco2,timed_endpoints,17712
rxdsp_top_eco2,wire_length_um,1.82816e+06
rxdsp_top_narrow,bench_slew_backward_slips_a,6
rxdsp_top_narrow,bench_slew_backward_slips_b,3
rxdsp_top_narrow,bench_slew_backward_slips_c,1
rxdsp_top_narrow,bench_slew_backward_slips_d,3
rxdsp_top_narrow,bench_slew_fill_max_a,21
rxdsp_top_narrow,bench_slew_fill_max_b,21
rxdsp_top_narrow,bench_slew_fill_max_c,19
rxdsp_top_narrow,bench_slew_fill_max_d,21
rxdsp_top_narrow,bench_slew_fill_min_a,12
rxdsp_top_narrow,bench_slew_fill_min_b,16
rxdsp_top_narrow,bench_slew_fill_min_c,13
rxdsp_top_narrow,bench_slew_fill_min_d,13
rxdsp_top_narrow,bench_slew_forward_slips_a,52
rxdsp_top_narrow,bench_slew_forward_slips_b,49
rxdsp_top_narrow,bench_slew_forward_slips_c,54
rxdsp_top_narrow,bench_slew_forward_slips_d,56
rxdsp_top_narrow,bench_slew_latency_end_cycles,40
rxdsp_top_narrow,bench_slew_latency_start_cycles,40
rxdsp_top_narrow,bench_throughput_mbps,1000
rxdsp_top_narrow,cell_area_um2,504721
rxdsp_top_narrow,core_area_um2,4.44528e+06
rxdsp_top_narrow,die_area_um2,4.44528e+06
rxdsp_top_narrow,excepted_endpoints,7462
rxdsp_top_narrow,exceptions,25
rxdsp_top_narrow,hold_slack_ns,0.054641
rxdsp_top_narrow,max_delays_ns,7.4
rxdsp_top_narrow,period_ns,8
rxdsp_top_narrow,power_mw,144.077
rxdsp_top_narrow,setup_slack_ns,0.007438
rxdsp_top_narrow,synth_cells,27441
rxdsp_top_narrow,timed_endpoints,17517
rxdsp_top_narrow,wire_length_um,1.56603e+06
