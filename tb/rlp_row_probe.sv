// ============================================================================
// rlp_row_probe.sv: edges of the row error events at the core registers
// ============================================================================

// Samples the counter events at the core registers at every clk_core edge,
// as the core registers do, and gives the bench the edges at which they
// take rows of a code or partition error, and batch ends. With the CLEAR
// probe's edge, the bench knows whether each came before, at or after a
// CLEAR. The sign-off bench may not reach inside the design, so only the
// simulator runs of tests/run_bench.sh build this file in.
module rlp_row_probe (
  input logic clk,
  input logic count_code_error,
  input logic count_partition_error,
  input logic count_batch
);

  initial begin
    rlp_tb.row_probe_present = 1'b1;
  end

  always @(posedge clk) begin
    if (rlp_tb.row_probe_on) begin
      if (count_code_error === 1'b1 || count_partition_error === 1'b1) begin
        rlp_tb.row_probe_error_edges.push_back(rlp_tb.core_cycle);
      end
      if (count_batch === 1'b1) begin
        rlp_tb.row_probe_batch_edges.push_back(rlp_tb.core_cycle);
      end
    end
  end

endmodule

// ============================================================================
// Bind
// ============================================================================

bind rlp_tb rlp_row_probe u_row_probe (
  .clk                   (clk_core),
  .count_code_error      (dut.u_core_regs.count_code_error),
  .count_partition_error (dut.u_core_regs.count_partition_error),
  .count_batch           (dut.u_core_regs.count_batch)
);
