// ============================================================================
// rlp_counter_access.sv: counter state set through the simulator
// ============================================================================

// For the counter wrap run. Armed by the bench with a counter and an upper
// half, it waits for a read of that counter that the bridge takes to the
// core side while the counter has an event coming at the same edge. Just
// before that edge it sets the counter, by hierarchical assignment, to the
// upper half and a lower half that the event fills, so that the event
// carries into the upper half and the read, one edge later, meets the carry
// still pending. Until then it sums the amounts that reach the counter, so
// that the bench can expect every later value from its own count and the
// value set, without reading the counter's state. At the read's edge it
// tells whether the read met the carry pending.
// The sign-off bench may not reach inside the design, so only the simulator
// runs of tests/run_bench.sh build this file in.
module rlp_counter_access (
  input logic clk
);

  import rlp_pkg::*;
  import rlp_tb_pkg::*;

  int edges_since_set = 0;

  initial begin
    rlp_tb.counter_access_present = 1'b1;
  end

  // the amounts taken before the set, and the read after it
  always @(posedge clk) begin
    int slot;
    slot = rlp_tb.wrap_counter;
    if (slot < 0 || rlp_tb.wrap_done) begin
      edges_since_set = 0;
    end else if (!rlp_tb.wrap_set) begin
      if (rlp_tb.dut.u_core_regs.counter_event[slot] === 1'b1) begin
        rlp_tb.wrap_before += 32'(rlp_tb.dut.u_core_regs.counter_amount[slot]);
      end
    end else begin
      edges_since_set++;
      if (edges_since_set == 2) begin
        rlp_tb.wrap_carry_met = rlp_tb.dut.u_bridge_core.command_valid === 1'b1
                                && rlp_tb.dut.u_bridge_core.command_we === 1'b0
                                && rlp_tb.dut.u_bridge_core.command_address === ADDR_ROWS_CODE_ERROR + 8'(slot)
                                && rlp_tb.dut.u_core_regs.counter_carry[slot] === 1'b1;
        rlp_tb.wrap_done = 1'b1;
      end
    end
  end

  // the set, between the edge at which the bridge sees the read's request
  // and the edge at which it passes the read to the core registers
  always @(negedge clk) begin
    int slot;
    logic [LENGTH_BITS-1:0] amount;
    logic [31:0] value;
    slot = rlp_tb.wrap_counter;
    if (slot >= 0 && !rlp_tb.wrap_set && !rlp_tb.wrap_done
        && rlp_tb.dut.u_bridge_core.capture === 1'b1
        && rlp_tb.dut.u_bridge_core.request_we === 1'b0
        && rlp_tb.dut.u_bridge_core.request_address === ADDR_ROWS_CODE_ERROR + 8'(slot)
        && rlp_tb.dut.u_core_regs.counter_event[slot] === 1'b1) begin
      amount = rlp_tb.dut.u_core_regs.counter_amount[slot];
      value = {rlp_tb.wrap_high, 16'(17'h1_0000 - 17'(amount))};
      rlp_tb.dut.u_core_regs.counter_low[slot] <= value[15:0];
      rlp_tb.dut.u_core_regs.counter_high[slot] <= value[31:16];
      rlp_tb.dut.u_core_regs.counter_carry[slot] <= 1'b0;
      rlp_tb.wrap_value = value;
      rlp_tb.wrap_edge = rlp_tb.core_cycle;
      rlp_tb.wrap_set = 1'b1;
    end
  end

endmodule

// ============================================================================
// Bind
// ============================================================================

bind rlp_tb rlp_counter_access u_counter_access (
  .clk (clk_core)
);
