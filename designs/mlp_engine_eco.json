{
  "top": "mlp_engine",
  "files": [
    "build/eco/src/rtl/activation_broadcast.sv",
    "build/eco/src/rtl/activation_buffer.sv",
    "build/eco/src/rtl/chunk_scoreboard.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/h_buffer.sv",
    "build/eco/src/rtl/mlp_engine.sv",
    "build/eco/src/rtl/psum_collector.sv",
    "build/eco/src/rtl/register_file.sv",
    "build/eco/src/rtl/requantizer.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/sram_128x64_1rw.sv",
    "build/eco/src/rtl/sram_64x256_1rw.sv",
    "build/eco/src/rtl/weight_ingress.sv",
    "build/eco/src/rtl/mlp_slice.sv",
    "build/eco/src/rtl/dot_lane.sv",
    "build/eco/src/rtl/block_product.sv",
    "build/eco/src/rtl/element_product.sv",
    "build/eco/src/rtl/compressor_4to2.sv",
    "build/eco/src/rtl/carry_save_tree.sv",
    "build/eco/src/rtl/leading_zero_count.sv",
    "build/eco/src/rtl/fp32_add.sv",
    "build/eco/src/rtl/psum_store.sv",
    "build/eco/src/rtl/sram_128x64_1r1w.sv",
    "build/eco/src/rtl/silu_epilogue.sv",
    "build/eco/src/rtl/sigmoid_table.sv"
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
      "build/eco/src/tb/engine_reference.sv",
      "build/eco/src/tb/engine_stimulus.sv",
      "build/eco/src/tb/mlp_engine_tb.sv"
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
      "+test=random",
      "+test=saturate"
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
