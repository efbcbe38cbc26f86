// ============================================================================
// rlp_round_robin.sv: round-robin pick among requesters
// ============================================================================

module rlp_round_robin #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] above_last;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_first;
  logic [WIDTH-1:0] request_first;

  // lowest request above the last grant, else lowest overall
  assign masked        = request & above_last;
  assign masked_first  = masked & (~masked + WIDTH'(1));
  assign request_first = request & (~request + WIDTH'(1));
  assign grant         = (masked != '0) ? masked_first : request_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last <= '0;
    end else if (advance) begin
      above_last <= ~(grant | (grant - WIDTH'(1)));
    end
  end

endmodule
