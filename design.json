{
  "top": "tpoh",
  "files": [
    "rtl/tpoh_pkg.sv",
    "rtl/tpoh_clock_gate.sv",
    "rtl/tpoh_sync.sv",
    "rtl/tpoh_reset_sync.sv",
    "rtl/tpoh_link_reset.sv",
    "rtl/tpoh_async_fifo.sv",
    "rtl/tpoh_trace_ram.sv",
    "rtl/tpoh_fold.sv",
    "rtl/tpoh_init.sv",
    "rtl/tpoh_rx_link.sv",
    "rtl/tpoh_ret_link.sv",
    "rtl/tpoh_merge.sv",
    "rtl/tpoh_cfg.sv",
    "rtl/tpoh_trace.sv",
    "rtl/tpoh_vtctx_ram.sv",
    "rtl/tpoh_merge_queue.sv",
    "rtl/tpoh_trace_reply.sv",
    "rtl/tpoh_ho_ctx.sv",
    "rtl/tpoh_inserter.sv",
    "rtl/tpoh_out_fifo.sv",
    "rtl/tpoh_lane_pipe.sv",
    "rtl/tpoh_lane.sv",
    "rtl/tpoh.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_rx",
      "period_ns": 12.86,
      "target_ns": 12.86
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rx_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tpoh_tb",
    "files": [
      "tb/tpoh_model_pkg.sv",
      "tb/tpoh_frame_pkg.sv",
      "tb/tpoh_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sts48c",
      "+test=vt_equal_ptr",
      "+test=rei_totals",
      "+test=merge_race",
      "+test=out_stall",
      "+test=ret_backpressure",
      "+test=malformed",
      "+test=config",
      "+test=vc12_rows +seed=5",
      "+test=resets_core",
      "+test=resets_rx"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/tpoh_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": 10.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}