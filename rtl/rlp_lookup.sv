// ============================================================================
// rlp_lookup.sv: key code to partition lookup
// ============================================================================

module rlp_lookup
  import rlp_pkg::*;
#(
  localparam int INDEX_BITS = $clog2(TABLE_WORDS)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_mode,

  // key runs from the stream input
  input  logic                   key_valid,
  output logic                   key_ready,
  input  logic [CODE_BITS-1:0]   key_code,
  input  logic [LENGTH_BITS-1:0] key_length,
  input  logic                   key_last,

  // queue head toward the aligner
  output logic                   head_valid,
  output logic [5:0]             head_partition,
  output logic [LENGTH_BITS-1:0] head_length,
  output logic                   head_last,
  output logic                   head_code_error,
  output logic                   head_partition_error,
  input  logic                   head_pop,
  input  logic                   head_update,
  input  logic [LENGTH_BITS-1:0] head_remaining,

  // table access from the core registers
  input  logic                   table_request,
  input  logic                   table_write,
  input  logic [INDEX_BITS-1:0]  table_index,
  input  logic [127:0]           table_wdata,
  output logic                   table_done,
  output logic [127:0]           table_read_data,

  output logic                   lookup_idle
);

  // ==========================================================================
  // Admission
  // ==========================================================================

  // Four entries carry one key run a cycle. A run holds its entry from
  // admission until the aligner pops it three edges later, and the count
  // below sees that pop one cycle late.
  localparam int QUEUE = 4;

  logic [2:0] reserved;
  logic       slot_active;
  logic       read_phase;
  logic       table_start;
  logic       admit;

  assign table_start = table_request & ~slot_active & ~read_phase;
  assign admit       = key_valid & (reserved != 3'(QUEUE)) & ~table_start;
  assign key_ready   = admit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 3'(admit) - 3'(head_pop);
    end
  end

  // ==========================================================================
  // Division by 21
  // ==========================================================================

  // Both 4096 and 64 are 1 modulo 21. A code below CODE_LIMIT, split into
  // chunks c2, c1 and c0 of 3, 6 and 6 bits, equals
  // 21 * (195 * c2 + 3 * c1) + (c2 + c1 + c0). Only the chunk sum is then
  // divided, by comparison, and the stage holds no wide product.
  logic [7:0]            chunk_sum;
  logic [2:0]            sum_quotient;
  logic [4:0]            word_entry;
  logic [INDEX_BITS-1:0] word_index;

  assign chunk_sum = 8'(key_code[5:0]) + 8'(key_code[11:6]) + 8'(key_code[14:12]);

  always_comb begin
    if (chunk_sum >= 8'd126) begin
      sum_quotient = 3'd6;
      word_entry   = 5'(chunk_sum - 8'd126);
    end else if (chunk_sum >= 8'd105) begin
      sum_quotient = 3'd5;
      word_entry   = 5'(chunk_sum - 8'd105);
    end else if (chunk_sum >= 8'd84) begin
      sum_quotient = 3'd4;
      word_entry   = 5'(chunk_sum - 8'd84);
    end else if (chunk_sum >= 8'd63) begin
      sum_quotient = 3'd3;
      word_entry   = 5'(chunk_sum - 8'd63);
    end else if (chunk_sum >= 8'd42) begin
      sum_quotient = 3'd2;
      word_entry   = 5'(chunk_sum - 8'd42);
    end else if (chunk_sum >= 8'd21) begin
      sum_quotient = 3'd1;
      word_entry   = 5'(chunk_sum - 8'd21);
    end else begin
      sum_quotient = 3'd0;
      word_entry   = 5'(chunk_sum);
    end
  end

  assign word_index = INDEX_BITS'(11'(key_code[14:12]) * 11'd195 + 11'(key_code[11:6]) * 11'd3 + 11'(sum_quotient));

  logic                   divide_valid;
  logic [INDEX_BITS-1:0]  divide_index;
  logic [4:0]             divide_entry;
  logic [LENGTH_BITS-1:0] divide_length;
  logic                   divide_last;
  logic                   divide_code_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divide_valid <= 1'b0;
    end else begin
      divide_valid <= admit;
    end
  end

  always_ff @(posedge clk) begin
    divide_index      <= word_index;
    divide_entry      <= word_entry;
    divide_length     <= key_length;
    divide_last       <= key_last;
    divide_code_error <= key_code >= CODE_BITS'(CODE_LIMIT);
  end

  // ==========================================================================
  // Table banks
  // ==========================================================================

  logic [7:0]   bank_address;
  logic [3:0]   bank_enable;
  logic         bank_write;
  logic [127:0] bank_data [4];

  // A table access gets a cycle in which no key run was admitted, so the
  // banks never see a key read and a table access together. The reset
  // gates the table's enable so that an access refused by a core reset
  // cannot write.
  assign bank_address = slot_active ? table_index[7:0] : divide_index[7:0];
  assign bank_write   = slot_active & table_write;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign bank_enable[bank] = (divide_valid & ~divide_code_error & (divide_index[INDEX_BITS-1:8] == 2'(bank)))
                             | (slot_active & rst_n & (table_index[INDEX_BITS-1:8] == 2'(bank)));

    rlp_sram_256x128 u_sram (
      .clk          (clk),
      .chip_enable  (bank_enable[bank]),
      .write_enable (bank_write),
      .address      (bank_address),
      .write_data   (table_wdata),
      .read_data    (bank_data[bank]),
      .scan_mode    (scan_mode)
    );
  end

  logic                   read_valid;
  logic [1:0]             read_bank;
  logic [4:0]             read_entry;
  logic [LENGTH_BITS-1:0] read_length;
  logic                   read_last;
  logic                   read_code_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= divide_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_bank       <= divide_index[INDEX_BITS-1:8];
    read_entry      <= divide_entry;
    read_length     <= divide_length;
    read_last       <= divide_last;
    read_code_error <= divide_code_error;
  end

  // ==========================================================================
  // Table access slot
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_active <= 1'b0;
      read_phase  <= 1'b0;
    end else begin
      slot_active <= table_start;
      read_phase  <= slot_active & ~table_write;
    end
  end

  assign table_done      = (slot_active & table_write) | read_phase;
  assign table_read_data = bank_data[table_index[INDEX_BITS-1:8]];

  // ==========================================================================
  // Bank and entry select
  // ==========================================================================

  logic [127:0] read_word;
  logic [5:0]   read_partition;

  assign read_word = bank_data[read_bank];

  always_comb begin
    read_partition = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (read_entry == 5'(entry)) begin
        read_partition = read_word[6*entry +: 6];
      end
    end
  end

  // ==========================================================================
  // Post-lookup queue
  // ==========================================================================

  // The head entry is a register of its own, so that the aligner reads it
  // without a select. The other entries wait in a ring behind it.
  localparam int WAITING = QUEUE - 1;

  logic                   read_partition_error;
  logic [5:0]             waiting_partition       [WAITING];
  logic [LENGTH_BITS-1:0] waiting_length          [WAITING];
  logic                   waiting_last            [WAITING];
  logic                   waiting_code_error      [WAITING];
  logic                   waiting_partition_error [WAITING];
  logic [1:0]             write_pointer;
  logic [1:0]             read_pointer;
  logic [1:0]             waiting_filled;
  logic                   waiting_empty;
  logic                   head_free;
  logic                   head_from_read;
  logic                   head_from_ring;
  logic                   ring_write;

  assign read_partition_error = ~read_code_error & (int'(read_partition[3:0]) >= WRITERS);

  assign waiting_empty  = waiting_filled == '0;
  assign head_free      = ~head_valid | head_pop;
  assign head_from_ring = head_free & ~waiting_empty;
  assign head_from_read = head_free & waiting_empty & read_valid;
  assign ring_write     = read_valid & ~head_from_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid     <= 1'b0;
      write_pointer  <= '0;
      read_pointer   <= '0;
      waiting_filled <= '0;
    end else begin
      if (head_free) begin
        head_valid <= ~waiting_empty | read_valid;
      end
      if (ring_write) begin
        write_pointer <= (write_pointer == 2'(WAITING - 1)) ? '0 : write_pointer + 2'd1;
      end
      if (head_from_ring) begin
        read_pointer <= (read_pointer == 2'(WAITING - 1)) ? '0 : read_pointer + 2'd1;
      end
      waiting_filled <= waiting_filled + 2'(ring_write) - 2'(head_from_ring);
    end
  end

  // head
  always_ff @(posedge clk) begin
    if (head_from_ring) begin
      head_partition       <= waiting_partition[read_pointer];
      head_length          <= waiting_length[read_pointer];
      head_last            <= waiting_last[read_pointer];
      head_code_error      <= waiting_code_error[read_pointer];
      head_partition_error <= waiting_partition_error[read_pointer];
    end else if (head_from_read) begin
      head_partition       <= read_partition;
      head_length          <= read_length;
      head_last            <= read_last;
      head_code_error      <= read_code_error;
      head_partition_error <= read_partition_error;
    end else if (head_update) begin
      head_length          <= head_remaining;
    end
  end

  // ring
  for (genvar slot = 0; slot < WAITING; slot++) begin : g_waiting
    always_ff @(posedge clk) begin
      if (ring_write && write_pointer == 2'(slot)) begin
        waiting_partition[slot]       <= read_partition;
        waiting_length[slot]          <= read_length;
        waiting_last[slot]            <= read_last;
        waiting_code_error[slot]      <= read_code_error;
        waiting_partition_error[slot] <= read_partition_error;
      end
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  assign lookup_idle = ~key_valid & ~divide_valid;

endmodule
