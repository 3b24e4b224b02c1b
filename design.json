{
  "top": "tpg_top",
  "files": [
    "rtl/tpg_arb.v",
    "rtl/tpg_backend.v",
    "rtl/tpg_capture.v",
    "rtl/tpg_clkrst.v",
    "rtl/tpg_clock_gate.v",
    "rtl/tpg_clock_mux2.v",
    "rtl/tpg_clock_or.v",
    "rtl/tpg_credit.v",
    "rtl/tpg_ecrc.v",
    "rtl/tpg_frontend.v",
    "rtl/tpg_lcrc.v",
    "rtl/tpg_replay.v",
    "rtl/tpg_reset_sync.v",
    "rtl/tpg_ring.v",
    "rtl/tpg_script.v",
    "rtl/tpg_sram_256x128.v",
    "rtl/tpg_sram_256x32.v",
    "rtl/tpg_sram_256x64.v",
    "rtl/tpg_stream.v",
    "rtl/tpg_sync.v",
    "rtl/tpg_tags.v",
    "rtl/tpg_top.v",
    "rtl/tpg_txport.v",
    "rtl/tpg_xbar.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_g3",
      "period_ns": 0.625,
      "target_ns": 0.625
    },
    {
      "port": "clk_g2",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cap_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tpg_tb",
    "files": [
      "tb/tpg_ref_pkg.sv",
      "tb/tpg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=inject",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=rate_switch",
      "+test=nak_replay",
      "+test=credits",
      "+test=tags",
      "+test=replay_space",
      "+test=tx_ready",
      "+test=ring_load",
      "+test=digest"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/tpg_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/gen3.sdc"
    ]
  },
  "goal": {
    "figure": "bench_write256_cycles",
    "claimed": 17
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
