// ============================================================================
// rlp_core_regs.sv: core registers, error counters and table commands
// ============================================================================

module rlp_core_regs
  import rlp_pkg::*;
#(
  localparam int INDEX_BITS = $clog2(TABLE_WORDS)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // command from the bridge, held until done
  input  logic                   command_valid,
  input  logic                   command_we,
  input  logic [7:0]             command_address,
  input  logic [31:0]            command_wdata,
  output logic                   command_done,
  output logic [31:0]            command_rdata,

  // table access
  output logic                   table_request,
  output logic                   table_write,
  output logic [INDEX_BITS-1:0]  table_index,
  output logic [127:0]           table_wdata,
  input  logic                   table_done,
  input  logic [127:0]           table_read_data,

  // status and counter events
  input  logic                   lookup_idle,
  input  logic [LENGTH_BITS-1:0] count_rows,
  input  logic                   count_code_error,
  input  logic                   count_partition_error,
  input  logic                   count_leftover_key,
  input  logic                   count_leftover_payload,
  input  logic [1:0]             count_zero_runs,
  input  logic                   count_batch,
  input  logic                   count_page_word,
  input  logic                   count_page_stall
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [7:0] ADDRESS_STATUS                = 8'h10;
  localparam logic [7:0] ADDRESS_CLEAR                 = 8'h11;
  localparam logic [7:0] ADDRESS_LUT_INDEX             = 8'h12;
  localparam logic [7:0] ADDRESS_LUT_CMD               = 8'h13;
  localparam logic [7:0] ADDRESS_LUT_WDATA             = 8'h14;
  localparam logic [7:0] ADDRESS_LUT_RDATA             = 8'h18;
  localparam logic [7:0] ADDRESS_ROWS_CODE_ERROR       = 8'h20;
  localparam logic [7:0] ADDRESS_ROWS_PARTITION_ERROR  = 8'h21;
  localparam logic [7:0] ADDRESS_ROWS_LEFTOVER_KEY     = 8'h22;
  localparam logic [7:0] ADDRESS_ROWS_LEFTOVER_PAYLOAD = 8'h23;
  localparam logic [7:0] ADDRESS_ZERO_RUNS             = 8'h24;
  localparam logic [7:0] ADDRESS_BATCHES               = 8'h25;
  localparam logic [7:0] ADDRESS_PAGE_WORDS            = 8'h26;
  localparam logic [7:0] ADDRESS_PAGE_STALLS           = 8'h27;

  logic        table_command;
  logic        register_write;
  logic        clear;

  // LUT_CMD with bit 0 or bit 1 set waits for the table slot
  assign table_command  = command_valid & command_we & (command_address == ADDRESS_LUT_CMD)
                        & (command_wdata[0] | command_wdata[1]);
  assign register_write = command_valid & command_we & ~table_command;
  assign clear          = register_write & (command_address == ADDRESS_CLEAR);

  assign command_done   = table_command ? table_done : command_valid;

  // ==========================================================================
  // Table registers
  // ==========================================================================

  logic [31:0] lut_wdata [4];
  logic [31:0] lut_rdata [4];
  logic        rdata_load;
  logic        rdata_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_index <= '0;
    end else if (register_write && command_address == ADDRESS_LUT_INDEX) begin
      table_index <= command_wdata[INDEX_BITS-1:0];
    end
  end

  // write data, one gated word each
  for (genvar word = 0; word < 4; word++) begin : g_wdata
    logic        load;
    logic        wdata_clk;
    logic [31:0] stored;

    assign load = (register_write & (command_address == ADDRESS_LUT_WDATA + 8'(word))) | ~rst_n;

    rlp_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (wdata_clk)
    );

    always_ff @(posedge wdata_clk) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= command_wdata;
      end
    end

    assign lut_wdata[word] = stored;
  end

  // read data
  assign rdata_load = (table_command & ~command_wdata[0] & table_done) | ~rst_n;

  rlp_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  for (genvar word = 0; word < 4; word++) begin : g_rdata
    always_ff @(posedge rdata_clk) begin
      if (!rst_n) begin
        lut_rdata[word] <= '0;
      end else begin
        lut_rdata[word] <= table_read_data[32*word +: 32];
      end
    end
  end

  assign table_request = table_command;
  assign table_write   = command_wdata[0];
  assign table_wdata   = {lut_wdata[3], lut_wdata[2], lut_wdata[1], lut_wdata[0]};

  // ==========================================================================
  // Error counters and status
  // ==========================================================================

  localparam int COUNTERS = 8;

  // The page events arrive four edges after the port, so their counters
  // take the clear four edges late to keep events and clear in port order.
  localparam int PAGE_DELAY = 4;

  logic [PAGE_DELAY-1:0]  page_clear_delay;
  logic [COUNTERS-1:0]    counter_clear;
  logic [COUNTERS-1:0]    counter_event;
  logic [LENGTH_BITS-1:0] counter_amount [COUNTERS];
  logic [15:0]            counter_low    [COUNTERS];
  logic [15:0]            counter_high   [COUNTERS];
  logic [COUNTERS-1:0]    counter_carry;
  logic [31:0]            counter_value  [COUNTERS];
  logic                   batch_error;
  logic                   row_error;

  // in address order from ROWS_CODE_ERROR
  assign counter_event     = {count_page_stall, count_page_word,
                              count_batch, count_zero_runs != '0, count_leftover_payload,
                              count_leftover_key, count_partition_error, count_code_error};
  assign counter_amount[0] = count_rows;
  assign counter_amount[1] = count_rows;
  assign counter_amount[2] = count_rows;
  assign counter_amount[3] = count_rows;
  assign counter_amount[4] = LENGTH_BITS'(count_zero_runs);
  assign counter_amount[5] = LENGTH_BITS'(count_batch);
  assign counter_amount[6] = LENGTH_BITS'(1);
  assign counter_amount[7] = LENGTH_BITS'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_clear_delay <= '0;
    end else begin
      page_clear_delay <= {page_clear_delay[PAGE_DELAY-2:0], clear};
    end
  end

  assign counter_clear = {{2{page_clear_delay[PAGE_DELAY-1]}}, {6{clear}}};

  // A clear wins over an event in the same cycle. The upper half of each
  // counter takes the carry one cycle late, and a read adds a carry still
  // pending, so that the sum fits the clock.
  for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_counter
    logic [16:0] low_sum;

    assign low_sum = {1'b0, counter_low[counter]} + 17'(counter_amount[counter]);

    always_ff @(posedge clk) begin
      if (!rst_n || counter_clear[counter]) begin
        counter_low[counter]   <= '0;
        counter_carry[counter] <= 1'b0;
        counter_high[counter]  <= '0;
      end else begin
        if (counter_event[counter]) begin
          counter_low[counter] <= low_sum[15:0];
        end
        counter_carry[counter] <= counter_event[counter] & low_sum[16];
        counter_high[counter]  <= counter_high[counter] + 16'(counter_carry[counter]);
      end
    end

    assign counter_value[counter] = {counter_high[counter] + 16'(counter_carry[counter]), counter_low[counter]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      batch_error <= 1'b0;
    end else if (count_leftover_key || count_leftover_payload) begin
      batch_error <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      row_error <= 1'b0;
    end else if (count_code_error || count_partition_error) begin
      row_error <= 1'b1;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] read_value;

  always_comb begin
    case (command_address)
      ADDRESS_STATUS:                read_value = {29'b0, row_error, batch_error, lookup_idle};
      ADDRESS_LUT_INDEX:             read_value = 32'(table_index);
      ADDRESS_LUT_WDATA:             read_value = lut_wdata[0];
      ADDRESS_LUT_WDATA + 8'd1:      read_value = lut_wdata[1];
      ADDRESS_LUT_WDATA + 8'd2:      read_value = lut_wdata[2];
      ADDRESS_LUT_WDATA + 8'd3:      read_value = lut_wdata[3];
      ADDRESS_LUT_RDATA:             read_value = lut_rdata[0];
      ADDRESS_LUT_RDATA + 8'd1:      read_value = lut_rdata[1];
      ADDRESS_LUT_RDATA + 8'd2:      read_value = lut_rdata[2];
      ADDRESS_LUT_RDATA + 8'd3:      read_value = lut_rdata[3];
      ADDRESS_ROWS_CODE_ERROR:       read_value = counter_value[0];
      ADDRESS_ROWS_PARTITION_ERROR:  read_value = counter_value[1];
      ADDRESS_ROWS_LEFTOVER_KEY:     read_value = counter_value[2];
      ADDRESS_ROWS_LEFTOVER_PAYLOAD: read_value = counter_value[3];
      ADDRESS_ZERO_RUNS:             read_value = counter_value[4];
      ADDRESS_BATCHES:               read_value = counter_value[5];
      ADDRESS_PAGE_WORDS:            read_value = counter_value[6];
      ADDRESS_PAGE_STALLS:           read_value = counter_value[7];
      default:                       read_value = '0;
    endcase
  end

  assign command_rdata = command_we ? '0 : read_value;

endmodule
