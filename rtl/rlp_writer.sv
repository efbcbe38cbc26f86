// ============================================================================
// rlp_writer.sv: run writer with merge and packing buffers
// ============================================================================

module rlp_writer
  import rlp_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       piece_valid,
  input  logic                       piece_flush,
  input  logic [2:0]                 piece_index,
  input  logic [VALUE_BITS-1:0]      piece_value,
  input  logic [LENGTH_BITS-1:0]     piece_length,
  input  logic [VALUE_BITS-1:0]      head_value,
  input  logic                       head_repeats,
  output logic                       ready,

  output logic                       pending,
  input  logic                       grant,
  output logic [2:0][RUN_BITS-1:0]   pending_runs,
  output logic [1:0]                 pending_count,
  output logic                       pending_flush,
  output logic [2:0]                 pending_index
);

  localparam int WORD_RUNS = 3;

  // dispatch decode
  logic hit;
  logic flush;

  assign hit   = piece_valid & ~piece_flush & (piece_index == 3'(INDEX));
  assign flush = piece_valid & piece_flush;

  // value compare, a cycle ahead
  // The FIFO head is compared one cycle early with the value this writer
  // will hold after the piece now in dispatch (head_repeats when that piece
  // is its own), which keeps the 64-bit compare out of the merge loop. The
  // result counts only if the head is popped on this edge.
  logic                   held_valid;
  logic [VALUE_BITS-1:0]  held_value;
  logic [LENGTH_BITS-1:0] held_length;
  logic                   same_value;

  always_ff @(posedge clk) begin
    same_value <= hit ? head_repeats : (head_value == held_value);
  end

  // merge
  logic [LENGTH_BITS:0] length_sum;
  logic                 merge;
  logic                 push;

  assign length_sum = {1'b0, held_length} + {1'b0, piece_length};
  assign merge      = held_valid & same_value & ~length_sum[LENGTH_BITS];
  assign push       = held_valid & (flush | (hit & ~merge));

  // held run
  logic held_clk;

  rlp_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (hit),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  // an equal value is reloaded unchanged, so only the length depends on merge
  always_ff @(posedge held_clk) begin
    held_value  <= piece_value;
    held_length <= merge ? length_sum[LENGTH_BITS-1:0] : piece_length;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (hit) begin
      held_valid <= 1'b1;
    end else if (flush) begin
      held_valid <= 1'b0;
    end
  end

  // packing buffer state
  logic            assemble;
  logic            older;
  logic [1:0]      closed;
  logic [1:0][1:0] count;
  logic [1:0]      word_flush;
  logic [1:0][2:0] word_index;
  logic [2:0]      page_index;
  logic            close;
  logic            flip;

  assign older = ~assemble;
  assign close = push & (flush | (count[assemble] == 2'd2));
  assign flip  = (close & (~closed[older] | grant)) | (closed[assemble] & grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assemble   <= 1'b0;
      closed     <= '0;
      count      <= '0;
      word_flush <= '0;
      word_index <= '0;
      page_index <= 3'd0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (grant && older == 1'(b)) begin
          closed[b] <= 1'b0;
          count[b]  <= 2'd0;
        end
        if (push && assemble == 1'(b)) begin
          count[b] <= count[b] + 2'd1;
        end
        if (close && assemble == 1'(b)) begin
          closed[b]     <= 1'b1;
          word_flush[b] <= flush;
          word_index[b] <= page_index;
        end
      end

      if (close) begin
        page_index <= flush ? 3'd0 : page_index + 3'd1;
      end

      if (flip) begin
        assemble <= ~assemble;
      end
    end
  end

  // run slots
  logic [1:0][WORD_RUNS-1:0][RUN_BITS-1:0] slot;

  // The held run is copied into the next free slot on every item, and a
  // merge simply leaves the copy beyond the word's count. This keeps the
  // merge result off the slot clock enables.
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar r = 0; r < WORD_RUNS; r++) begin : g_slot
      logic                load;
      logic                slot_clk;
      logic [RUN_BITS-1:0] run;

      assign load = (hit | flush) & ~closed[b] & (assemble == 1'(b)) & (count[b] == 2'(r));

      rlp_clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        run <= {held_length, held_value};
      end

      assign slot[b][r] = run;
    end
  end

  // pending word
  assign pending       = closed[older];
  assign pending_runs  = slot[older];
  assign pending_count = count[older];
  assign pending_flush = word_flush[older];
  assign pending_index = word_index[older];

  // Ready is registered, so a ready computed from this state must also cover
  // the item now in the dispatch register and the one popped this cycle:
  // three items, each pushing at most one run. With no pending word the two
  // buffers take any three. With a pending word they fit only into an empty
  // assembling buffer, and not when the item now in dispatch is a flush that
  // closes a held run, because the second piece after it would push into a
  // closed buffer. A single writer fed different values closes a word every
  // third piece and has it granted on the next edge, so ready stays high.
  logic ready_next;

  assign ready_next = ~closed[older]
                    | (~closed[assemble] & (count[assemble] == 2'd0) & ~(flush & held_valid));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b1;
    end else begin
      ready <= ready_next;
    end
  end

endmodule
