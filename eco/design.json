{
  "top": "rlp_top",
  "files": [
    "build/eco/src/rtl/rlp_pkg.sv",
    "build/eco/src/rtl/rlp_sync.sv",
    "build/eco/src/rtl/rlp_clock_gate.sv",
    "build/eco/src/rtl/rlp_sram_256x128.sv",
    "build/eco/src/rtl/rlp_sram_64x256.sv",
    "build/eco/src/rtl/rlp_round_robin.sv",
    "build/eco/src/rtl/rlp_slice_fifo.sv",
    "build/eco/src/rtl/rlp_writer.sv",
    "build/eco/src/rtl/rlp_ring.sv",
    "build/eco/src/rtl/rlp_write_arbiter.sv",
    "build/eco/src/rtl/rlp_drain.sv",
    "build/eco/src/rtl/rlp_slice.sv",
    "build/eco/src/rtl/rlp_reset.sv",
    "build/eco/src/rtl/rlp_stream_input.sv",
    "build/eco/src/rtl/rlp_lookup.sv",
    "build/eco/src/rtl/rlp_aligner.sv",
    "build/eco/src/rtl/rlp_merge_buffer.sv",
    "build/eco/src/rtl/rlp_west_merge.sv",
    "build/eco/src/rtl/rlp_east_merge.sv",
    "build/eco/src/rtl/rlp_output_fifo.sv",
    "build/eco/src/rtl/rlp_reg_block.sv",
    "build/eco/src/rtl/rlp_bridge_core.sv",
    "build/eco/src/rtl/rlp_core_regs.sv",
    "build/eco/src/rtl/rlp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_reg",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rlp_tb",
    "files": [
      "build/eco/src/tb/rlp_tb_pkg.sv",
      "build/eco/src/tb/rlp_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tb/model_case.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency",
      "+test=batch_ends +seed=2",
      "+test=backpressure +seed=3",
      "+test=errors +seed=4",
      "+test=core_reset +seed=5",
      "+test=reg_reset +seed=6",
      "+test=bridge_reset +seed=7",
      "+test=table_stall +seed=8",
      "+test=one_partition +seed=9",
      "+test=page_counters +seed=10",
      "+test=model_case"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/rlp_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "rlp_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rlp_top.cfg",
    "sdc": [
      "flow/constraints/rlp_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pieces_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
