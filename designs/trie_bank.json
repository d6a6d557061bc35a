{
  "top": "trie_bank",
  "files": [
    "rtl/gbe_pkg.sv",
    "rtl/lib/sram_256x64.sv",
    "rtl/lib/flop_fifo.sv",
    "rtl/bank_control.sv",
    "rtl/bank_drain.sv",
    "rtl/bank_input.sv",
    "rtl/bank_level.sv",
    "rtl/bank_output.sv",
    "rtl/trie_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gbe_tb",
    "files": [
      "rtl/lib/sync_cell.sv",
      "rtl/lib/reset_sync.sv",
      "rtl/lib/clock_gate.sv",
      "rtl/lib/sram_256x128.sv",
      "rtl/agg_combine.sv",
      "rtl/agg_control.sv",
      "rtl/agg_fifo.sv",
      "rtl/agg_input.sv",
      "rtl/agg_output.sv",
      "rtl/agg_accum.sv",
      "rtl/top_csr_counter.sv",
      "rtl/top_csr_front.sv",
      "rtl/top_ingress.sv",
      "rtl/top_merge_stage.sv",
      "rtl/top_output.sv",
      "rtl/top_pass_stage.sv",
      "rtl/top_query.sv",
      "rtl/top_reset.sv",
      "rtl/top_csr_core.sv",
      "rtl/top_merge.sv",
      "rtl/aggregator.sv",
      "rtl/gbe_top.sv",
      "model/gbe_model.sv",
      "tb/gbe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/gbe_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/trie_bank/config.mk",
    "sdc": [
      "constraints/trie_bank.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
