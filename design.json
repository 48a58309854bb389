{
  "top": "gbu",
  "files": [
    "rtl/gbu.v",
    "rtl/gbu_admit.v",
    "rtl/gbu_cdc.v",
    "rtl/gbu_clock_gate.v",
    "rtl/gbu_combine.v",
    "rtl/gbu_csr.v",
    "rtl/gbu_ctrl.v",
    "rtl/gbu_direct_bank.v",
    "rtl/gbu_drain.v",
    "rtl/gbu_ingress.v",
    "rtl/gbu_lane.v",
    "rtl/gbu_overflow_bank.v",
    "rtl/gbu_reset_sync.v",
    "rtl/gbu_sampler.v",
    "rtl/gbu_sram_128x64.v",
    "rtl/gbu_sync.v",
    "rtl/gbu_xbar.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gbu_tb",
    "files": [
      "tb/gbu_model.sv",
      "tb/gbu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=table_full",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=9 +hold",
      "+test=sampler +seed=3",
      "+test=overflow +seed=4",
      "+test=workload",
      "+test=reset_clk +seed=5",
      "+test=reset_apb +seed=6",
      "+test=reset_both +seed=7",
      "+test=reset_access +seed=8"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/gbu_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/gbu_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tuples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
