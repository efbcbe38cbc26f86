// ============================================================================
// rlp_west_merge.sv: west slices onto the page trunk
// ============================================================================

module rlp_west_merge
  import rlp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // buffers of u_slice0 and u_slice1
  input  logic [1:0]           head_valid,
  input  logic [3:0]           head_writer [2],
  input  logic [WORD_BITS-1:0] head_data   [2],
  input  logic [1:0]           head_last,
  output logic [1:0]           head_pop,

  // trunk toward the east merge
  output logic                 trunk_valid,
  output logic                 trunk_source,
  output logic [3:0]           trunk_writer,
  output logic [WORD_BITS-1:0] trunk_data,
  output logic                 trunk_last,
  input  logic                 trunk_take
);

  logic trunk_free;
  logic load;
  logic pick_south;
  logic last_south;
  logic trunk_clk;

  // take the two buffers in turn
  assign trunk_free = ~trunk_valid | trunk_take;
  assign load       = trunk_free & (|head_valid);
  assign pick_south = head_valid[1] & (~head_valid[0] | ~last_south);
  assign head_pop   = {load & pick_south, load & ~pick_south};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trunk_valid <= 1'b0;
      last_south  <= 1'b1;
    end else begin
      trunk_valid <= load | ~trunk_free;
      if (load) begin
        last_south <= pick_south;
      end
    end
  end

  // trunk register
  rlp_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (trunk_clk)
  );

  always_ff @(posedge trunk_clk) begin
    trunk_source <= pick_south;
    trunk_writer <= head_writer[pick_south];
    trunk_data   <= head_data[pick_south];
    trunk_last   <= head_last[pick_south];
  end

endmodule
