{
  "top": "tpg_top",
  "files": [
    "build/eco/src/rtl/tpg_arb.v",
    "build/eco/src/rtl/tpg_backend.v",
    "build/eco/src/rtl/tpg_capture.v",
    "build/eco/src/rtl/tpg_clkrst.v",
    "build/eco/src/rtl/tpg_clock_gate.v",
    "build/eco/src/rtl/tpg_clock_mux2.v",
    "build/eco/src/rtl/tpg_clock_or.v",
    "build/eco/src/rtl/tpg_credit.v",
    "build/eco/src/rtl/tpg_ecrc.v",
    "build/eco/src/rtl/tpg_frontend.v",
    "build/eco/src/rtl/tpg_lcrc.v",
    "build/eco/src/rtl/tpg_replay.v",
    "build/eco/src/rtl/tpg_reset_sync.v",
    "build/eco/src/rtl/tpg_ring.v",
    "build/eco/src/rtl/tpg_script.v",
    "build/eco/src/rtl/tpg_sram_256x128.v",
    "build/eco/src/rtl/tpg_sram_256x32.v",
    "build/eco/src/rtl/tpg_sram_256x64.v",
    "build/eco/src/rtl/tpg_stream.v",
    "build/eco/src/rtl/tpg_sync.v",
    "build/eco/src/rtl/tpg_tags.v",
    "build/eco/src/rtl/tpg_top.v",
    "build/eco/src/rtl/tpg_txport.v",
    "build/eco/src/rtl/tpg_xbar.v"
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
      "build/eco/src/tb/tpg_ref_pkg.sv",
      "build/eco/src/tb/tpg_tb.sv"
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
  "model": "build/eco/src/tb/tpg_ref_pkg.sv",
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
