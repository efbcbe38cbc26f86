// ============================================================================
// rlp_clear_probe.sv: edge of each CLEAR at the core side
// ============================================================================

// Samples the bridge's core-side command at every clk_core edge, as the core
// registers do, and gives the bench the edges at which a CLEAR write is held.
// The sign-off bench may not reach inside the design, so only the simulator
// runs of tests/run_bench.sh build this file in.
module rlp_clear_probe (
  input logic       clk,
  input logic       command_valid,
  input logic       command_we,
  input logic [7:0] command_address
);

  initial begin
    rlp_tb.clear_probe_present = 1'b1;
  end

  always @(posedge clk) begin
    if (command_valid === 1'b1 && command_we === 1'b1 && command_address === rlp_tb_pkg::ADDR_CLEAR) begin
      if (rlp_tb.clear_probe_edges == 0) begin
        rlp_tb.clear_probe_first = rlp_tb.core_cycle;
      end
      rlp_tb.clear_probe_last = rlp_tb.core_cycle;
      rlp_tb.clear_probe_edges++;
    end
  end

endmodule

// ============================================================================
// Bind
// ============================================================================

bind rlp_tb rlp_clear_probe u_clear_probe (
  .clk             (clk_core),
  .command_valid   (dut.u_bridge_core.command_valid),
  .command_we      (dut.u_bridge_core.command_we),
  .command_address (dut.u_bridge_core.command_address)
);
