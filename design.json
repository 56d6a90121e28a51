{
  "top": "langur_d2h",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_queue.sv",
    "rtl/sram_tags.sv",
    "rtl/engine_queue.sv",
    "rtl/grant_arbiter.sv",
    "rtl/merge_window.sv",
    "rtl/cache_port.sv",
    "rtl/axil_regs.sv",
    "rtl/issue_stage.sv",
    "rtl/langur_d2h.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_axil",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axil_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "langur_d2h_tb",
    "files": [
      "tb/langur_d2h_model.sv",
      "tb/langur_d2h_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=core_reset",
      "+test=axil_reset",
      "+test=credits",
      "+test=merge",
      "+test=snoop",
      "+test=registers",
      "+test=counterexamples"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/langur_d2h_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/stages.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_requests_mps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}