{
  "top": "ekf_tracker8",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_64x64.sv",
    "rtl/lane/lane_buffer.sv",
    "rtl/lane/lane_derotate.sv",
    "rtl/lane/lane_slicer.sv",
    "rtl/lane/lane_stats.sv",
    "rtl/lane/lane_contrib.sv",
    "rtl/lane/lane_preview.sv",
    "rtl/lane/lane_ctrl.sv",
    "rtl/lane/ekf_lane.sv",
    "rtl/top/band_stage.sv",
    "rtl/top/top_ingress.sv",
    "rtl/top/cfg_parser.sv",
    "rtl/top/reduce_stage.sv",
    "rtl/top/reduce_root.sv",
    "rtl/top/solver_normalize.sv",
    "rtl/top/solver_products.sv",
    "rtl/top/solver_reciprocal.sv",
    "rtl/top/solver_scale.sv",
    "rtl/top/solver_prior.sv",
    "rtl/top/ekf_solver.sv",
    "rtl/top/jones_rebuild.sv",
    "rtl/top/preview_schedule.sv",
    "rtl/top/preview_multiplier.sv",
    "rtl/top/preview_engine.sv",
    "rtl/top/preview_cordic.sv",
    "rtl/top/preview_test.sv",
    "rtl/top/preview_solver.sv",
    "rtl/top/jm_select.sv",
    "rtl/top/jm_broadcast.sv",
    "rtl/top/state_out.sv",
    "rtl/top/ekf_tracker.sv",
    "rtl/tracker8/ekf_tracker8.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ekf_tracker_tb",
    "files": [
      "tb/ekf_tracker_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "defines": {
      "TRACKER_MODULE": "ekf_tracker8"
    },
    "plusargs": [
      "+test=workload_l8",
      "+test=bank_reuse_l8",
      "+test=short_blocks_l8",
      "+test=config_phase_l8",
      "+test=config_readback_l8",
      "+test=lane_disable_l8",
      "+test=reset_l8",
      "+test=rotation_l8,lightning_a_l8,lightning_b_l8,recovery_l8",
      "+test=full_scale_l8",
      "+test=loss_of_signal_l8",
      "+test=forwarding_l8",
      "+test=short_loop_l8,short_before_l8"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ekf_model.py",
  "macros": [
    "fakeregfile_64x64",
    "ekf_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/ekf_tracker.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
