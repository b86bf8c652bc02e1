{
  "top": "gwd",
  "files": [
    "rtl/gwd_pkg.sv",
    "rtl/gwd_sync.sv",
    "rtl/gwd_clock_gate.sv",
    "rtl/gwd_sram_256x32.sv",
    "rtl/gwd_sram_256x34.sv",
    "rtl/gwd_sram_256x64.sv",
    "rtl/gwd_regfile_128x64.sv",
    "rtl/gwd_input.sv",
    "rtl/gwd_reuse.sv",
    "rtl/gwd_assemble.sv",
    "rtl/gwd_batches.sv",
    "rtl/gwd_staging.sv",
    "rtl/gwd_dispatch.sv",
    "rtl/gwd_return.sv",
    "rtl/gwd_bank.sv",
    "rtl/gwd_primq.sv",
    "rtl/gwd_inject.sv",
    "rtl/gwd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "gpu_clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    }
  ],
  "reset": {
    "port": "gpu_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "gwd_tb",
    "files": [
      "tb/gwd_tb_pkg.sv",
      "tb/gwd_core_model.sv",
      "tb/gwd_tiler_model.sv",
      "tb/gwd_scoreboard.sv",
      "tb/gwd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=strips",
      "+test=cuts",
      "+test=config",
      "+test=backpressure",
      "+test=reuse",
      "+test=reset",
      "+test=review",
      "+test=random +seed=7",
      "+test=wrap",
      "+test=findings"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/gwd_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_256x34",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/gwd_func.sdc",
      "constraints/gwd_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tiler_prims_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}