{
  "top": "bullhead_rtu",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/carry_save_tree.sv",
    "rtl/compound_adder.sv",
    "rtl/leading_zero_count.sv",
    "rtl/round_fp24.sv",
    "rtl/fp24_order_key.sv",
    "rtl/fp24_mac.sv",
    "rtl/interval_test.sv",
    "rtl/box_tile.sv",
    "rtl/sync_2ff.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_256x128.sv",
    "rtl/fp32_sub_directed.sv",
    "rtl/transform_axis.sv",
    "rtl/ray_transform.sv",
    "rtl/ring_stage.sv",
    "rtl/ring_registers.sv",
    "rtl/snapshot_requester.sv",
    "rtl/snapshot_responder.sv",
    "rtl/readback_requester.sv",
    "rtl/readback_responder.sv",
    "rtl/event_counters.sv",
    "rtl/register_ring.sv",
    "rtl/core_reset_sync.sv",
    "rtl/hold_distribution.sv",
    "rtl/capture_register.sv",
    "rtl/memory_arbiter.sv",
    "rtl/request_queue.sv",
    "rtl/node_fill_port.sv",
    "rtl/ray_load_port.sv",
    "rtl/node_buffer.sv",
    "rtl/ray_store.sv",
    "rtl/read_register.sv",
    "rtl/readback_register.sv",
    "rtl/transform_input_register.sv",
    "rtl/child_delay_line.sv",
    "rtl/slot_delay_line.sv",
    "rtl/sorter_stage.sv",
    "rtl/result_buffer.sv",
    "rtl/event_register.sv",
    "rtl/bullhead_rtu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "bullhead_rtu_tb",
    "files": [
      "tb/bullhead_rtu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=collisions",
      "+test=floating_point",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=traversal",
      "+test=readback"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/bullhead_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "box_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bullhead_rtu/config.mk",
    "sdc": [
      "constraints/bullhead_rtu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tests_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
