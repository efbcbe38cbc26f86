{
  "top": "rlp_top",
  "files": [
    "rtl/rlp_pkg.sv",
    "rtl/rlp_sync.sv",
    "rtl/rlp_clock_gate.sv",
    "rtl/rlp_sram_256x128.sv",
    "rtl/rlp_sram_64x256.sv",
    "rtl/rlp_round_robin.sv",
    "rtl/rlp_slice_fifo.sv",
    "rtl/rlp_writer.sv",
    "rtl/rlp_ring.sv",
    "rtl/rlp_write_arbiter.sv",
    "rtl/rlp_drain.sv",
    "rtl/rlp_slice.sv",
    "rtl/rlp_reset.sv",
    "rtl/rlp_stream_input.sv",
    "rtl/rlp_lookup.sv",
    "rtl/rlp_aligner.sv",
    "rtl/rlp_merge_buffer.sv",
    "rtl/rlp_west_merge.sv",
    "rtl/rlp_east_merge.sv",
    "rtl/rlp_output_fifo.sv",
    "rtl/rlp_reg_block.sv",
    "rtl/rlp_bridge_core.sv",
    "rtl/rlp_core_regs.sv",
    "rtl/rlp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "clk_reg", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "rlp_tb",
    "files": ["tb/rlp_tb_pkg.sv", "tb/rlp_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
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
  "model": "model/rlp_model.py",
  "macros": ["fakeram_256x128", "fakeram7_64x256", "rlp_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/rlp_top.cfg", "sdc": ["flow/constraints/rlp_top.func.sdc"]},
  "goal": {"figure": "bench_pieces_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
