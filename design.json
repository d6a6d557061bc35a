{
  "top": "gbe_top",
  "files": [
    "rtl/gbe_pkg.sv",
    "rtl/lib/sync_cell.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/sram_256x64.sv",
    "rtl/lib/sram_256x128.sv",
    "rtl/lib/flop_fifo.sv",
    "rtl/bank_control.sv",
    "rtl/bank_drain.sv",
    "rtl/bank_input.sv",
    "rtl/bank_level.sv",
    "rtl/bank_output.sv",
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
    "rtl/trie_bank.sv",
    "rtl/aggregator.sv",
    "rtl/gbe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "csr_clk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "csr_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gbe_tb",
    "files": [
      "model/gbe_model.sv",
      "tb/gbe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rotating",
      "+test=single_hot",
      "+test=back_to_back",
      "+test=spills",
      "+test=drain_full",
      "+test=backpressure",
      "+test=resets",
      "+test=csr_resets",
      "+test=registers",
      "+test=pass",
      "+test=queries"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/gbe_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "trie_bank",
    "aggregator"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gbe_top/config.mk",
    "sdc": [
      "constraints/gbe_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
