{
  "top": "oct_engine",
  "files": [
    "rtl/common/bit_sync.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/ring_node.sv",
    "rtl/common/settings_link.sv",
    "rtl/common/snapshot_link.sv",
    "rtl/engine/bank.sv",
    "rtl/engine/bank_queue.sv",
    "rtl/engine/counters.sv",
    "rtl/engine/cursors.sv",
    "rtl/engine/emitter.sv",
    "rtl/engine/engine_ring.sv",
    "rtl/engine/oct_engine.sv",
    "rtl/engine/octants.sv",
    "rtl/engine/sequencer.sv",
    "rtl/engine/stack.sv",
    "rtl/engine/stack_memory.sv",
    "rtl/engine/tile_counters.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "oland_oct_tb",
    "files": [
      "rtl/top/occupancy_merger.sv",
      "rtl/top/occupancy_packer.sv",
      "rtl/top/oland_oct.sv",
      "rtl/top/point_input.sv",
      "rtl/top/point_voxelizer.sv",
      "rtl/top/spine_pipeline.sv",
      "rtl/top/tile_dealer.sv",
      "rtl/top/top_registers.sv",
      "rtl/top/top_round_robin.sv",
      "rtl/top/top_skid_buffer.sv",
      "tb/oland_oct_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_engine0",
    "plusargs": [
      "+test=workload",
      "+test=corners",
      "+test=backpressure",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets",
      "+test=one_point",
      "+test=reset_settings",
      "+test=reset_snapshot",
      "+test=backpressure +seed=2",
      "+test=ring_reset +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/octree.py",
  "macros": [
    {
      "name": "fakeram7_256x32"
    },
    {
      "name": "fakeram7_64x28",
      "model": "tb/models/fakeram7_64x28.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/oct_engine/config.mk",
    "sdc": [
      "constraints/oct_engine.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
