{
  "top": "vsb_sync",
  "files": [
    "rtl/sram_512x16.sv",
    "rtl/sram_512x32.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/ref_gen.sv",
    "rtl/seg_corr.sv",
    "rtl/field_sync.sv",
    "rtl/capture.sv",
    "rtl/lane_feed.sv",
    "rtl/lane.sv",
    "rtl/lane_array.sv",
    "rtl/echo_pick.sv",
    "rtl/ghost_sub.sv",
    "rtl/sweep_seq.sv",
    "rtl/est_out.sv",
    "rtl/axil_slave.sv",
    "rtl/regs.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/vsb_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.445,
      "target_ns": 8.445
    },
    {
      "port": "axi_aclk",
      "period_ns": 16.89,
      "target_ns": 16.89
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vsb_sync_tb",
    "files": [
      "model/vsb_model_pkg.sv",
      "tb/vsb_stream_pkg.sv",
      "tb/vsb_channel_pkg.sv",
      "tb/axil_master.sv",
      "tb/vsb_est_sink.sv",
      "tb/vsb_sync_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=acquisition",
      "+test=main_path",
      "+test=parity",
      "+test=lag_range",
      "+test=flywheel",
      "+test=clk_reset",
      "+test=axi_reset",
      "+test=axi_windows",
      "+test=config",
      "+test=standard_sync",
      "+test=mbist"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/vsb_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/vsb_sync.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_estimate_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
