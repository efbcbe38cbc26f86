// ============================================================================
// rlp_east_merge.sv: trunk and east slices onto the output FIFO
// ============================================================================

module rlp_east_merge
  import rlp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // trunk from the west merge
  input  logic                 trunk_valid,
  input  logic                 trunk_source,
  input  logic [3:0]           trunk_writer,
  input  logic [WORD_BITS-1:0] trunk_data,
  input  logic                 trunk_last,
  output logic                 trunk_take,

  // buffers of u_slice2 and u_slice3
  input  logic [1:0]           head_valid,
  input  logic [3:0]           head_writer [2],
  input  logic [WORD_BITS-1:0] head_data   [2],
  input  logic [1:0]           head_last,
  output logic [1:0]           head_pop,

  // output FIFO
  input  logic                 fifo_full,
  output logic                 fifo_write,
  output logic [WORD_BITS-1:0] fifo_data,
  output logic [5:0]           fifo_partition,
  output logic                 fifo_last
);

  // The turns go to the trunk, u_slice2, the trunk and u_slice3. The trunk
  // carries two slices, and every slice gets a quarter of the port when
  // all have words waiting.
  logic [1:0] turn;
  logic [3:0] turn_ready;
  logic [2:0] ready_ahead;
  logic [1:0] offset;
  logic       grant_found;
  logic [1:0] grant_turn;
  logic       east;

  assign turn_ready  = {head_valid[1], trunk_valid, head_valid[0], trunk_valid};

  // first ready turn from the current one
  assign ready_ahead = 3'({turn_ready, turn_ready} >> turn);

  always_comb begin
    if (ready_ahead[0]) begin
      offset = 2'd0;
    end else if (ready_ahead[1]) begin
      offset = 2'd1;
    end else if (ready_ahead[2]) begin
      offset = 2'd2;
    end else begin
      offset = 2'd3;
    end
  end

  assign grant_found = |turn_ready;
  assign grant_turn  = turn + offset;

  assign fifo_write = grant_found & ~fifo_full;
  assign trunk_take = fifo_write & ~grant_turn[0];
  assign head_pop   = {fifo_write & (grant_turn == 2'd3), fifo_write & (grant_turn == 2'd1)};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
    end else if (fifo_write) begin
      turn <= grant_turn + 2'd1;
    end
  end

  // selected word
  assign east = grant_turn[1];

  always_comb begin
    if (grant_turn[0]) begin
      fifo_data      = head_data[east];
      fifo_partition = {1'b1, east, head_writer[east]};
      fifo_last      = head_last[east];
    end else begin
      fifo_data      = trunk_data;
      fifo_partition = {1'b0, trunk_source, trunk_writer};
      fifo_last      = trunk_last;
    end
  end

endmodule
