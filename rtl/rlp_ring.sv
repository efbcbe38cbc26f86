// ============================================================================
// rlp_ring.sv: staging ring pointers of one writer
// ============================================================================

module rlp_ring
  import rlp_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       write,
  input  logic       read,
  output logic       full,
  output logic       nonempty,
  output logic [2:0] write_slot,
  output logic [2:0] read_slot
);

  logic [3:0] words;

  assign full     = words == 4'(RING_SLOTS);
  assign nonempty = words != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words      <= 4'd0;
      write_slot <= 3'd0;
      read_slot  <= 3'd0;
    end else begin
      if (write) begin
        write_slot <= write_slot + 3'd1;
      end
      if (read) begin
        read_slot <= read_slot + 3'd1;
      end
      if (write && !read) begin
        words <= words + 4'd1;
      end else if (read && !write) begin
        words <= words - 4'd1;
      end
    end
  end

endmodule
