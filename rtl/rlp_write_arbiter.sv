// ============================================================================
// rlp_write_arbiter.sv: pending word arbiter and staging SRAM port
// ============================================================================

module rlp_write_arbiter
  import rlp_pkg::*;
#(
  parameter int WIDTH = 8
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic [WIDTH-1:0]                    pending,
  input  logic [WIDTH-1:0][2:0][RUN_BITS-1:0] pending_runs,
  input  logic [WIDTH-1:0][1:0]               pending_count,
  input  logic [WIDTH-1:0]                    pending_flush,
  input  logic [WIDTH-1:0][2:0]               pending_index,
  input  logic [WIDTH-1:0]                    ring_full,
  input  logic [WIDTH-1:0][2:0]               ring_slot,
  output logic [WIDTH-1:0]                    grant,
  output logic                                writing,

  input  logic                                read,
  input  logic [5:0]                          read_address,

  output logic                                sram_chip_enable,
  output logic                                sram_write_enable,
  output logic [5:0]                          sram_address,
  output logic [WORD_BITS-1:0]                sram_write_data
);

  // grant in turn
  logic [WIDTH-1:0] request;

  assign request = pending & ~ring_full;
  assign writing = |request;

  rlp_round_robin #(
    .WIDTH (WIDTH)
  ) u_turn (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .advance (writing),
    .grant   (grant)
  );

  // granted word
  // Runs beyond the word's count are masked here, because the writer's
  // slots keep stale runs.
  logic [WORD_BITS-1:0] word;
  logic [5:0]           write_address;

  always_comb begin
    word          = '0;
    write_address = '0;
    for (int w = 0; w < WIDTH; w++) begin
      word[0 +: RUN_BITS]           |= {RUN_BITS{grant[w]}} & pending_runs[w][0];
      word[RUN_BITS +: RUN_BITS]    |= {RUN_BITS{grant[w] & (pending_count[w] >= 2'd2)}} & pending_runs[w][1];
      word[2*RUN_BITS +: RUN_BITS]  |= {RUN_BITS{grant[w] & (pending_count[w] == 2'd3)}} & pending_runs[w][2];
      word[HEADER_RUNS +: 2]        |= {2{grant[w]}} & pending_count[w];
      word[HEADER_FLUSH]            |= grant[w] & pending_flush[w];
      word[HEADER_INDEX +: 3]       |= {3{grant[w]}} & pending_index[w];
      write_address                 |= {6{grant[w]}} & {3'(w), ring_slot[w]};
    end
  end

  // SRAM port registers, writes first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_chip_enable  <= 1'b0;
      sram_write_enable <= 1'b0;
    end else begin
      sram_chip_enable  <= writing | read;
      sram_write_enable <= writing;
    end
  end

  always_ff @(posedge clk) begin
    sram_address <= writing ? write_address : read_address;
  end

  // write word register
  logic write_clk;

  rlp_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (writing),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    sram_write_data <= word;
  end

endmodule
