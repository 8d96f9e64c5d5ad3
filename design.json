{
  "top": "rxc",
  "files": [
    "rtl/rxc_sync.sv",
    "rtl/rxc_reset_sync.sv",
    "rtl/rxc_clock_gate.sv",
    "rtl/rxc_sram_256x64.sv",
    "rtl/rxc_sram_256x34.sv",
    "rtl/rxc_ingress.sv",
    "rtl/rxc_aligner.sv",
    "rtl/rxc_dispatch.sv",
    "rtl/rxc_engine.sv",
    "rtl/rxc_rob.sv",
    "rtl/rxc_lookup.sv",
    "rtl/rxc_ahb.sv",
    "rtl/rxc_bridge.sv",
    "rtl/rxc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxc_tb",
    "files": [
      "tb/rxc_model.sv",
      "tb/rxc_rules.sv",
      "tb/rxc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 6,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=tables +seed=3",
      "+test=hops +seed=4",
      "+test=lengths +seed=5",
      "+test=stalls +seed=6",
      "+test=core_reset +seed=7",
      "+test=hclk_reset +seed=8",
      "+test=drain +seed=9",
      "+test=update +seed=10",
      "+test=random +seed=11",
      "+test=in_flight +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rxc_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/grade_rxc.sdc",
      "constraints/rxc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_packet",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
