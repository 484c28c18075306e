{
  "top": "a2a_port",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_cell.sv",
    "rtl/port/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "rx0_lclk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "rx1_lclk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "a2a_port_tb",
    "files": [
      "tb/port_peer.sv",
      "tb/a2a_port_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=link",
      "+test=traffic",
      "+test=credit",
      "+test=crc_error +then=retrain_burst",
      "+test=valid_slip +then=lane_slip",
      "+test=reset_core",
      "+test=reset_lane0",
      "+test=reset_lane1",
      "+test=retrain +then=lane_skew",
      "+test=flush +then=flush_traffic",
      "+test=psum_starve",
      "+test=saturate"
    ],
    "timescale": "1ns/1fs"
  },
  "spec": "doc/plan.rst",
  "model": "model/echinus_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/a2a_port/config.mk",
    "sdc": ["sdc/a2a_port.func.sdc"]
  },
  "goal": {
    "figure": "bench_link_bits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
