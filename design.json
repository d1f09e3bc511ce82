{
  "top": "dmu_top",
  "files": [
    "rtl/dmu_pkg.sv",
    "rtl/dmu_clock_gate.sv",
    "rtl/dmu_reset_sync.sv",
    "rtl/dmu_reset_stage.sv",
    "rtl/dmu_sram.sv",
    "rtl/dmu_sync.sv",
    "rtl/dmu_tile.sv",
    "rtl/dmu_top.sv",
    "rtl/tile_bank_pipe.sv",
    "rtl/tile_lane_in.sv",
    "rtl/tile_reply_queue.sv",
    "rtl/tile_src_queue.sv",
    "rtl/tile_step_pick.sv",
    "rtl/top_ahb_slave.sv",
    "rtl/top_err_rsp.sv",
    "rtl/top_link_credit.sv",
    "rtl/top_link_merge.sv",
    "rtl/top_port_in.sv",
    "rtl/top_regs.sv",
    "rtl/top_req_lanes.sv",
    "rtl/top_round_robin.sv",
    "rtl/top_rsp_buffer.sv",
    "rtl/top_rsp_route.sv",
    "rtl/top_rsp_xbar.sv",
    "rtl/top_trace_pipe.sv",
    "rtl/top_watermark.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ahb_hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "spec": "doc/interface.rst",
  "model": "model/dmu_model.py",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": [
      "Simultaneous Multithreading Support in Embedded Distributed Memory MPSoCs"
    ]
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dmu_tb",
    "files": [
      "tb/dmu_tb.sv"
    ],
    "inc": [],
    "seconds": 6,
    "plusargs": [
      "+test=latency +seed=1",
      "+test=workload +seed=2",
      "+test=masked +seed=3",
      "+test=order +seed=4",
      "+test=link +seed=5",
      "+test=errors +seed=6",
      "+test=core_reset +seed=7",
      "+test=ahb_reset +seed=8",
      "+test=regs +seed=9",
      "+test=capacity +seed=10",
      "+test=random +seed=11",
      "+test=random +seed=12"
    ]
  },
  "macros": [
    "fakeram_256x64",
    "dmu_tile"
  ],
  "flow": {
    "config": "flow/dmu_top/config.mk",
    "sdc": [
      "constraints/dmu_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_req_per_kcycle",
    "claimed": null
  }
}
