// ============================================================================
// DFFHQNx2_ASAP7_75t_L.sv: simulation model of the flop
// ============================================================================

module DFFHQNx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic D,
  output logic QN
);

  always_ff @(posedge CLK) begin
    QN <= ~D;
  end

endmodule
