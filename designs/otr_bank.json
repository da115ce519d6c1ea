{
  "top": "otr_bank",
  "files": [
    "rtl/otr_bank.sv",
    "rtl/otr_bank_credit.sv",
    "rtl/otr_bank_read_buffer.sv",
    "rtl/otr_bank_round_robin.sv",
    "rtl/otr_bank_sweep.sv",
    "rtl/otr_bank_tag_chain.sv",
    "rtl/otr_bank_write_response.sv",
    "rtl/otr_clock_gate.sv",
    "rtl/otr_sram_128x64.sv",
    "rtl/otr_sram_64x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "otr_bank_tb",
    "files": [
      "tb/otr_bank_tb_pkg.sv",
      "tb/otr_bank_tb_model.sv",
      "tb/otr_bank_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=random +seed=1",
      "+test=random +seed=10",
      "+test=ordering +seed=2",
      "+test=full +seed=3",
      "+test=tags +seed=4",
      "+test=stray +seed=5",
      "+test=reset +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=latency +seed=7",
      "+test=credits +seed=8",
      "+test=workload +seed=9"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/otr_reference_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/otr_bank/config.mk",
    "sdc": [
      "constraints/otr_bank.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}