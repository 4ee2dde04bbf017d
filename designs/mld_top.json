{
  "top": "mld_top",
  "files": [
    "rtl/mld_pkg.sv",
    "rtl/mld_clock_gate.sv",
    "rtl/mld_regfile.sv",
    "rtl/mld_slicer.sv",
    "rtl/mld_metric.sv",
    "rtl/mld_residual.sv",
    "rtl/mld_sorter.sv",
    "rtl/mld_rctx.sv",
    "rtl/mld_outbuf.sv",
    "rtl/mld_tile_ctrl.sv",
    "rtl/mld_tile.sv",
    "rtl/mld_sync.sv",
    "rtl/mld_reset_sync.sv",
    "rtl/mld_sram_256x64.sv",
    "rtl/mld_sram_256x128.sv",
    "rtl/mld_sram_64x28.sv",
    "rtl/mld_rbuf.sv",
    "rtl/mld_zbuf.sv",
    "rtl/mld_dispatch.sv",
    "rtl/mld_pathmem.sv",
    "rtl/mld_traceback.sv",
    "rtl/mld_out.sv",
    "rtl/mld_ahb_regs.sv",
    "rtl/mld_cfg_cdc.sv",
    "rtl/mld_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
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
      "sync": true
    }
  ],
  "bench": {
    "top": "mld_top_tb",
    "files": [
      "tb/mld_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=0.833",
      "+test=random +seed=1 +period_ns=0.833",
      "+test=special +period_ns=0.833",
      "+test=chunks +period_ns=0.833",
      "+test=thresholds +period_ns=0.833",
      "+test=idle_config +period_ns=0.833",
      "+test=core_reset +period_ns=0.833",
      "+test=bus_reset +period_ns=0.833",
      "+test=both_resets +period_ns=0.833",
      "+test=single +period_ns=0.833",
      "+test=powerup +period_ns=0.833",
      "+test=list_emptied +period_ns=0.833"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mld_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x28",
    "mld_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/settings.tcl",
    "sdc": [
      "constraints/mld_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
