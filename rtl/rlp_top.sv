// ============================================================================
// rlp_top.sv: Ampthill-RLP top level
// ============================================================================

module rlp_top
  import rlp_pkg::*;
(
  // clocks and resets
  input  logic                 clk_core,
  input  logic                 clk_reg,
  input  logic                 rst_core_n,
  input  logic                 rst_reg_n,

  // key stream
  input  logic                 key_tvalid,
  output logic                 key_tready,
  input  logic [31:0]          key_tdata,
  input  logic                 key_tlast,

  // payload stream
  input  logic                 pay_tvalid,
  output logic                 pay_tready,
  input  logic [95:0]          pay_tdata,
  input  logic                 pay_tlast,

  // page-write port
  output logic                 page_valid,
  input  logic                 page_ready,
  output logic [WORD_BITS-1:0] page_data,
  output logic [5:0]           page_partition,
  output logic                 page_last,

  // register port
  input  logic                 reg_req,
  input  logic                 reg_we,
  input  logic [7:0]           reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic                 reg_ack,
  output logic [31:0]          reg_rdata,
  output logic                 reg_error,

  // scan
  input  logic                 scan_en,
  input  logic                 scan_mode,
  input  logic [3:0]           scan_top_in,
  output logic [3:0]           scan_top_out,
  input  logic [7:0]           scan_s0_in,
  input  logic [7:0]           scan_s1_in,
  input  logic [7:0]           scan_s2_in,
  input  logic [7:0]           scan_s3_in,
  output logic [7:0]           scan_s0_out,
  output logic [7:0]           scan_s1_out,
  output logic [7:0]           scan_s2_out,
  output logic [7:0]           scan_s3_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  // core reset copies by region
  localparam int RESET_INPUTS    = 0;
  localparam int RESET_ALIGNER   = 1;
  localparam int RESET_REGISTERS = 2;
  localparam int RESET_WEST      = 3;
  localparam int RESET_EAST      = 4;
  localparam int RESET_SLICE     = 5;
  localparam int CORE_COPIES     = RESET_SLICE + SLICES;

  logic [CORE_COPIES-1:0] core_rst_n;
  logic                   reg_rst_n;
  logic                   bridge_rst_n;

  rlp_reset #(
    .COPIES     (CORE_COPIES),
    .LOAD_STAGE ({{SLICES{1'b1}}, {RESET_SLICE{1'b0}}})
  ) u_core_reset (
    .clk        (clk_core),
    .reset_in_n (rst_core_n),
    .rst_n      (core_rst_n)
  );

  rlp_reset u_reg_reset (
    .clk        (clk_reg),
    .reset_in_n (rst_reg_n),
    .rst_n      (reg_rst_n)
  );

  // the bridge's core side follows the register reset, not the core reset
  rlp_reset u_bridge_reset (
    .clk        (clk_core),
    .reset_in_n (rst_reg_n),
    .rst_n      (bridge_rst_n)
  );

  // ==========================================================================
  // Stream inputs
  // ==========================================================================

  logic                   key_valid;
  logic                   key_ready;
  logic [CODE_BITS-1:0]   key_code;
  logic [LENGTH_BITS-1:0] key_length;
  logic                   key_last;

  rlp_stream_input #(
    .WIDTH (CODE_BITS + LENGTH_BITS + 1)
  ) u_key_input (
    .clk       (clk_core),
    .rst_n     (core_rst_n[RESET_INPUTS]),
    .in_valid  (key_tvalid),
    .in_ready  (key_tready),
    .in_data   ({key_tlast, key_tdata}),
    .out_valid (key_valid),
    .out_ready (key_ready),
    .out_data  ({key_last, key_length, key_code})
  );

  logic                   pay_valid;
  logic                   pay_ready;
  logic [VALUE_BITS-1:0]  pay_value;
  logic [LENGTH_BITS-1:0] pay_length;
  logic                   pay_last;

  rlp_stream_input #(
    .WIDTH (RUN_BITS + 1)
  ) u_pay_input (
    .clk       (clk_core),
    .rst_n     (core_rst_n[RESET_INPUTS]),
    .in_valid  (pay_tvalid),
    .in_ready  (pay_tready),
    .in_data   ({pay_tlast, pay_tdata[RUN_BITS-1:0]}),
    .out_valid (pay_valid),
    .out_ready (pay_ready),
    .out_data  ({pay_last, pay_length, pay_value})
  );

  // ==========================================================================
  // Code lookup
  // ==========================================================================

  localparam int INDEX_BITS = $clog2(TABLE_WORDS);

  logic                   head_valid;
  logic [5:0]             head_partition;
  logic [LENGTH_BITS-1:0] head_length;
  logic                   head_last;
  logic                   head_code_error;
  logic                   head_partition_error;
  logic                   head_pop;
  logic                   head_update;
  logic [LENGTH_BITS-1:0] head_remaining;
  logic                   table_request;
  logic                   table_write;
  logic [INDEX_BITS-1:0]  table_index;
  logic [127:0]           table_wdata;
  logic                   table_done;
  logic [127:0]           table_read_data;
  logic                   lookup_idle;

  rlp_lookup u_lookup (
    .clk                  (clk_core),
    .rst_n                (core_rst_n[RESET_INPUTS]),
    .scan_mode            (scan_mode),
    .key_valid            (key_valid),
    .key_ready            (key_ready),
    .key_code             (key_code),
    .key_length           (key_length),
    .key_last             (key_last),
    .head_valid           (head_valid),
    .head_partition       (head_partition),
    .head_length          (head_length),
    .head_last            (head_last),
    .head_code_error      (head_code_error),
    .head_partition_error (head_partition_error),
    .head_pop             (head_pop),
    .head_update          (head_update),
    .head_remaining       (head_remaining),
    .table_request        (table_request),
    .table_write          (table_write),
    .table_index          (table_index),
    .table_wdata          (table_wdata),
    .table_done           (table_done),
    .table_read_data      (table_read_data),
    .lookup_idle          (lookup_idle)
  );

  // ==========================================================================
  // Aligner and spine
  // ==========================================================================

  logic [SLICES-1:0]      piece_valid;
  logic                   piece_flush;
  logic [3:0]             piece_writer;
  logic [VALUE_BITS-1:0]  piece_value;
  logic [LENGTH_BITS-1:0] piece_length;
  logic [SLICES-1:0]      piece_credit;
  logic [LENGTH_BITS-1:0] count_rows;
  logic                   count_code_error;
  logic                   count_partition_error;
  logic                   count_leftover_key;
  logic                   count_leftover_payload;
  logic [1:0]             count_zero_runs;
  logic                   count_batch;

  rlp_aligner u_aligner (
    .clk                    (clk_core),
    .rst_n                  (core_rst_n[RESET_ALIGNER]),
    .head_valid             (head_valid),
    .head_partition         (head_partition),
    .head_length            (head_length),
    .head_last              (head_last),
    .head_code_error        (head_code_error),
    .head_partition_error   (head_partition_error),
    .head_pop               (head_pop),
    .head_update            (head_update),
    .head_remaining         (head_remaining),
    .pay_in_valid           (pay_valid),
    .pay_in_ready           (pay_ready),
    .pay_in_value           (pay_value),
    .pay_in_length          (pay_length),
    .pay_in_last            (pay_last),
    .piece_valid            (piece_valid),
    .piece_flush            (piece_flush),
    .piece_writer           (piece_writer),
    .piece_value            (piece_value),
    .piece_length           (piece_length),
    .piece_credit           (piece_credit),
    .count_rows             (count_rows),
    .count_code_error       (count_code_error),
    .count_partition_error  (count_partition_error),
    .count_leftover_key     (count_leftover_key),
    .count_leftover_payload (count_leftover_payload),
    .count_zero_runs        (count_zero_runs),
    .count_batch            (count_batch)
  );

  // ==========================================================================
  // Slices
  // ==========================================================================

  logic [SLICES-1:0]    word_valid;
  logic [3:0]           word_writer [SLICES];
  logic [WORD_BITS-1:0] word_data   [SLICES];
  logic [SLICES-1:0]    word_last;
  logic [SLICES-1:0]    word_credit;

  rlp_slice u_slice0 (
    .clk_core     (clk_core),
    .rst_core_n   (core_rst_n[RESET_SLICE]),
    .piece_valid  (piece_valid[0]),
    .piece_flush  (piece_flush),
    .piece_writer (piece_writer),
    .piece_value  (piece_value),
    .piece_length (piece_length),
    .piece_credit (piece_credit[0]),
    .word_valid   (word_valid[0]),
    .word_writer  (word_writer[0]),
    .word_data    (word_data[0]),
    .word_last    (word_last[0]),
    .word_credit  (word_credit[0]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_s0_in),
    .scan_out     (scan_s0_out)
  );

  rlp_slice u_slice1 (
    .clk_core     (clk_core),
    .rst_core_n   (core_rst_n[RESET_SLICE+1]),
    .piece_valid  (piece_valid[1]),
    .piece_flush  (piece_flush),
    .piece_writer (piece_writer),
    .piece_value  (piece_value),
    .piece_length (piece_length),
    .piece_credit (piece_credit[1]),
    .word_valid   (word_valid[1]),
    .word_writer  (word_writer[1]),
    .word_data    (word_data[1]),
    .word_last    (word_last[1]),
    .word_credit  (word_credit[1]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_s1_in),
    .scan_out     (scan_s1_out)
  );

  rlp_slice u_slice2 (
    .clk_core     (clk_core),
    .rst_core_n   (core_rst_n[RESET_SLICE+2]),
    .piece_valid  (piece_valid[2]),
    .piece_flush  (piece_flush),
    .piece_writer (piece_writer),
    .piece_value  (piece_value),
    .piece_length (piece_length),
    .piece_credit (piece_credit[2]),
    .word_valid   (word_valid[2]),
    .word_writer  (word_writer[2]),
    .word_data    (word_data[2]),
    .word_last    (word_last[2]),
    .word_credit  (word_credit[2]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_s2_in),
    .scan_out     (scan_s2_out)
  );

  rlp_slice u_slice3 (
    .clk_core     (clk_core),
    .rst_core_n   (core_rst_n[RESET_SLICE+3]),
    .piece_valid  (piece_valid[3]),
    .piece_flush  (piece_flush),
    .piece_writer (piece_writer),
    .piece_value  (piece_value),
    .piece_length (piece_length),
    .piece_credit (piece_credit[3]),
    .word_valid   (word_valid[3]),
    .word_writer  (word_writer[3]),
    .word_data    (word_data[3]),
    .word_last    (word_last[3]),
    .word_credit  (word_credit[3]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_s3_in),
    .scan_out     (scan_s3_out)
  );

  // ==========================================================================
  // Page merger
  // ==========================================================================

  logic [SLICES-1:0]    buffer_valid;
  logic [3:0]           buffer_writer [SLICES];
  logic [WORD_BITS-1:0] buffer_data   [SLICES];
  logic [SLICES-1:0]    buffer_last;
  logic [SLICES-1:0]    buffer_pop;

  rlp_merge_buffer u_merge_buffer0 (
    .clk         (clk_core),
    .rst_n       (core_rst_n[RESET_WEST]),
    .scan_en     (scan_en),
    .word_valid  (word_valid[0]),
    .word_writer (word_writer[0]),
    .word_data   (word_data[0]),
    .word_last   (word_last[0]),
    .word_credit (word_credit[0]),
    .head_valid  (buffer_valid[0]),
    .head_writer (buffer_writer[0]),
    .head_data   (buffer_data[0]),
    .head_last   (buffer_last[0]),
    .head_pop    (buffer_pop[0])
  );

  rlp_merge_buffer u_merge_buffer1 (
    .clk         (clk_core),
    .rst_n       (core_rst_n[RESET_WEST]),
    .scan_en     (scan_en),
    .word_valid  (word_valid[1]),
    .word_writer (word_writer[1]),
    .word_data   (word_data[1]),
    .word_last   (word_last[1]),
    .word_credit (word_credit[1]),
    .head_valid  (buffer_valid[1]),
    .head_writer (buffer_writer[1]),
    .head_data   (buffer_data[1]),
    .head_last   (buffer_last[1]),
    .head_pop    (buffer_pop[1])
  );

  rlp_merge_buffer u_merge_buffer2 (
    .clk         (clk_core),
    .rst_n       (core_rst_n[RESET_EAST]),
    .scan_en     (scan_en),
    .word_valid  (word_valid[2]),
    .word_writer (word_writer[2]),
    .word_data   (word_data[2]),
    .word_last   (word_last[2]),
    .word_credit (word_credit[2]),
    .head_valid  (buffer_valid[2]),
    .head_writer (buffer_writer[2]),
    .head_data   (buffer_data[2]),
    .head_last   (buffer_last[2]),
    .head_pop    (buffer_pop[2])
  );

  rlp_merge_buffer u_merge_buffer3 (
    .clk         (clk_core),
    .rst_n       (core_rst_n[RESET_EAST]),
    .scan_en     (scan_en),
    .word_valid  (word_valid[3]),
    .word_writer (word_writer[3]),
    .word_data   (word_data[3]),
    .word_last   (word_last[3]),
    .word_credit (word_credit[3]),
    .head_valid  (buffer_valid[3]),
    .head_writer (buffer_writer[3]),
    .head_data   (buffer_data[3]),
    .head_last   (buffer_last[3]),
    .head_pop    (buffer_pop[3])
  );

  logic                 trunk_valid;
  logic                 trunk_source;
  logic [3:0]           trunk_writer;
  logic [WORD_BITS-1:0] trunk_data;
  logic                 trunk_last;
  logic                 trunk_take;

  rlp_west_merge u_west_merge (
    .clk          (clk_core),
    .rst_n        (core_rst_n[RESET_WEST]),
    .scan_en      (scan_en),
    .head_valid   (buffer_valid[1:0]),
    .head_writer  (buffer_writer[0:1]),
    .head_data    (buffer_data[0:1]),
    .head_last    (buffer_last[1:0]),
    .head_pop     (buffer_pop[1:0]),
    .trunk_valid  (trunk_valid),
    .trunk_source (trunk_source),
    .trunk_writer (trunk_writer),
    .trunk_data   (trunk_data),
    .trunk_last   (trunk_last),
    .trunk_take   (trunk_take)
  );

  logic                 fifo_full;
  logic                 fifo_write;
  logic [WORD_BITS-1:0] fifo_data;
  logic [5:0]           fifo_partition;
  logic                 fifo_last;

  rlp_east_merge u_east_merge (
    .clk            (clk_core),
    .rst_n          (core_rst_n[RESET_EAST]),
    .trunk_valid    (trunk_valid),
    .trunk_source   (trunk_source),
    .trunk_writer   (trunk_writer),
    .trunk_data     (trunk_data),
    .trunk_last     (trunk_last),
    .trunk_take     (trunk_take),
    .head_valid     (buffer_valid[3:2]),
    .head_writer    (buffer_writer[2:3]),
    .head_data      (buffer_data[2:3]),
    .head_last      (buffer_last[3:2]),
    .head_pop       (buffer_pop[3:2]),
    .fifo_full      (fifo_full),
    .fifo_write     (fifo_write),
    .fifo_data      (fifo_data),
    .fifo_partition (fifo_partition),
    .fifo_last      (fifo_last)
  );

  logic page_word_event;
  logic page_stall_event;

  rlp_output_fifo u_output_fifo (
    .clk             (clk_core),
    .rst_n           (core_rst_n[RESET_EAST]),
    .write           (fifo_write),
    .write_data      (fifo_data),
    .write_partition (fifo_partition),
    .write_last      (fifo_last),
    .full            (fifo_full),
    .page_valid      (page_valid),
    .page_ready      (page_ready),
    .page_data       (page_data),
    .page_partition  (page_partition),
    .page_last       (page_last),
    .word_event      (page_word_event),
    .stall_event     (page_stall_event)
  );

  // Page events to the core registers
  // Two stages carry the events across the die. With the event flops in
  // the FIFO, the core registers see a port event four edges late.
  logic [1:0] page_word_stage;
  logic [1:0] page_stall_stage;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n[RESET_REGISTERS]) begin
      page_word_stage  <= '0;
      page_stall_stage <= '0;
    end else begin
      page_word_stage  <= {page_word_stage[0], page_word_event};
      page_stall_stage <= {page_stall_stage[0], page_stall_event};
    end
  end

  // ==========================================================================
  // Register block and bridge
  // ==========================================================================

  logic        bridge_request;
  logic        bridge_we;
  logic [7:0]  bridge_address;
  logic [31:0] bridge_wdata;
  logic        bridge_acknowledge;
  logic [31:0] bridge_rdata;
  logic        bridge_error;

  rlp_reg_block u_reg_block (
    .clk                (clk_reg),
    .rst_n              (reg_rst_n),
    .scan_en            (scan_en),
    .reg_req            (reg_req),
    .reg_we             (reg_we),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .reg_error          (reg_error),
    .bridge_request     (bridge_request),
    .bridge_we          (bridge_we),
    .bridge_address     (bridge_address),
    .bridge_wdata       (bridge_wdata),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_rdata       (bridge_rdata),
    .bridge_error       (bridge_error)
  );

  logic        command_valid;
  logic        command_we;
  logic [7:0]  command_address;
  logic [31:0] command_wdata;
  logic        command_done;
  logic [31:0] command_rdata;

  rlp_bridge_core u_bridge_core (
    .clk             (clk_core),
    .rst_n           (bridge_rst_n),
    .core_rst_n      (core_rst_n[RESET_REGISTERS]),
    .scan_en         (scan_en),
    .request         (bridge_request),
    .request_we      (bridge_we),
    .request_address (bridge_address),
    .request_wdata   (bridge_wdata),
    .acknowledge     (bridge_acknowledge),
    .response_rdata  (bridge_rdata),
    .response_error  (bridge_error),
    .command_valid   (command_valid),
    .command_we      (command_we),
    .command_address (command_address),
    .command_wdata   (command_wdata),
    .command_done    (command_done),
    .command_rdata   (command_rdata)
  );

  rlp_core_regs u_core_regs (
    .clk                    (clk_core),
    .rst_n                  (core_rst_n[RESET_REGISTERS]),
    .scan_en                (scan_en),
    .command_valid          (command_valid),
    .command_we             (command_we),
    .command_address        (command_address),
    .command_wdata          (command_wdata),
    .command_done           (command_done),
    .command_rdata          (command_rdata),
    .table_request          (table_request),
    .table_write            (table_write),
    .table_index            (table_index),
    .table_wdata            (table_wdata),
    .table_done             (table_done),
    .table_read_data        (table_read_data),
    .lookup_idle            (lookup_idle),
    .count_rows             (count_rows),
    .count_code_error       (count_code_error),
    .count_partition_error  (count_partition_error),
    .count_leftover_key     (count_leftover_key),
    .count_leftover_payload (count_leftover_payload),
    .count_zero_runs        (count_zero_runs),
    .count_batch            (count_batch),
    .count_page_word        (page_word_stage[1]),
    .count_page_stall       (page_stall_stage[1])
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The top's chains are stitched after placement, so their outputs are
  // tied low here. Their inputs and the reserved payload bits have no load.
  logic unused_inputs;

  assign scan_top_out  = '0;
  assign unused_inputs = ^{scan_top_in, pay_tdata[95:RUN_BITS]};

endmodule
