{
  "top": "mlp_engine",
  "files": [
    "rtl/activation_broadcast.sv",
    "rtl/activation_buffer.sv",
    "rtl/chunk_scoreboard.sv",
    "rtl/clock_gate.sv",
    "rtl/h_buffer.sv",
    "rtl/mlp_engine.sv",
    "rtl/psum_collector.sv",
    "rtl/register_file.sv",
    "rtl/requantizer.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_128x64_1rw.sv",
    "rtl/sram_64x256_1rw.sv",
    "rtl/weight_ingress.sv",
    "rtl/mlp_slice.sv",
    "rtl/dot_lane.sv",
    "rtl/block_product.sv",
    "rtl/element_product.sv",
    "rtl/compressor_4to2.sv",
    "rtl/carry_save_tree.sv",
    "rtl/leading_zero_count.sv",
    "rtl/fp32_add.sv",
    "rtl/psum_store.sv",
    "rtl/sram_128x64_1r1w.sv",
    "rtl/silu_epilogue.sv",
    "rtl/sigmoid_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mlp_engine_tb",
    "files": [
      "tb/engine_reference.sv",
      "tb/engine_stimulus.sv",
      "tb/mlp_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=small_o",
      "+test=drain_hold",
      "+test=abort",
      "+test=psum_random",
      "+test=shapes",
      "+test=reset",
      "+test=handoff",
      "+test=registers",
      "+test=extremes",
      "+test=random"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "mlp_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/mlp_engine/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_shard_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
