{
  "top": "rate_est",
  "files": [
    "rtl/reset_tree.sv",
    "rtl/clock_gate.sv",
    "rtl/skid_buffer.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_128x64.sv",
    "rtl/map_writer.sv",
    "rtl/index_bank.sv",
    "rtl/diag_walker.sv",
    "rtl/lane_crossbar.sv",
    "rtl/rank_lane.sv",
    "rtl/symbol_counter.sv",
    "rtl/index_cost.sv",
    "rtl/color_cost.sv",
    "rtl/vector_cost.sv",
    "rtl/reg_block.sv",
    "rtl/rate_est.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rate_est_tb",
    "files": [
      "tb/rate_est_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=shapes",
      "+test=mixed",
      "+test=backpressure",
      "+test=reset",
      "+test=tables",
      "+test=color",
      "+test=vector",
      "+test=worst",
      "+test=rows",
      "+test=random",
      "+test=unused"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rate_est_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": 568
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
