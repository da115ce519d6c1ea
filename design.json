{
  "top": "otr_top",
  "files": [
    "rtl/otr_apb_block.sv",
    "rtl/otr_bank.sv",
    "rtl/otr_bank_credit.sv",
    "rtl/otr_bank_read_buffer.sv",
    "rtl/otr_bank_round_robin.sv",
    "rtl/otr_bank_sweep.sv",
    "rtl/otr_bank_tag_chain.sv",
    "rtl/otr_bank_write_response.sv",
    "rtl/otr_burst_gate.sv",
    "rtl/otr_clock_gate.sv",
    "rtl/otr_cpu_stage.sv",
    "rtl/otr_credit_counter.sv",
    "rtl/otr_data_fifo.sv",
    "rtl/otr_front_end.sv",
    "rtl/otr_headroom_counter.sv",
    "rtl/otr_merge.sv",
    "rtl/otr_merge_queue.sv",
    "rtl/otr_quota.sv",
    "rtl/otr_request_tap.sv",
    "rtl/otr_reset_sync.sv",
    "rtl/otr_response_arbiter.sv",
    "rtl/otr_response_buffer.sv",
    "rtl/otr_response_merge.sv",
    "rtl/otr_response_path.sv",
    "rtl/otr_response_tap.sv",
    "rtl/otr_return_tap.sv",
    "rtl/otr_skid_buffer.sv",
    "rtl/otr_sram_128x64.sv",
    "rtl/otr_sram_64x64.sv",
    "rtl/otr_sync.sv",
    "rtl/otr_tag_tap.sv",
    "rtl/otr_top.sv",
    "rtl/otr_upstream_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "otr_tb",
    "files": [
      "tb/otr_tb_pkg.sv",
      "tb/otr_reference_model.sv",
      "tb/otr_upstream_master.sv",
      "tb/otr_memory_model.sv",
      "tb/otr_apb_master.sv",
      "tb/otr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=random +seed=1",
      "+test=ordering +seed=2",
      "+test=quota +seed=3",
      "+test=apb_reset +seed=4",
      "+test=core_reset +seed=5",
      "+test=reset_both +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=exclusive +seed=7",
      "+test=spaced +seed=8",
      "+test=bursts +seed=9",
      "+test=cpu_bus +seed=10",
      "+test=workload +seed=11",
      "+test=latency +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/otr_reference_model.sv",
  "macros": [
    "otr_bank",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/otr_top/config.mk",
    "sdc": [
      "constraints/otr_top.sdc"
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