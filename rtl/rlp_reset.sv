// ============================================================================
// rlp_reset.sv: reset synchronizer and equal-depth distribution
// ============================================================================

module rlp_reset #(
  parameter int                COPIES     = 1,
  parameter logic [COPIES-1:0] LOAD_STAGE = '0
) (
  input  logic              clk,
  input  logic              reset_in_n,
  output logic [COPIES-1:0] rst_n
);

  logic synced_n;

  // the synchronizer samples the pin and needs no reset of its own
  rlp_sync u_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (reset_in_n),
    .sync_out (synced_n)
  );

  // Every copy has two stages after the synchronizer. A copy flagged in
  // LOAD_STAGE feeds a partition that registers the reset at its pin, so
  // the second stage of that copy sits inside the partition.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    logic first_n;

    always_ff @(posedge clk) begin
      first_n <= synced_n;
    end

    if (LOAD_STAGE[copy]) begin : g_partition
      assign rst_n[copy] = first_n;
    end else begin : g_local
      logic second_n;

      always_ff @(posedge clk) begin
        second_n <= first_n;
      end

      assign rst_n[copy] = second_n;
    end
  end

endmodule
