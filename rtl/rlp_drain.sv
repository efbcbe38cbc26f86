// ============================================================================
// rlp_drain.sv: staging reads, word output and word credits
// ============================================================================

module rlp_drain
  import rlp_pkg::*;
#(
  parameter int WIDTH     = 8,
  parameter int HIGH_BASE = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic [1:0][WIDTH-1:0]         ring_nonempty,
  input  logic [1:0][WIDTH-1:0][2:0]    ring_slot,
  input  logic [1:0]                    writing,
  output logic [1:0][WIDTH-1:0]         ring_read,
  output logic [1:0]                    read,
  output logic [1:0][5:0]               read_address,
  input  logic [1:0][WORD_BITS-1:0]     read_data,

  input  logic                          word_credit,
  output logic                          word_valid,
  output logic [3:0]                    word_writer,
  output logic [WORD_BITS-1:0]          word_data,
  output logic                          word_last
);

  // word credits
  // A credit is taken when the read is issued, so every word read is sent
  // on arrival and the read path needs no queue. A returned credit can be
  // spent in the cycle after its pulse.
  localparam int CREDIT_BITS = $clog2(MERGE_BUFFER + 1);

  logic                   credit_return;
  logic [CREDIT_BITS-1:0] credits;
  logic                   credit_available;

  assign credit_available = (credits != '0) | credit_return;

  // oldest word of one ring per SRAM, rings in turn
  logic [1:0][WIDTH-1:0] pick;
  logic [1:0][2:0]       pick_ring;
  logic [1:0][2:0]       pick_slot;
  logic [1:0]            eligible;
  logic                  turn;

  for (genvar s = 0; s < 2; s++) begin : g_sram
    rlp_round_robin #(
      .WIDTH (WIDTH)
    ) u_turn (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (ring_nonempty[s]),
      .advance (read[s]),
      .grant   (pick[s])
    );

    always_comb begin
      pick_ring[s] = '0;
      pick_slot[s] = '0;
      for (int w = 0; w < WIDTH; w++) begin
        pick_ring[s] |= {3{pick[s][w]}} & 3'(w);
        pick_slot[s] |= {3{pick[s][w]}} & ring_slot[s][w];
      end
    end

    assign eligible[s]     = (ring_nonempty[s] != '0) & ~writing[s];
    assign ring_read[s]    = pick[s] & {WIDTH{read[s]}};
    assign read_address[s] = {pick_ring[s], pick_slot[s]};
  end

  // One read a cycle across both SRAMs keeps the read words one a cycle at
  // the output register. The SRAMs take turns when both can read.
  assign read[0] = credit_available & eligible[0] & (~eligible[1] | ~turn);
  assign read[1] = credit_available & eligible[1] & (~eligible[0] | turn);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn          <= 1'b0;
      credit_return <= 1'b0;
      credits       <= CREDIT_BITS'(MERGE_BUFFER);
    end else begin
      if (read != 2'b00) begin
        turn <= read[0];
      end
      credit_return <= word_credit;
      credits       <= credits - CREDIT_BITS'(read != 2'b00) + CREDIT_BITS'(credit_return);
    end
  end

  // read tags, one stage for the port register and one for the SRAM
  logic [1:0]      port_valid;
  logic [1:0][2:0] port_ring;
  logic [1:0]      access_valid;
  logic [1:0][2:0] access_ring;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid   <= '0;
      access_valid <= '0;
    end else begin
      port_valid   <= read;
      access_valid <= port_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_ring   <= pick_ring;
    access_ring <= port_ring;
  end

  // read data registers beside each SRAM
  logic [1:0]                 held_valid;
  logic [1:0][2:0]            held_ring;
  logic [1:0][WORD_BITS-1:0]  held_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= '0;
    end else begin
      held_valid <= access_valid;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_hold
    logic hold_clk;

    rlp_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (access_valid[s]),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      held_ring[s] <= access_ring[s];
      held_word[s] <= read_data[s];
    end
  end

  // output register beside the pins
  logic                 send;
  logic [WORD_BITS-1:0] send_word;
  logic [3:0]           send_writer;
  logic                 output_clk;

  assign send        = held_valid != 2'b00;
  assign send_word   = held_valid[1] ? held_word[1] : held_word[0];
  assign send_writer = held_valid[1] ? 4'(HIGH_BASE) + 4'(held_ring[1]) : 4'(held_ring[0]);

  rlp_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    word_data <= send_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid  <= 1'b0;
      word_writer <= 4'd0;
      word_last   <= 1'b0;
    end else begin
      word_valid <= send;
      if (send) begin
        word_writer <= send_writer;
        word_last   <= (send_word[HEADER_INDEX +: 3] == 3'd7) | send_word[HEADER_FLUSH];
      end
    end
  end

endmodule
