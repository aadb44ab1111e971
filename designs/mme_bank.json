{
  "top": "mme_bank",
  "files": [
    "rtl/mme_bank*.sv",
    "rtl/mme_sram_256x64.sv"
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
    "sync": true
  },
  "bench": {
    "top": "mme_tb",
    "files": [
      "rtl/mme_top.sv",
      "rtl/mme_axi_reset.sv",
      "rtl/mme_axi_slave.sv",
      "rtl/mme_control.sv",
      "rtl/mme_icg.sv",
      "rtl/mme_reset.sv",
      "rtl/mme_sync.sv",
      "rtl/mme_seq*.sv",
      "rtl/mme_sram_64x28.sv",
      "model/mme_ref.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=hazards",
      "+test=backpressure",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=axi"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mme_ref.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mme_bank/config.mk",
    "sdc": [
      "constraints/mme_bank.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
