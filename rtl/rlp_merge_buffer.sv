// ============================================================================
// rlp_merge_buffer.sv: page merger input buffer for one slice
// ============================================================================

module rlp_merge_buffer
  import rlp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // slice word pins
  input  logic                 word_valid,
  input  logic [3:0]           word_writer,
  input  logic [WORD_BITS-1:0] word_data,
  input  logic                 word_last,
  output logic                 word_credit,

  // oldest word
  output logic                 head_valid,
  output logic [3:0]           head_writer,
  output logic [WORD_BITS-1:0] head_data,
  output logic                 head_last,
  input  logic                 head_pop
);

  localparam int POINTER_BITS = $clog2(MERGE_BUFFER);
  localparam int ENTRY_BITS   = WORD_BITS + 5;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   filled;
  logic [ENTRY_BITS-1:0]   entry [MERGE_BUFFER];

  // pointers and credit
  // The slice sends only against a credit, so a word never finds the
  // buffer full.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      filled        <= '0;
      word_credit   <= 1'b0;
    end else begin
      if (word_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (head_pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      filled      <= filled + (POINTER_BITS+1)'(word_valid) - (POINTER_BITS+1)'(head_pop);
      word_credit <= head_pop;
    end
  end

  // entries, each behind its own clock gate
  for (genvar slot = 0; slot < MERGE_BUFFER; slot++) begin : g_entry
    logic                  load;
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] stored;

    assign load = word_valid & (write_pointer == POINTER_BITS'(slot));

    rlp_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {word_last, word_writer, word_data};
    end

    assign entry[slot] = stored;
  end

  assign head_valid = filled != '0;
  assign {head_last, head_writer, head_data} = entry[read_pointer];

endmodule
