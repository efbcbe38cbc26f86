// ============================================================================
// rlp_slice.sv: hardened partition with sixteen run writers
// ============================================================================

module rlp_slice
  import rlp_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_core_n,
  input  logic                   piece_valid,
  input  logic                   piece_flush,
  input  logic [3:0]             piece_writer,
  input  logic [VALUE_BITS-1:0]  piece_value,
  input  logic [LENGTH_BITS-1:0] piece_length,
  output logic                   piece_credit,
  output logic                   word_valid,
  output logic [3:0]             word_writer,
  output logic [WORD_BITS-1:0]   word_data,
  output logic                   word_last,
  input  logic                   word_credit,
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [7:0]             scan_in,
  output logic [7:0]             scan_out
);

  // Writers below LOW_WRITERS stage in SRAM 0, the rest in SRAM 1. Each
  // SRAM holds eight rings of RING_SLOTS words.
  localparam int LOW_WRITERS = WRITERS / 2;
  localparam int RINGS       = 8;

  // ==========================================================================
  // Reset distribution
  // ==========================================================================

  // One register stage, copied for each unit. The top gives its own flops
  // the same depth, so the whole core domain leaves reset on one edge.
  logic               reset_fifo_n;
  logic [WRITERS-1:0] reset_writer_n;
  logic [1:0]         reset_stage_n;
  logic               reset_drain_n;

  always_ff @(posedge clk_core) begin
    reset_fifo_n   <= rst_core_n;
    reset_writer_n <= {WRITERS{rst_core_n}};
    reset_stage_n  <= {2{rst_core_n}};
    reset_drain_n  <= rst_core_n;
  end

  // ==========================================================================
  // Input FIFO
  // ==========================================================================

  logic [VALUE_BITS-1:0]       head_value;
  logic                        head_repeats;
  logic [WRITERS-1:0]          writer_ready;
  logic [1:0]                  dispatch_valid;
  logic [1:0]                  dispatch_flush;
  logic [1:0][2:0]             dispatch_index;
  logic [1:0][VALUE_BITS-1:0]  dispatch_value;
  logic [1:0][LENGTH_BITS-1:0] dispatch_length;

  rlp_slice_fifo u_fifo (
    .clk             (clk_core),
    .rst_n           (reset_fifo_n),
    .piece_valid     (piece_valid),
    .piece_flush     (piece_flush),
    .piece_writer    (piece_writer),
    .piece_value     (piece_value),
    .piece_length    (piece_length),
    .piece_credit    (piece_credit),
    .head_value      (head_value),
    .head_repeats    (head_repeats),
    .writer_ready    (writer_ready),
    .dispatch_valid  (dispatch_valid),
    .dispatch_flush  (dispatch_flush),
    .dispatch_index  (dispatch_index),
    .dispatch_value  (dispatch_value),
    .dispatch_length (dispatch_length)
  );

  // ==========================================================================
  // Run writers and rings
  // ==========================================================================

  // per SRAM, padded to RINGS
  logic [1:0][RINGS-1:0]                    pending;
  logic [1:0][RINGS-1:0][2:0][RUN_BITS-1:0] pending_runs;
  logic [1:0][RINGS-1:0][1:0]               pending_count;
  logic [1:0][RINGS-1:0]                    pending_flush;
  logic [1:0][RINGS-1:0][2:0]               pending_index;
  logic [1:0][RINGS-1:0]                    grant;
  logic [1:0][RINGS-1:0]                    ring_full;
  logic [1:0][RINGS-1:0]                    ring_nonempty;
  logic [1:0][RINGS-1:0][2:0]               ring_write_slot;
  logic [1:0][RINGS-1:0][2:0]               ring_read_slot;
  logic [1:0][RINGS-1:0]                    ring_read;

  for (genvar s = 0; s < 2; s++) begin : g_stage
    localparam int BASE  = (s == 0) ? 0 : LOW_WRITERS;
    localparam int COUNT = (s == 0) ? LOW_WRITERS : WRITERS - LOW_WRITERS;

    for (genvar r = 0; r < RINGS; r++) begin : g_ring
      if (r < COUNT) begin : g_writer
        rlp_writer #(
          .INDEX (r)
        ) u_writer (
          .clk           (clk_core),
          .rst_n         (reset_writer_n[BASE + r]),
          .scan_en       (scan_en),
          .piece_valid   (dispatch_valid[s]),
          .piece_flush   (dispatch_flush[s]),
          .piece_index   (dispatch_index[s]),
          .piece_value   (dispatch_value[s]),
          .piece_length  (dispatch_length[s]),
          .head_value    (head_value),
          .head_repeats  (head_repeats),
          .ready         (writer_ready[BASE + r]),
          .pending       (pending[s][r]),
          .grant         (grant[s][r]),
          .pending_runs  (pending_runs[s][r]),
          .pending_count (pending_count[s][r]),
          .pending_flush (pending_flush[s][r]),
          .pending_index (pending_index[s][r])
        );

        rlp_ring u_ring (
          .clk        (clk_core),
          .rst_n      (reset_writer_n[BASE + r]),
          .write      (grant[s][r]),
          .read       (ring_read[s][r]),
          .full       (ring_full[s][r]),
          .nonempty   (ring_nonempty[s][r]),
          .write_slot (ring_write_slot[s][r]),
          .read_slot  (ring_read_slot[s][r])
        );
      end else begin : g_absent
        assign pending[s][r]         = 1'b0;
        assign pending_runs[s][r]    = '0;
        assign pending_count[s][r]   = '0;
        assign pending_flush[s][r]   = 1'b0;
        assign pending_index[s][r]   = '0;
        assign ring_full[s][r]       = 1'b1;
        assign ring_nonempty[s][r]   = 1'b0;
        assign ring_write_slot[s][r] = '0;
        assign ring_read_slot[s][r]  = '0;
      end
    end
  end

  // ==========================================================================
  // Staging SRAMs
  // ==========================================================================

  logic [1:0]                 writing;
  logic [1:0]                 read;
  logic [1:0][5:0]            read_address;
  logic [1:0][WORD_BITS-1:0]  read_data;

  for (genvar s = 0; s < 2; s++) begin : g_sram
    logic                 chip_enable;
    logic                 write_enable;
    logic [5:0]           address;
    logic [WORD_BITS-1:0] write_data;

    rlp_write_arbiter #(
      .WIDTH (RINGS)
    ) u_arbiter (
      .clk               (clk_core),
      .rst_n             (reset_stage_n[s]),
      .scan_en           (scan_en),
      .pending           (pending[s]),
      .pending_runs      (pending_runs[s]),
      .pending_count     (pending_count[s]),
      .pending_flush     (pending_flush[s]),
      .pending_index     (pending_index[s]),
      .ring_full         (ring_full[s]),
      .ring_slot         (ring_write_slot[s]),
      .grant             (grant[s]),
      .writing           (writing[s]),
      .read              (read[s]),
      .read_address      (read_address[s]),
      .sram_chip_enable  (chip_enable),
      .sram_write_enable (write_enable),
      .sram_address      (address),
      .sram_write_data   (write_data)
    );

    rlp_sram_64x256 u_sram (
      .clk          (clk_core),
      .chip_enable  (chip_enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (write_data),
      .read_data    (read_data[s]),
      .scan_mode    (scan_mode)
    );
  end

  // ==========================================================================
  // Drain
  // ==========================================================================

  rlp_drain #(
    .WIDTH     (RINGS),
    .HIGH_BASE (LOW_WRITERS)
  ) u_drain (
    .clk           (clk_core),
    .rst_n         (reset_drain_n),
    .scan_en       (scan_en),
    .ring_nonempty (ring_nonempty),
    .ring_slot     (ring_read_slot),
    .writing       (writing),
    .ring_read     (ring_read),
    .read          (read),
    .read_address  (read_address),
    .read_data     (read_data),
    .word_credit   (word_credit),
    .word_valid    (word_valid),
    .word_writer   (word_writer),
    .word_data     (word_data),
    .word_last     (word_last)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // chains are stitched in layout
  logic scan_in_unused;

  assign scan_in_unused = ^scan_in;
  assign scan_out       = '0;

endmodule
