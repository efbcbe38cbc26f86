// ============================================================================
// rlp_output_fifo.sv: two-entry FIFO driving the page-write pins
// ============================================================================

module rlp_output_fifo
  import rlp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // from the east merge
  input  logic                 write,
  input  logic [WORD_BITS-1:0] write_data,
  input  logic [5:0]           write_partition,
  input  logic                 write_last,
  output logic                 full,

  // page-write pins
  output logic                 page_valid,
  input  logic                 page_ready,
  output logic [WORD_BITS-1:0] page_data,
  output logic [5:0]           page_partition,
  output logic                 page_last,

  // port events for the page counters
  output logic                 word_event,
  output logic                 stall_event
);

  localparam int ENTRY_BITS = WORD_BITS + 7;
  localparam int GROUP_BITS = 8;
  localparam int GROUPS     = (ENTRY_BITS + GROUP_BITS - 1) / GROUP_BITS;

  logic [WORD_BITS-1:0]  entry_data [2];
  logic [6:0]            entry_tag [2];
  logic [ENTRY_BITS-1:0] entry [2];
  logic [1:0]            entry_valid;
  logic [1:0]            entry_valid_next;
  logic                  write_pointer;
  logic [GROUPS-1:0]     read_pointer;
  logic                  pop;

  // page_ready reaches only the valid flops and the read pointer copies
  assign pop = page_valid & page_ready;

  for (genvar slot = 0; slot < 2; slot++) begin : g_valid
    assign entry_valid_next[slot] = (entry_valid[slot] & ~(pop & (read_pointer[0] == 1'(slot))))
                                  | (write & (write_pointer == 1'(slot)));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid   <= '0;
      page_valid    <= 1'b0;
      write_pointer <= 1'b0;
    end else begin
      entry_valid   <= entry_valid_next;
      page_valid    <= |entry_valid_next;
      write_pointer <= write_pointer ^ write;
    end
  end

  // entries
  // The tags are reset so that page_partition and page_last are known from
  // reset on, also while page_valid is low. The data bits need no reset.
  always_ff @(posedge clk) begin
    if (write) begin
      entry_data[write_pointer] <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_tag[0] <= '0;
      entry_tag[1] <= '0;
    end else if (write) begin
      entry_tag[write_pointer] <= {write_last, write_partition};
    end
  end

  assign entry[0] = {entry_tag[0], entry_data[0]};
  assign entry[1] = {entry_tag[1], entry_data[1]};

  // One copy of the read pointer selects each group of eight output bits.
  // Each copy then drives its multiplexers without a buffer tree, which the
  // output budget has no room for.
  logic [ENTRY_BITS-1:0] head;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int LOW  = group * GROUP_BITS;
    localparam int HIGH = (LOW + GROUP_BITS < ENTRY_BITS) ? LOW + GROUP_BITS - 1 : ENTRY_BITS - 1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pointer[group] <= 1'b0;
      end else begin
        read_pointer[group] <= read_pointer[group] ^ pop;
      end
    end

    assign head[HIGH:LOW] = read_pointer[group] ? entry[1][HIGH:LOW] : entry[0][HIGH:LOW];
  end

  // Port events
  // A word was taken where the first read pointer copy differs from its
  // registered copy, and a stall is a valid cycle without one. Both come
  // from flops, because page_ready must carry no further load.
  logic pointer_copy;
  logic valid_copy;
  logic word_taken;

  assign word_taken = read_pointer[0] ^ pointer_copy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_copy <= 1'b0;
      valid_copy   <= 1'b0;
      word_event   <= 1'b0;
      stall_event  <= 1'b0;
    end else begin
      pointer_copy <= read_pointer[0];
      valid_copy   <= |entry_valid;
      word_event   <= word_taken;
      stall_event  <= valid_copy & ~word_taken;
    end
  end

  assign full = &entry_valid;
  assign {page_last, page_partition, page_data} = head;

endmodule
