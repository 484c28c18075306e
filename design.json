{
  "top": "echinus_a2a",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_cell.sv",
    "rtl/mem/sram_1r1w_128x64.sv",
    "rtl/mem/sram_sp_256x128.sv",
    "rtl/port/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.888, "target_ns": 0.888},
    {"port": "p0_rx0_lclk", "period_ns": 0.888, "target_ns": 0.888},
    {"port": "p0_rx1_lclk", "period_ns": 0.888, "target_ns": 0.888},
    {"port": "p1_rx0_lclk", "period_ns": 0.888, "target_ns": 0.888},
    {"port": "p1_rx1_lclk", "period_ns": 0.888, "target_ns": 0.888},
    {"port": "p2_rx0_lclk", "period_ns": 0.888, "target_ns": 0.888},
    {"port": "p2_rx1_lclk", "period_ns": 0.888, "target_ns": 0.888},
    {"port": "p3_rx0_lclk", "period_ns": 0.888, "target_ns": 0.888},
    {"port": "p3_rx1_lclk", "period_ns": 0.888, "target_ns": 0.888},
    {"port": "p4_rx0_lclk", "period_ns": 0.888, "target_ns": 0.888},
    {"port": "p4_rx1_lclk", "period_ns": 0.888, "target_ns": 0.888},
    {"port": "p5_rx0_lclk", "period_ns": 0.888, "target_ns": 0.888},
    {"port": "p5_rx1_lclk", "period_ns": 0.888, "target_ns": 0.888},
    {"port": "p6_rx0_lclk", "period_ns": 0.888, "target_ns": 0.888},
    {"port": "p6_rx1_lclk", "period_ns": 0.888, "target_ns": 0.888},
    {"port": "p7_rx0_lclk", "period_ns": 0.888, "target_ns": 0.888},
    {"port": "p7_rx1_lclk", "period_ns": 0.888, "target_ns": 0.888}
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "echinus_a2a_tb",
    "files": [
      "tb/top_peer.sv",
      "tb/echinus_a2a_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=config +then=configorder",
      "+test=sweep",
      "+test=reduce",
      "+test=backpressure",
      "+test=wrap",
      "+test=reset",
      "+test=lanereset",
      "+test=flush",
      "+test=discard +then=winlive",
      "+test=linkerror",
      "+test=workload",
      "+test=farretrain"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/echinus_model.py",
  "macros": [
    {"name": "a2a_port", "model": null},
    {"name": "fakeram_256x128", "model": "rtl/mem/models/fakeram_256x128.sv"},
    {"name": "fakeregfile_128x64", "model": "rtl/mem/models/fakeregfile_128x64.sv"}
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/echinus_a2a/config.mk",
    "sdc": ["sdc/echinus_a2a.func.sdc"]
  },
  "goal": {
    "figure": "bench_dot_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
