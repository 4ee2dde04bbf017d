{
  "top": "mld_top",
  "files": [
    "build/eco2/src/rtl/mld_pkg.sv",
    "build/eco2/src/rtl/mld_clock_gate.sv",
    "build/eco2/src/rtl/mld_regfile.sv",
    "build/eco2/src/rtl/mld_slicer.sv",
    "build/eco2/src/rtl/mld_metric.sv",
    "build/eco2/src/rtl/mld_residual.sv",
    "build/eco2/src/rtl/mld_sorter.sv",
    "build/eco2/src/rtl/mld_rctx.sv",
    "build/eco2/src/rtl/mld_outbuf.sv",
    "build/eco2/src/rtl/mld_tile_ctrl.sv",
    "build/eco2/src/rtl/mld_tile.sv",
    "build/eco2/src/rtl/mld_sync.sv",
    "build/eco2/src/rtl/mld_reset_sync.sv",
    "build/eco2/src/rtl/mld_sram_256x64.sv",
    "build/eco2/src/rtl/mld_sram_256x128.sv",
    "build/eco2/src/rtl/mld_sram_64x28.sv",
    "build/eco2/src/rtl/mld_rbuf.sv",
    "build/eco2/src/rtl/mld_zbuf.sv",
    "build/eco2/src/rtl/mld_dispatch.sv",
    "build/eco2/src/rtl/mld_pathmem.sv",
    "build/eco2/src/rtl/mld_traceback.sv",
    "build/eco2/src/rtl/mld_out.sv",
    "build/eco2/src/rtl/mld_ahb_regs.sv",
    "build/eco2/src/rtl/mld_cfg_cdc.sv",
    "build/eco2/src/rtl/mld_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
      "build/eco2/src/tb/mld_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=special",
      "+test=chunks",
      "+test=thresholds",
      "+test=idle_config",
      "+test=core_reset",
      "+test=bus_reset",
      "+test=both_resets",
      "+test=single",
      "+test=powerup",
      "+test=list_emptied"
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
