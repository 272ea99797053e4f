{
  "top": "morecambe_ice",
  "files": [
    "rtl/ice_pkg.sv",
    "rtl/ice_booth_multiplier.sv",
    "rtl/ice_clock_gate.sv",
    "rtl/ice_error_unit.sv",
    "rtl/ice_evaluation_controller.sv",
    "rtl/ice_gain_unit.sv",
    "rtl/ice_grid_buffer.sv",
    "rtl/ice_lane.sv",
    "rtl/ice_lane_rounding.sv",
    "rtl/ice_multiply_accumulate.sv",
    "rtl/ice_newton_step.sv",
    "rtl/ice_output_unit.sv",
    "rtl/ice_packet_unit.sv",
    "rtl/ice_position_update.sv",
    "rtl/ice_prefix_adder.sv",
    "rtl/ice_reciprocal.sv",
    "rtl/ice_register_file.sv",
    "rtl/ice_reset_register.sv",
    "rtl/ice_skid_buffer.sv",
    "rtl/ice_sram_256x64.sv",
    "rtl/ice_sram_64x64.sv",
    "rtl/ice_stencil_scheduler.sv",
    "rtl/ice_weight_generator.sv",
    "rtl/ice_xpoint_search.sv",
    "rtl/ice_xpoint_tracker.sv",
    "rtl/morecambe_ice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "morecambe_ice_tb",
    "files": [
      "model/morecambe_ice_model_pkg.sv",
      "tb/morecambe_ice_tb_pkg.sv",
      "tb/morecambe_ice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=bad_packets",
      "+test=backpressure",
      "+test=reset",
      "+test=edges",
      "+test=newton",
      "+test=maps",
      "+test=precision",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/morecambe_ice_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/morecambe_ice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_eval_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
