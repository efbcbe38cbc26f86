// ============================================================================
// rlp_bridge_core.sv: core side of the register bridge
// ============================================================================

module rlp_bridge_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // request from the register side, held until acknowledged
  input  logic        request,
  input  logic        request_we,
  input  logic [7:0]  request_address,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic [31:0] response_rdata,
  output logic        response_error,

  // core registers
  output logic        command_valid,
  output logic        command_we,
  output logic [7:0]  command_address,
  output logic [31:0] command_wdata,
  input  logic        command_done,
  input  logic [31:0] command_rdata
);

  typedef enum logic [1:0] {
    SETTLE,
    IDLE,
    BUSY,
    ACKNOWLEDGED
  } state_t;

  state_t state;
  logic   request_synced;
  logic   capture;
  logic   capture_clk;

  // request from the register side
  // The synchronizer resets to 1, so that a request left high across a
  // register reset is never taken as a new one.
  rlp_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_synced)
  );

  // ==========================================================================
  // Handshake
  // ==========================================================================

  // While the distributed core reset is low, every request is refused at
  // once, because the core registers are held in reset.
  assign capture = (state == IDLE) & request_synced & core_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= SETTLE;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        SETTLE: begin
          if (!request_synced) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (request_synced && !core_rst_n) begin
            state       <= ACKNOWLEDGED;
            acknowledge <= 1'b1;
          end else if (request_synced) begin
            state <= BUSY;
          end
        end
        BUSY: begin
          if (!core_rst_n || command_done) begin
            state       <= ACKNOWLEDGED;
            acknowledge <= 1'b1;
          end
        end
        ACKNOWLEDGED: begin
          if (!request_synced) begin
            state       <= IDLE;
            acknowledge <= 1'b0;
          end
        end
        default: begin
          state <= SETTLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Response
  // ==========================================================================

  // These flops have no reset and load only outside reset. The register
  // side takes its reset some clk_reg cycles after this side, and until then
  // it can still copy the response on an acknowledge that it has already
  // synchronized, so the response must outlast the reset here.
  logic refuse;

  assign refuse = rst_n & (state == IDLE) & request_synced & ~core_rst_n;

  always_ff @(posedge clk) begin
    if (refuse) begin
      response_rdata <= '0;
      response_error <= 1'b1;
    end else if (rst_n && state == BUSY) begin
      response_rdata <= core_rst_n ? command_rdata : '0;
      response_error <= ~core_rst_n;
    end
  end

  // ==========================================================================
  // Command to the core registers
  // ==========================================================================

  rlp_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    command_we      <= request_we;
    command_address <= request_address;
    command_wdata   <= request_wdata;
  end

  assign command_valid = state == BUSY;

endmodule
