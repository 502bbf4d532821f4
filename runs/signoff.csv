name,figure,value
ekf_lane,bench_block_cycles,96
ekf_lane,cell_area_um2,5599.51
ekf_lane,core_area_um2,11065.9
ekf_lane,die_area_um2,11274.4
ekf_lane,excepted_endpoints,0
ekf_lane,exceptions,2
ekf_lane,hold_slack_ns,0.011133
ekf_lane,period_ns,0.909
ekf_lane,power_mw,31.7553
ekf_lane,setup_slack_ns,0.014657
ekf_lane,synth_cells,37004
ekf_lane,timed_endpoints,17188
ekf_lane,wire_length_um,217545
ekf_lane_eco,bench_block_cycles,96
ekf_lane_eco,cell_area_um2,5927.46
ekf_lane_eco,core_area_um2,11065.9
ekf_lane_eco,die_area_um2,11274.4
ekf_lane_eco,excepted_endpoints,0
ekf_lane_eco,exceptions,2
ekf_lane_eco,hold_slack_ns,0.011577
ekf_lane_eco,period_ns,0.909
ekf_lane_eco,power_mw,32.9422
ekf_lane_eco,setup_slack_ns,0.012781
ekf_lane_eco,synth_cells,37004
ekf_lane_eco,timed_endpoints,17188
ekf_lane_eco,wire_length_um,231552
ekf_tracker,bench_block_cycles,96
ekf_tracker,cell_area_um2,13506.1
ekf_tracker,core_area_um2,123956
ekf_tracker,die_area_um2,125079
ekf_tracker,excepted_endpoints,0
ekf_tracker,exceptions,2
ekf_tracker,hold_slack_ns,0.012097
ekf_tracker,period_ns,0.909
ekf_tracker,power_mw,198.167
ekf_tracker,setup_slack_ns,0.010055
ekf_tracker,synth_cells,79714
ekf_tracker,timed_endpoints,48247
ekf_tracker,wire_length_um,948768
ekf_tracker8,bench_block_cycles,96
ekf_tracker8,cell_area_um2,10957.4
ekf_tracker8,core_area_um2,163147
ekf_tracker8,die_area_um2,164436
ekf_tracker8,excepted_endpoints,0
ekf_tracker8,exceptions,2
ekf_tracker8,hold_slack_ns,0.006904
ekf_tracker8,period_ns,0.909
ekf_tracker8,power_mw,260.582
ekf_tracker8,setup_slack_ns,0.007378
ekf_tracker8,synth_cells,61866
ekf_tracker8,timed_endpoints,37013
ekf_tracker8,wire_length_um,905169
ekf_tracker_eco,bench_block_cycles,96
ekf_tracker_eco,cell_area_um2,9577.28
ekf_tracker_eco,core_area_um2,106908
ekf_tracker_eco,die_area_um2,107953
ekf_tracker_eco,excepted_endpoints,0
ekf_tracker_eco,exceptions,2
ekf_tracker_eco,hold_slack_ns,0.009972
ekf_tracker_eco,period_ns,0.909
ekf_tracker_eco,power_mw,195.875
ekf_tracker_eco,setup_slack_ns,0.041642
ekf_tracker_eco,synth_cells,55554
ekf_tracker_eco,timed_endpoints,32867
ekf_tracker_eco,wire_length_um,755960
