{
  "top": "box_tile",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/carry_save_tree.sv",
    "rtl/compound_adder.sv",
    "rtl/leading_zero_count.sv",
    "rtl/round_fp24.sv",
    "rtl/fp24_order_key.sv",
    "rtl/fp24_mac.sv",
    "rtl/interval_test.sv",
    "rtl/box_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "box_tile_tb",
    "files": [
      "tb/box_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/tile_vectors.hex",
      "tests/cases/tile_pairs.hex"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=hold +seed=1",
      "+test=gaps +seed=2",
      "+test=enable +seed=3",
      "+test=reset +seed=4",
      "+test=reset +seed=5",
      "+test=random +seed=6",
      "+test=random +seed=7",
      "+test=random +seed=8"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/bullhead_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/box_tile/config.mk",
    "sdc": [
      "constraints/box_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
