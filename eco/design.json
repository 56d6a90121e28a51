{
  "top": "langur_d2h",
  "files": [
    "build/eco/rtl/reset_sync.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/sram_queue.sv",
    "build/eco/rtl/sram_tags.sv",
    "build/eco/rtl/engine_queue.sv",
    "build/eco/rtl/snoop_priority.sv",
    "build/eco/rtl/grant_arbiter.sv",
    "build/eco/rtl/merge_window.sv",
    "build/eco/rtl/cache_port.sv",
    "build/eco/rtl/axil_regs.sv",
    "build/eco/rtl/issue_stage.sv",
    "build/eco/rtl/langur_d2h.sv"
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
      "build/eco/tb/langur_d2h_model.sv",
      "build/eco/tb/langur_d2h_tb.sv"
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
      "+test=counterexamples",
      "+test=snoop_priority"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/tb/langur_d2h_model.sv",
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
