name,figure,value
ekf_lane,bench_block_cycles,96
ekf_lane,cell_area_um2,4808.57
ekf_lane,core_area_um2,9542.55
ekf_lane,die_area_um2,9733.37
ekf_lane,excepted_endpoints,0
ekf_lane,exceptions,1
ekf_lane,hold_slack_ns,0.005552
ekf_lane,period_ns,0.909
ekf_lane,power_mw,30.7298
ekf_lane,setup_slack_ns,0.028506
ekf_lane,synth_cells,31799
ekf_lane,timed_endpoints,13846
ekf_lane,wire_length_um,193192
