// ============================================================================
// rlp_aligner.sv: run aligner and piece register
// ============================================================================

module rlp_aligner
  import rlp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // key runs at the head of the lookup queue
  input  logic                   head_valid,
  input  logic [5:0]             head_partition,
  input  logic [LENGTH_BITS-1:0] head_length,
  input  logic                   head_last,
  input  logic                   head_code_error,
  input  logic                   head_partition_error,
  output logic                   head_pop,
  output logic                   head_update,
  output logic [LENGTH_BITS-1:0] head_remaining,

  // payload runs from the stream input
  input  logic                   pay_in_valid,
  output logic                   pay_in_ready,
  input  logic [VALUE_BITS-1:0]  pay_in_value,
  input  logic [LENGTH_BITS-1:0] pay_in_length,
  input  logic                   pay_in_last,

  // spine
  output logic [SLICES-1:0]      piece_valid,
  output logic                   piece_flush,
  output logic [3:0]             piece_writer,
  output logic [VALUE_BITS-1:0]  piece_value,
  output logic [LENGTH_BITS-1:0] piece_length,
  input  logic [SLICES-1:0]      piece_credit,

  // counter events, one cycle after the rows are consumed
  output logic [LENGTH_BITS-1:0] count_rows,
  output logic                   count_code_error,
  output logic                   count_partition_error,
  output logic                   count_leftover_key,
  output logic                   count_leftover_payload,
  output logic [1:0]             count_zero_runs,
  output logic                   count_batch
);

  // ==========================================================================
  // Current payload run
  // ==========================================================================

  logic                   pay_valid;
  logic [VALUE_BITS-1:0]  pay_value;
  logic [LENGTH_BITS-1:0] pay_length;
  logic                   pay_last;
  logic                   pay_pop;
  logic                   pay_update;

  assign pay_in_ready = ~pay_valid | pay_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pay_valid <= 1'b0;
    end else if (pay_in_ready) begin
      pay_valid <= pay_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pay_in_ready) begin
      pay_value  <= pay_in_value;
      pay_length <= pay_in_length;
      pay_last   <= pay_in_last;
    end else if (pay_update) begin
      pay_length <= pay_length - head_length;
    end
  end

  // ==========================================================================
  // Pairing
  // ==========================================================================

  logic                   key_done;
  logic                   pay_done;
  logic [SLICES-1:0]      credit_available;
  logic                   key_exhausted;
  logic                   pay_exhausted;
  logic [LENGTH_BITS-1:0] shorter_length;
  logic                   no_rows;
  logic                   wants_piece;
  logic [1:0]             slice;
  logic                   pairing;
  logic                   advance;
  logic                   drain_key;
  logic                   drain_payload;
  logic                   flush;
  logic                   send;

  assign key_exhausted  = head_length <= pay_length;
  assign pay_exhausted  = pay_length <= head_length;
  assign shorter_length = key_exhausted ? head_length : pay_length;
  assign no_rows        = (head_length == '0) | (pay_length == '0);
  assign wants_piece    = ~no_rows & ~head_code_error & ~head_partition_error;
  assign slice          = head_partition[5:4];

  // A zero-length run pairs with no rows and leaves without a piece. Once
  // one stream has passed its last run, the other stream's rows up to its
  // own last run are dropped and counted, and the flush waits for both.
  assign pairing        = ~key_done & ~pay_done & head_valid & pay_valid;
  assign advance        = pairing & (~wants_piece | credit_available[slice]);
  assign drain_key      = pay_done & ~key_done & head_valid;
  assign drain_payload  = key_done & ~pay_done & pay_valid;
  assign flush          = key_done & pay_done & (&credit_available);
  assign send          = advance & wants_piece;

  assign head_pop       = (advance & key_exhausted) | drain_key;
  assign pay_pop        = (advance & pay_exhausted) | drain_payload;
  assign head_update    = advance & ~key_exhausted;
  assign head_remaining = head_length - pay_length;
  assign pay_update     = advance & ~pay_exhausted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_done <= 1'b0;
      pay_done <= 1'b0;
    end else if (flush) begin
      key_done <= 1'b0;
      pay_done <= 1'b0;
    end else begin
      if (head_pop && head_last) begin
        key_done <= 1'b1;
      end
      if (pay_pop && pay_last) begin
        pay_done <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Piece register
  // ==========================================================================

  logic [SLICES-1:0] sent;

  for (genvar target = 0; target < SLICES; target++) begin : g_sent
    assign sent[target] = (send & (slice == 2'(target))) | flush;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      piece_valid <= '0;
      piece_flush <= 1'b0;
    end else begin
      piece_valid <= sent;
      piece_flush <= flush;
    end
  end

  // the fields are qualified by piece_valid and load every cycle
  always_ff @(posedge clk) begin
    piece_writer <= head_partition[3:0];
    piece_value  <= pay_value;
    piece_length <= shorter_length;
  end

  // ==========================================================================
  // Piece credits
  // ==========================================================================

  for (genvar target = 0; target < SLICES; target++) begin : g_credit
    logic [3:0] credit;
    logic [3:0] credit_next;

    assign credit_next = credit - 4'(sent[target]) + 4'(piece_credit[target]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit                   <= 4'(SLICE_FIFO);
        credit_available[target] <= 1'b1;
      end else begin
        credit                   <= credit_next;
        credit_available[target] <= credit_next != '0;
      end
    end
  end

  // ==========================================================================
  // Counter events
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_code_error       <= 1'b0;
      count_partition_error  <= 1'b0;
      count_leftover_key     <= 1'b0;
      count_leftover_payload <= 1'b0;
      count_zero_runs        <= '0;
      count_batch            <= 1'b0;
    end else begin
      count_code_error       <= advance & ~no_rows & head_code_error;
      count_partition_error  <= advance & ~no_rows & ~head_code_error & head_partition_error;
      count_leftover_key     <= drain_key & (head_length != '0);
      count_leftover_payload <= drain_payload & (pay_length != '0);
      count_zero_runs        <= 2'(head_pop & (head_length == '0)) + 2'(pay_pop & (pay_length == '0));
      count_batch            <= flush;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_key) begin
      count_rows <= head_length;
    end else if (drain_payload) begin
      count_rows <= pay_length;
    end else begin
      count_rows <= shorter_length;
    end
  end

endmodule
