// ============================================================================
// rlp_wait_bounds.sv: wait bounds of the staging turns
// ============================================================================

// A requester that stays asserted may be passed at most once by each other
// requester, and at most LIMIT times in all, before it is served.
module rlp_wait_check #(
  parameter int    WIDTH = 8,
  parameter int    LIMIT = 7,
  parameter string WHAT  = "requester"
) (
  input logic             clk,
  input logic             rst_n,
  input logic [WIDTH-1:0] request,
  input logic [WIDTH-1:0] served
);

  logic [WIDTH-1:0] passed [WIDTH];
  int               count  [WIDTH];

  always @(posedge clk) begin
    for (int waiting = 0; waiting < WIDTH; waiting++) begin
      if (rst_n !== 1'b1 || request[waiting] !== 1'b1 || served[waiting] === 1'b1) begin
        passed[waiting] = '0;
        count[waiting] = 0;
      end else begin
        for (int other = 0; other < WIDTH; other++) begin
          if (other != waiting && served[other] === 1'b1) begin
            if (passed[waiting][other]) begin
              $error("%m: %s %0d passed twice by %0d while it waited", WHAT, waiting, other);
            end
            passed[waiting][other] = 1'b1;
            count[waiting]++;
            if (count[waiting] > LIMIT) begin
              $error("%m: %s %0d passed %0d times while it waited, at most %0d allowed", WHAT, waiting,
                     count[waiting], LIMIT);
            end
          end
        end
      end
    end
  end

endmodule

// ============================================================================
// Binds
// ============================================================================

// Each staging SRAM serves at most WRITERS - WRITERS/2 writers.
bind rlp_write_arbiter rlp_wait_check #(
  .WIDTH (WIDTH),
  .LIMIT (rlp_pkg::WRITERS - rlp_pkg::WRITERS / 2 - 1),
  .WHAT  ("pending word of ring")
) u_write_wait (
  .clk     (clk),
  .rst_n   (rst_n),
  .request (request),
  .served  (grant)
);

bind rlp_drain rlp_wait_check #(
  .WIDTH (WIDTH),
  .LIMIT (rlp_pkg::WRITERS - rlp_pkg::WRITERS / 2 - 1),
  .WHAT  ("non-empty ring of SRAM 0, ring")
) u_read_wait_low (
  .clk     (clk),
  .rst_n   (rst_n),
  .request (ring_nonempty[0]),
  .served  (ring_read[0])
);

bind rlp_drain rlp_wait_check #(
  .WIDTH (WIDTH),
  .LIMIT (rlp_pkg::WRITERS - rlp_pkg::WRITERS / 2 - 1),
  .WHAT  ("non-empty ring of SRAM 1, ring")
) u_read_wait_high (
  .clk     (clk),
  .rst_n   (rst_n),
  .request (ring_nonempty[1]),
  .served  (ring_read[1])
);

// An SRAM that can read is taken no later than the second read of its slice.
bind rlp_drain rlp_wait_check #(
  .WIDTH (2),
  .LIMIT (1),
  .WHAT  ("SRAM")
) u_sram_wait (
  .clk     (clk),
  .rst_n   (rst_n),
  .request (eligible),
  .served  (read)
);
