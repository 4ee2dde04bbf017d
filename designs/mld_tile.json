{
  "top": "mld_tile",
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
    "rtl/mld_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mld_tile_tb",
    "files": [
      "tb/mld_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/tile"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=0.833",
      "+test=random +seed=1 +period_ns=0.833",
      "+test=special +period_ns=0.833",
      "+test=marks +period_ns=0.833",
      "+test=reset +period_ns=0.833"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mld_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/settings.tcl",
    "sdc": [
      "constraints/mld_tile_func.sdc"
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
