name,figure,value
tsb,bench_cycles,3631
tsb,bench_samples_per_cycle,16
tsb,bench_workload_from_ns,236
tsb,bench_workload_to_ns,2306
tsb,cell_area_um2,2036.33
tsb,core_area_um2,42985.3
tsb,die_area_um2,43460.1
tsb,excepted_endpoints,210
tsb,exceptions,9
tsb,hold_slack_ns,0.010097
tsb,max_delays_ns,2.4
tsb,period_ns,0.8889
tsb,power_mw,154.886
tsb,setup_slack_ns,0.056557
tsb,synth_cells,9717
tsb,timed_endpoints,16599
tsb,wire_length_um,179217
tsb_1250,bench_cycles,3631
tsb_1250,bench_samples_per_cycle,16
tsb_1250,bench_workload_from_ns,213
tsb_1250,bench_workload_to_ns,2078
tsb_1250,cell_area_um2,2036.33
tsb_1250,core_area_um2,42985.3
tsb_1250,die_area_um2,43460.1
tsb_1250,excepted_endpoints,210
tsb_1250,exceptions,9
tsb_1250,hold_slack_ns,0.010097
tsb_1250,max_delays_ns,2.4
tsb_1250,period_ns,0.8
tsb_1250,power_mw,171.837
tsb_1250,setup_slack_ns,0.035107
tsb_1250,synth_cells,9717
tsb_1250,timed_endpoints,16599
tsb_1250,wire_length_um,179217
tsb_lane,bench_cycles,3631
tsb_lane,bench_samples_per_cycle,16
tsb_lane,bench_workload_from_ns,236
tsb_lane,bench_workload_to_ns,2306
tsb_lane,cell_area_um2,3252.81
tsb_lane,core_area_um2,5300.24
tsb_lane,die_area_um2,5530.37
tsb_lane,excepted_endpoints,246
tsb_lane,exceptions,9
tsb_lane,hold_slack_ns,0.00918
tsb_lane,max_delays_ns,0.4
tsb_lane,period_ns,0.8889
tsb_lane,power_mw,10.1372
tsb_lane,setup_slack_ns,0.042673
tsb_lane,synth_cells,17297
tsb_lane,timed_endpoints,18514
tsb_lane,wire_length_um,84939.8
tsb_lane_1250,bench_cycles,3631
tsb_lane_1250,bench_samples_per_cycle,16
tsb_lane_1250,bench_workload_from_ns,213
tsb_lane_1250,bench_workload_to_ns,2078
tsb_lane_1250,cell_area_um2,3252.81
tsb_lane_1250,core_area_um2,5300.24
tsb_lane_1250,die_area_um2,5530.37
tsb_lane_1250,excepted_endpoints,246
tsb_lane_1250,exceptions,9
tsb_lane_1250,hold_slack_ns,0.00918
tsb_lane_1250,max_delays_ns,0.4
tsb_lane_1250,period_ns,0.8
tsb_lane_1250,power_mw,11.2479
tsb_lane_1250,setup_slack_ns,0.039942
tsb_lane_1250,synth_cells,17297
tsb_lane_1250,timed_endpoints,18514
tsb_lane_1250,wire_length_um,84939.8
