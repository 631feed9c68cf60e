{
  "top": "dalyan_dep",
  "files": [
    "rtl/dep_pkg.sv",
    "rtl/dep_sync.sv",
    "rtl/dep_reset_sync.sv",
    "rtl/dep_clock_gate.sv",
    "rtl/dep_sram_64x64.sv",
    "rtl/dep_sram_256x64.sv",
    "rtl/dep_hist_in.sv",
    "rtl/dep_dispatch.sv",
    "rtl/dep_lane.sv",
    "rtl/dep_store.sv",
    "rtl/dep_relink.sv",
    "rtl/dep_ret_out.sv",
    "rtl/dep_regs.sv",
    "rtl/dep_cdc_settings.sv",
    "rtl/dep_cdc_status.sv",
    "rtl/dalyan_dep.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.14,
      "target_ns": 7.14
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dalyan_dep_tb",
    "files": [
      "model/*.sv",
      "tb/models/*.sv",
      "tb/*.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=idle_after_frame",
      "+test=gaps",
      "+test=early_sof",
      "+test=backpressure",
      "+test=settings",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=reset_min +verilator+rand+reset+2",
      "+test=peeling",
      "+test=counters",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dep_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pixel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Hardware configuration of a 3D color graphics display processor"
    ]
  }
}
