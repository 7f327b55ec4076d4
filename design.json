{
  "top": "spgemm_slice",
  "files": [
    "rtl/spgemm_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/fp32_add.sv",
    "rtl/bf16_mul.sv",
    "rtl/tile_regfile.sv",
    "rtl/tile_select.sv",
    "rtl/tile_fetch.sv",
    "rtl/tile_partial.sv",
    "rtl/tile_way.sv",
    "rtl/tile_node.sv",
    "rtl/tile_sink.sv",
    "rtl/tile_control.sv",
    "rtl/merge_tile.sv",
    "rtl/line_hash.sv",
    "rtl/line_unhash.sv",
    "rtl/round_robin_tree.sv",
    "rtl/bank_arbiter.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_64x21.sv",
    "rtl/sram_256x64.sv",
    "rtl/spine_slice.sv",
    "rtl/cache_bank.sv",
    "rtl/fill_unit.sv",
    "rtl/cache_system.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/round_robin.sv",
    "rtl/gated_fifo.sv",
    "rtl/dispatcher.sv",
    "rtl/region_allocator.sv",
    "rtl/partial_buffer.sv",
    "rtl/group_merger.sv",
    "rtl/output_collector.sv",
    "rtl/apb_slave.sv",
    "rtl/core_regs.sv",
    "rtl/spgemm_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spgemm_slice_tb",
    "files": [
      "tb/spgemm_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=random",
      "+test=multipass",
      "+test=windows",
      "+test=empty",
      "+test=stall +seed=3",
      "+test=contention +seed=1",
      "+test=apb",
      "+test=reset_core +seed=1",
      "+test=reset_apb +seed=2",
      "+test=reset_both +seed=5",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/spgemm_model.py",
  "macros": [
    "merge_tile",
    "fakeram7_256x32",
    "fakeram7_64x21",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/top/spgemm_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_b_elements_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
