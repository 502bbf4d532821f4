{
  "top": "ekf_tracker",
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
    "rtl/top/ekf_tracker.sv"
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
    "plusargs": [
      "+test=workload",
      "+test=config_readback",
      "+test=rotation,lightning_a,lightning_b,recovery",
      "+test=lane_disable",
      "+test=config_phase",
      "+test=short_blocks",
      "+test=full_scale",
      "+test=loss_of_signal",
      "+test=forwarding",
      "+test=reset",
      "+test=short_loop,short_before",
      "+test=reset_in_loop"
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
