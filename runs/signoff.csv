name,figure,value
tsb,bench_cycles,3631
tsb,bench_samples_per_cycle,16
tsb,bench_workload_from_ns,236
tsb,bench_workload_to_ns,2306
tsb,cell_area_um2,2040.62
tsb,core_area_um2,42985.3
tsb,die_area_um2,43460.1
tsb,excepted_endpoints,210
tsb,exceptions,9
tsb,hold_slack_ns,0.009104
tsb,max_delays_ns,2.4
tsb,period_ns,0.8889
tsb,power_mw,155.282
tsb,setup_slack_ns,0.073227
tsb,synth_cells,9717
tsb,timed_endpoints,16599
tsb,wire_length_um,180853
tsb_1250,bench_cycles,3631
tsb_1250,bench_samples_per_cycle,16
tsb_1250,bench_workload_from_ns,213
tsb_1250,bench_workload_to_ns,2078
tsb_1250,cell_area_um2,2040.62
tsb_1250,core_area_um2,42985.3
tsb_1250,die_area_um2,43460.1
tsb_1250,excepted_endpoints,210
tsb_1250,exceptions,9
tsb_1250,hold_slack_ns,0.009104
tsb_1250,max_delays_ns,2.4
tsb_1250,period_ns,0.8
tsb_1250,power_mw,172.279
tsb_1250,setup_slack_ns,0.047223
tsb_1250,synth_cells,9717
tsb_1250,timed_endpoints,16599
tsb_1250,wire_length_um,180853
tsb_lane,bench_cycles,3631
tsb_lane,bench_samples_per_cycle,16
tsb_lane,bench_workload_from_ns,236
tsb_lane,bench_workload_to_ns,2306
tsb_lane,cell_area_um2,3279.3
tsb_lane,core_area_um2,5300.24
tsb_lane,die_area_um2,5530.37
tsb_lane,excepted_endpoints,246
tsb_lane,exceptions,9
tsb_lane,hold_slack_ns,0.009928
tsb_lane,max_delays_ns,0.4
tsb_lane,period_ns,0.8889
tsb_lane,power_mw,10.2132
tsb_lane,setup_slack_ns,0.043097
tsb_lane,synth_cells,17284
tsb_lane,timed_endpoints,18510
tsb_lane,wire_length_um,87182
tsb_lane_1250,bench_cycles,3631
tsb_lane_1250,bench_samples_per_cycle,16
tsb_lane_1250,bench_workload_from_ns,213
tsb_lane_1250,bench_workload_to_ns,2078
tsb_lane_1250,cell_area_um2,3279.3
tsb_lane_1250,core_area_um2,5300.24
tsb_lane_1250,die_area_um2,5530.37
tsb_lane_1250,excepted_endpoints,246
tsb_lane_1250,exceptions,9
tsb_lane_1250,hold_slack_ns,0.009928
tsb_lane_1250,max_delays_ns,0.4
tsb_lane_1250,period_ns,0.8
tsb_lane_1250,power_mw,11.333
tsb_lane_1250,setup_slack_ns,0.042765
tsb_lane_1250,synth_cells,17284
tsb_lane_1250,timed_endpoints,18510
tsb_lane_1250,wire_length_um,87182
