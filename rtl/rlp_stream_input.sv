// ============================================================================
// rlp_stream_input.sv: skid register pair at a stream input
// ============================================================================

module rlp_stream_input #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,

  // pins
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  // toward the core
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // The pins load the two registers in turn and a pointer selects the
  // older one, so out_ready reaches only the pointer and the valid flops.
  logic [WIDTH-1:0] entry [2];
  logic [1:0]       entry_valid;
  logic [1:0]       entry_valid_next;
  logic             write_pointer;
  logic             read_pointer;
  logic             accept;
  logic             pop;

  assign accept = in_valid & in_ready;
  assign pop    = out_valid & out_ready;

  for (genvar slot = 0; slot < 2; slot++) begin : g_valid
    assign entry_valid_next[slot] = (entry_valid[slot] & ~(pop & (read_pointer == 1'(slot))))
                                  | (accept & (write_pointer == 1'(slot)));
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid   <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      in_ready      <= 1'b0;
    end else begin
      entry_valid   <= entry_valid_next;
      write_pointer <= write_pointer ^ accept;
      read_pointer  <= read_pointer ^ pop;
      in_ready      <= ~&entry_valid_next;
    end
  end

  // entries
  always_ff @(posedge clk) begin
    if (accept) begin
      entry[write_pointer] <= in_data;
    end
  end

  assign out_valid = entry_valid[read_pointer];
  assign out_data  = entry[read_pointer];

endmodule
