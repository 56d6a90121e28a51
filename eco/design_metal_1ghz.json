{
  "top": "langur_d2h",
  "files": [
    "build/1ghz/metal/rtl/reset_sync.sv",
    "build/1ghz/metal/rtl/clock_gate.sv",
    "build/1ghz/metal/rtl/sram_queue.sv",
    "build/1ghz/metal/rtl/sram_tags.sv",
    "build/1ghz/metal/rtl/engine_queue.sv",
    "build/1ghz/metal/rtl/grant_arbiter.sv",
    "build/1ghz/metal/rtl/merge_window.sv",
    "build/1ghz/metal/rtl/cache_port.sv",
    "build/1ghz/metal/rtl/axil_regs.sv",
    "build/1ghz/metal/rtl/issue_stage.sv",
    "build/1ghz/metal/rtl/langur_d2h.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_axil",
      "period_ns": 2.0,
      "target_ns": 2.0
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
      "build/1ghz/metal/tb/langur_d2h_model.sv",
      "build/1ghz/metal/tb/langur_d2h_tb.sv"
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
      "+test=merge_off"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/1ghz/metal/tb/langur_d2h_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/stages.mk",
    "sdc": [
      "constraints/1ghz/func.sdc"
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
