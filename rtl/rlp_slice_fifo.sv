// ============================================================================
// rlp_slice_fifo.sv: piece input FIFO and dispatch registers
// ============================================================================

module rlp_slice_fifo
  import rlp_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic                             piece_valid,
  input  logic                             piece_flush,
  input  logic [3:0]                       piece_writer,
  input  logic [VALUE_BITS-1:0]            piece_value,
  input  logic [LENGTH_BITS-1:0]           piece_length,
  output logic                             piece_credit,

  output logic [VALUE_BITS-1:0]            head_value,
  output logic                             head_repeats,
  input  logic [WRITERS-1:0]               writer_ready,
  output logic [1:0]                       dispatch_valid,
  output logic [1:0]                       dispatch_flush,
  output logic [1:0][2:0]                  dispatch_index,
  output logic [1:0][VALUE_BITS-1:0]       dispatch_value,
  output logic [1:0][LENGTH_BITS-1:0]      dispatch_length
);

  localparam int LOW_WRITERS = WRITERS / 2;

  typedef struct packed {
    logic                   flush;
    logic [3:0]             writer;
    logic [LENGTH_BITS-1:0] length;
    logic [VALUE_BITS-1:0]  value;
  } entry_t;

  entry_t                entry [SLICE_FIFO];
  entry_t                incoming;
  logic [SLICE_FIFO-1:0] occupied;
  logic [SLICE_FIFO-1:0] write_slot;
  logic [SLICE_FIFO-1:0] read_slot;

  // entry capture
  assign incoming.flush  = piece_flush;
  assign incoming.writer = piece_writer;
  assign incoming.length = piece_length;
  assign incoming.value  = piece_value;

  // The free entry under the write pointer loads the pins on every cycle,
  // so piece_valid only moves the pointer and stays off the data enables.
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLICE_FIFO; i++) begin
      if (write_slot[i] && !occupied[i]) begin
        entry[i] <= incoming;
      end
    end
  end

  // head entry
  entry_t head;
  logic   head_valid;

  always_comb begin
    head = '0;
    for (int i = 0; i < SLICE_FIFO; i++) begin
      head = head | (read_slot[i] ? entry[i] : '0);
    end
  end

  assign head_valid = |(occupied & read_slot);
  assign head_value = head.value;

  // ready of the head's writer
  logic [15:0] ready_by_writer;
  logic        head_ready;
  logic        in_range;
  logic        in_high;
  logic [2:0]  high_index;
  logic        pop;

  // A piece for a writer number of WRITERS or more is popped and dropped
  // rather than left to block the FIFO. The top never sends one.
  for (genvar w = 0; w < 16; w++) begin : g_ready
    if (w < WRITERS) begin : g_writer
      assign ready_by_writer[w] = writer_ready[w];
    end else begin : g_absent
      assign ready_by_writer[w] = 1'b1;
    end
  end

  // a flush marker goes to every writer at once
  assign head_ready = head.flush ? &writer_ready : ready_by_writer[head.writer];
  assign pop        = head_valid & head_ready;

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied     <= '0;
      write_slot   <= SLICE_FIFO'(1);
      read_slot    <= SLICE_FIFO'(1);
      piece_credit <= 1'b0;
    end else begin
      occupied <= (occupied & ~(read_slot & {SLICE_FIFO{pop}}))
                | (write_slot & {SLICE_FIFO{piece_valid}});
      if (piece_valid) begin
        write_slot <= {write_slot[SLICE_FIFO-2:0], write_slot[SLICE_FIFO-1]};
      end
      if (pop) begin
        read_slot <= {read_slot[SLICE_FIFO-2:0], read_slot[SLICE_FIFO-1]};
      end
      piece_credit <= pop;
    end
  end

  // dispatch, one copy for each staging SRAM's writers
  assign in_range   = {1'b0, head.writer} < 5'(WRITERS);
  assign in_high    = head.writer >= 4'(LOW_WRITERS);
  assign high_index = 3'(head.writer - 4'(LOW_WRITERS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_valid <= '0;
    end else begin
      dispatch_valid[0] <= pop & (head.flush | ~in_high);
      dispatch_valid[1] <= pop & (head.flush | (in_high & in_range));
    end
  end

  // head value against the piece now in dispatch
  assign head_repeats = head.value == dispatch_value[0];

  always_ff @(posedge clk) begin
    dispatch_flush[0]  <= head.flush;
    dispatch_flush[1]  <= head.flush;
    dispatch_index[0]  <= head.writer[2:0];
    dispatch_index[1]  <= high_index;
    dispatch_value[0]  <= head.value;
    dispatch_value[1]  <= head.value;
    dispatch_length[0] <= head.length;
    dispatch_length[1] <= head.length;
  end

endmodule
