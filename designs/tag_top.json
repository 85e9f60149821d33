{
  "top": "tag_top",
  "files": [
    "rtl/tag_pkg.sv",
    "rtl/cfg_pkg.sv",
    "rtl/arr_broadcast.sv",
    "rtl/arr_distribute.sv",
    "rtl/arr_head_words.sv",
    "rtl/arr_reset_pipe.sv",
    "rtl/arr_sequencer.sv",
    "rtl/arr_tile_gates.sv",
    "rtl/cfg_core.sv",
    "rtl/clock_gate.sv",
    "rtl/fe_cordic.sv",
    "rtl/fe_cordic_lane.sv",
    "rtl/fe_features.sv",
    "rtl/fe_input.sv",
    "rtl/fe_sorter.sv",
    "rtl/head_decide.sv",
    "rtl/head_dense.sv",
    "rtl/head_output.sv",
    "rtl/head_pool.sv",
    "rtl/head_requant.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_buffer.sv",
    "rtl/ring_node.sv",
    "rtl/ring_shadow.sv",
    "rtl/sync_2ff.sv",
    "rtl/tag_config.sv",
    "rtl/tag_frontend.sv",
    "rtl/tag_head.sv",
    "rtl/tag_tile.sv",
    "rtl/tag_top.sv",
    "rtl/tile_adder.sv",
    "rtl/tile_booth.sv",
    "rtl/tile_csa.sv",
    "rtl/tile_mac.sv",
    "rtl/tile_round.sv",
    "rtl/tile_scale.sv",
    "rtl/tile_tree.sv",
    "rtl/weight_memory.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tag_top_tb",
    "files": [
      "tb/tag_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=counts",
      "+test=values",
      "+test=swap",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tag_model.py",
  "macros": [
    "fakeram7_64x256",
    "tag_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tag_top/config.mk",
    "sdc": [
      "constraints/tag_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_jet",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
