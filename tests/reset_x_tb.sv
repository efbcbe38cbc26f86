// ============================================================================
// reset_x_tb.sv: unknown outputs of rlp_top after reset
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  // ==========================================================================
  // Bench constants
  // ==========================================================================

  localparam real CORE_PERIOD_NS = 0.909;
  localparam real REG_PERIOD_NS  = 4.0;
  localparam real REG_PHASE_NS   = 1.337;

  // A reset acts after its synchronizer and the distribution registers,
  // one of which sits inside each slice, so six cycles of its own clock
  // are allowed before the outputs must be known.
  localparam int  RESET_ACT      = 6;
  localparam int  RESET_HOLD     = 8;
  localparam int  IDLE_CYCLES    = 300;
  localparam int  DRAIN_CYCLES   = 300;
  localparam int  REG_TIMEOUT    = 100;
  localparam int  RUN_LIMIT      = 20000;
  localparam int  REPORTED       = 3;

  localparam logic [7:0] ADDRESS_ID        = 8'h00;
  localparam logic [7:0] ADDRESS_SCRATCH   = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS    = 8'h10;
  localparam logic [7:0] ADDRESS_LUT_INDEX = 8'h12;
  localparam logic [7:0] ADDRESS_LUT_CMD   = 8'h13;
  localparam logic [7:0] ADDRESS_LUT_WDATA = 8'h14;
  localparam logic [7:0] ADDRESS_LUT_RDATA = 8'h18;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk_core = 1'b0;
  logic         clk_reg  = 1'b0;
  logic         rst_core_n;
  logic         rst_reg_n;

  logic         key_tvalid;
  logic         key_tready;
  logic [31:0]  key_tdata;
  logic         key_tlast;
  logic         pay_tvalid;
  logic         pay_tready;
  logic [95:0]  pay_tdata;
  logic         pay_tlast;

  logic         page_valid;
  logic         page_ready;
  logic [255:0] page_data;
  logic [5:0]   page_partition;
  logic         page_last;

  logic         reg_req;
  logic         reg_we;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_error;

  logic [3:0]   scan_top_out;
  logic [7:0]   scan_s0_out;
  logic [7:0]   scan_s1_out;
  logic [7:0]   scan_s2_out;
  logic [7:0]   scan_s3_out;

  rlp_top dut (
    .clk_core       (clk_core),
    .clk_reg        (clk_reg),
    .rst_core_n     (rst_core_n),
    .rst_reg_n      (rst_reg_n),
    .key_tvalid     (key_tvalid),
    .key_tready     (key_tready),
    .key_tdata      (key_tdata),
    .key_tlast      (key_tlast),
    .pay_tvalid     (pay_tvalid),
    .pay_tready     (pay_tready),
    .pay_tdata      (pay_tdata),
    .pay_tlast      (pay_tlast),
    .page_valid     (page_valid),
    .page_ready     (page_ready),
    .page_data      (page_data),
    .page_partition (page_partition),
    .page_last      (page_last),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_top_in    (4'h0),
    .scan_top_out   (scan_top_out),
    .scan_s0_in     (8'h00),
    .scan_s1_in     (8'h00),
    .scan_s2_in     (8'h00),
    .scan_s3_in     (8'h00),
    .scan_s0_out    (scan_s0_out),
    .scan_s1_out    (scan_s1_out),
    .scan_s2_out    (scan_s2_out),
    .scan_s3_out    (scan_s3_out)
  );

  // ==========================================================================
  // Clocks and cycle counts
  // ==========================================================================

  always #(CORE_PERIOD_NS / 2) clk_core = ~clk_core;

  initial begin
    #(REG_PHASE_NS);
    forever #(REG_PERIOD_NS / 2) clk_reg = ~clk_reg;
  end

  longint core_cycle = 0;
  longint reg_cycle  = 0;

  always @(posedge clk_core) core_cycle++;
  always @(posedge clk_reg) reg_cycle++;

  // ==========================================================================
  // Unknown output checks
  // ==========================================================================

  typedef enum int {
    KEY_TREADY,
    PAY_TREADY,
    PAGE_VALID,
    PAGE_LAST,
    PAGE_PARTITION,
    PAGE_DATA,
    REG_ACK,
    REG_ERROR,
    REG_RDATA,
    OUTPUTS
  } output_t;

  string  output_names [OUTPUTS] = '{
    "key_tready", "pay_tready", "page_valid", "page_last", "page_partition",
    "page_data while page_valid", "reg_ack", "reg_error", "reg_rdata while reg_ack"
  };
  longint unknown_cycles [OUTPUTS];
  longint first_unknown  [OUTPUTS];
  longint core_checked = 0;
  longint reg_checked  = 0;
  bit     core_checking = 1'b0;
  bit     reg_checking  = 1'b0;
  string  phase = "reset";

  function automatic void check_known(output_t port, logic unknown, longint cycle, string clock);
    if (!unknown) begin
      return;
    end
    if (unknown_cycles[port] == 0) begin
      first_unknown[port] = cycle;
    end
    if (unknown_cycles[port] < REPORTED) begin
      $display("reset-x: %s unknown at %s cycle %0d (%s)", output_names[port], clock, cycle, phase);
    end
    unknown_cycles[port]++;
  endfunction

  // the outputs are sampled half a cycle after each rising edge
  always @(negedge clk_core) begin
    if (core_checking) begin
      core_checked++;
      check_known(KEY_TREADY, $isunknown(key_tready), core_cycle, "clk_core");
      check_known(PAY_TREADY, $isunknown(pay_tready), core_cycle, "clk_core");
      check_known(PAGE_VALID, $isunknown(page_valid), core_cycle, "clk_core");
      check_known(PAGE_LAST, $isunknown(page_last), core_cycle, "clk_core");
      check_known(PAGE_PARTITION, $isunknown(page_partition), core_cycle, "clk_core");
      check_known(PAGE_DATA, page_valid === 1'b1 && $isunknown(page_data), core_cycle, "clk_core");
    end
  end

  always @(negedge clk_reg) begin
    if (reg_checking) begin
      reg_checked++;
      check_known(REG_ACK, $isunknown(reg_ack), reg_cycle, "clk_reg");
      check_known(REG_ERROR, $isunknown(reg_error), reg_cycle, "clk_reg");
      check_known(REG_RDATA, reg_ack === 1'b1 && $isunknown(reg_rdata), reg_cycle, "clk_reg");
    end
  end

  // other failures
  int failures = 0;

  task automatic fail(string message);
    failures++;
    $display("reset-x: %s (%s)", message, phase);
  endtask

  // ==========================================================================
  // Register port
  // ==========================================================================

  task automatic access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] rdata);
    int waited;

    @(negedge clk_reg);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    rdata     = 'x;

    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < REG_TIMEOUT);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for address %h", address));
    end else begin
      rdata = reg_rdata;
    end

    @(negedge clk_reg);
    reg_req = 1'b0;
    waited  = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b0 && waited < REG_TIMEOUT);
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack did not fall for address %h", address));
    end
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic read_register(logic [7:0] address);
    logic [31:0] ignored;
    access(1'b0, address, '0, ignored);
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected);
    logic [31:0] data;
    access(1'b0, address, '0, data);
    if (data !== expected) begin
      fail($sformatf("register %h reads %h, expected %h", address, data, expected));
    end
  endtask

  // ==========================================================================
  // Streams
  // ==========================================================================

  // Code c of table word 0 goes to writer c mod 12 of slice c mod 4, so
  // the traffic reaches every slice.
  function automatic logic [5:0] partition_of(int code);
    return 6'(((code % 4) << 4) | (code % 12));
  endfunction

  task automatic send_key(int code, int length, bit last);
    @(negedge clk_core);
    key_tvalid = 1'b1;
    key_tdata  = {16'(length), 16'(code)};
    key_tlast  = last;
    do begin
      @(posedge clk_core);
    end while (key_tready !== 1'b1);
    @(negedge clk_core);
    key_tvalid = 1'b0;
  endtask

  task automatic send_payload(logic [63:0] value, int length, bit last);
    @(negedge clk_core);
    pay_tvalid = 1'b1;
    pay_tdata  = {16'h0, 16'(length), value};
    pay_tlast  = last;
    do begin
      @(posedge clk_core);
    end while (pay_tready !== 1'b1);
    @(negedge clk_core);
    pay_tvalid = 1'b0;
  endtask

  // batch of eight key runs of 1 to 8 rows against six payload runs of six
  task automatic send_batch(int first_code, logic [63:0] first_value);
    fork
      for (int run = 0; run < 8; run++) begin
        send_key(first_code + run, run + 1, run == 7);
      end
      for (int run = 0; run < 6; run++) begin
        send_payload(first_value + 64'(run), 6, run == 5);
      end
    join
  endtask

  // page_ready is low in about one cycle of four
  int unsigned ready_pattern = 32'h1;

  always @(negedge clk_core) begin
    ready_pattern = ready_pattern * 1103515245 + 12345;
    page_ready    = ready_pattern[17:16] != 2'b00;
  end

  int words = 0;

  always @(posedge clk_core) begin
    if (page_valid === 1'b1 && page_ready === 1'b1) begin
      words++;
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    logic [127:0] table_word;

    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    key_tvalid = 1'b0;
    key_tdata  = '0;
    key_tlast  = 1'b0;
    pay_tvalid = 1'b0;
    pay_tdata  = '0;
    pay_tlast  = 1'b0;
    reg_req    = 1'b0;
    reg_we     = 1'b0;
    reg_addr   = '0;
    reg_wdata  = '0;
    for (int port = 0; port < OUTPUTS; port++) begin
      unknown_cycles[port] = 0;
      first_unknown[port]  = -1;
    end

    // both resets from time zero
    fork
      begin
        repeat (RESET_ACT) @(posedge clk_core);
        core_checking = 1'b1;
      end
      begin
        repeat (RESET_ACT) @(posedge clk_reg);
        reg_checking = 1'b1;
      end
    join
    repeat (RESET_HOLD) @(posedge clk_reg);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;

    // idle
    phase = "idle";
    repeat (IDLE_CYCLES) @(posedge clk_core);

    // table load and register traffic
    phase = "register traffic";
    expect_register(ADDRESS_ID, 32'h524C_5003);
    write_register(ADDRESS_SCRATCH, 32'hC0DE_0001);
    expect_register(ADDRESS_SCRATCH, 32'hC0DE_0001);
    table_word = '0;
    for (int code = 0; code < 21; code++) begin
      table_word[6 * code +: 6] = partition_of(code);
    end
    write_register(ADDRESS_LUT_INDEX, 32'h0);
    for (int part = 0; part < 4; part++) begin
      write_register(ADDRESS_LUT_WDATA + 8'(part), table_word[32 * part +: 32]);
    end
    write_register(ADDRESS_LUT_CMD, 32'h1);
    write_register(ADDRESS_LUT_CMD, 32'h2);
    for (int part = 0; part < 4; part++) begin
      expect_register(ADDRESS_LUT_RDATA + 8'(part), table_word[32 * part +: 32]);
    end

    // stream traffic
    phase = "stream traffic";
    send_batch(0, 64'hA5A5_0000_0000_0000);
    send_batch(8, 64'h5A5A_0000_0000_0100);
    read_register(ADDRESS_STATUS);

    // drain and idle
    phase = "drain";
    repeat (DRAIN_CYCLES) @(posedge clk_core);
    if (words == 0) begin
      fail("no page word left the block");
    end

    report();
  end

  initial begin
    #(RUN_LIMIT * CORE_PERIOD_NS);
    fail($sformatf("run stopped after %0d core cycles", RUN_LIMIT));
    report();
  end

  // ==========================================================================
  // Summary
  // ==========================================================================

  task automatic report();
    int unknown_ports = 0;

    $display("reset-x: %0d clk_core and %0d clk_reg cycles checked, %0d page words", core_checked, reg_checked, words);
    for (int port = 0; port < OUTPUTS; port++) begin
      if (unknown_cycles[port] > 0) begin
        $display("reset-x: %s unknown in %0d cycles, first in cycle %0d", output_names[port], unknown_cycles[port],
                 first_unknown[port]);
        unknown_ports++;
      end
    end
    if (unknown_ports > 0 || failures > 0) begin
      $error("reset-x: FAIL, %0d outputs unknown after reset, %0d other failures", unknown_ports, failures);
    end else begin
      $display("reset-x: PASS");
    end
    $finish;
  endtask

endmodule
