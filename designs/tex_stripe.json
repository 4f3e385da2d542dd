{
  "top": "tex_stripe",
  "files": [
    "rtl/tex_pkg.sv",
    "rtl/tex_sync.sv",
    "rtl/tex_reset_sync.sv",
    "rtl/tex_clock_gate.sv",
    "rtl/tex_sram_1p_256x16.sv",
    "rtl/tex_sram_1p_256x48.sv",
    "rtl/tex_sram_2p_256x32.sv",
    "rtl/tex_stripe_bist.sv",
    "rtl/tex_stripe_config.sv",
    "rtl/tex_stripe_intake.sv",
    "rtl/tex_stripe_lane_control.sv",
    "rtl/tex_stripe_lanes.sv",
    "rtl/tex_stripe_well_accumulator.sv",
    "rtl/tex_stripe_edge_bank.sv",
    "rtl/tex_stripe_result.sv",
    "rtl/tex_stripe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.407,
      "target_ns": 7.407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tex_top_tb",
    "instance": "dut.u_stripe_1",
    "files": [
      "rtl/tex_top_resets.sv",
      "rtl/tex_top_pass_through.sv",
      "rtl/tex_top_ahb_bridge.sv",
      "rtl/tex_top_config_bus.sv",
      "rtl/tex_top_config_stage.sv",
      "rtl/tex_top_mbist.sv",
      "rtl/tex_top_jtag_tap.sv",
      "rtl/tex_top_pixel_distributor.sv",
      "rtl/tex_top_trace_merge.sv",
      "rtl/tex_top_trace_fifo.sv",
      "rtl/tex_top.sv",
      "tb/tex_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=frames",
      "+test=stalls",
      "+test=config,map_write",
      "+test=reset_clk",
      "+test=reset_ahb",
      "+test=reset_min,reset_hold",
      "+test=bist",
      "+test=jtag",
      "+test=vectors",
      "+test=edges"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tex_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/stripe/config.mk",
    "sdc": [
      "constraints/tex_stripe/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
