{
  "top": "mme_top",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mme_tb",
    "files": [
      "model/mme_ref.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=hazards",
      "+test=backpressure",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=axi",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=xcheck",
      "+test=dependent",
      "+test=programs",
      "+test=reset_access,reset_write"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mme_ref.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28",
    "mme_seq",
    "mme_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mme_top/config.mk",
    "sdc": [
      "constraints/mme_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
