// ============================================================================
// rlp_reg_block.sv: register port and register side of the bridge
// ============================================================================

module rlp_reg_block (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_error,

  // bridge to the core
  output logic        bridge_request,
  output logic        bridge_we,
  output logic [7:0]  bridge_address,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_acknowledge,
  input  logic [31:0] bridge_rdata,
  input  logic        bridge_error
);

  localparam logic [7:0]  ADDRESS_ID      = 8'h00;
  localparam logic [7:0]  ADDRESS_SCRATCH = 8'h01;
  localparam logic [31:0] ID_VALUE        = 32'h524C_5003;

  typedef enum logic [1:0] {
    IDLE,
    CROSSING,
    ACKNOWLEDGED
  } state_t;

  state_t      state;
  logic        acknowledge_synced;
  logic        settling;
  logic        local_access;
  logic        start;
  logic [31:0] scratch;
  logic [31:0] local_rdata;

  // acknowledge from the core
  // The synchronizer resets to 1, so that after a register reset the port
  // waits for a real low acknowledge before it raises a request.
  rlp_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (bridge_acknowledge),
    .sync_out (acknowledge_synced)
  );

  // ==========================================================================
  // Handshake
  // ==========================================================================

  // Local registers are answered at once. A core access waits until the
  // acknowledge of the one before it has fallen.
  assign local_access = reg_addr[7:4] == 4'h0;
  assign start        = (state == IDLE) & reg_req & (local_access | ~settling);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= IDLE;
      bridge_request <= 1'b0;
      reg_ack        <= 1'b0;
      reg_rdata      <= '0;
      reg_error      <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start && local_access) begin
            state     <= ACKNOWLEDGED;
            reg_ack   <= 1'b1;
            reg_rdata <= reg_we ? '0 : local_rdata;
            reg_error <= 1'b0;
          end else if (start) begin
            state          <= CROSSING;
            bridge_request <= 1'b1;
          end
        end
        CROSSING: begin
          if (acknowledge_synced) begin
            state     <= ACKNOWLEDGED;
            reg_ack   <= 1'b1;
            reg_rdata <= bridge_rdata;
            reg_error <= bridge_error;
          end
        end
        ACKNOWLEDGED: begin
          if (!reg_req) begin
            state          <= IDLE;
            bridge_request <= 1'b0;
            reg_ack        <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settling <= 1'b1;
    end else if (state == ACKNOWLEDGED && !reg_req && bridge_request) begin
      settling <= 1'b1;
    end else if (!acknowledge_synced) begin
      settling <= 1'b0;
    end
  end

  // ==========================================================================
  // Request held for the core
  // ==========================================================================

  // These flops have no reset and load only outside reset, so a request
  // that the core is still completing keeps its fields through a register
  // reset.
  logic request_load;
  logic request_clk;

  assign request_load = start & ~local_access & rst_n;

  rlp_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_load),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    bridge_we      <= reg_we;
    bridge_address <= reg_addr;
    bridge_wdata   <= reg_wdata;
  end

  // ==========================================================================
  // Local registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= '0;
    end else if (start && local_access && reg_we && reg_addr == ADDRESS_SCRATCH) begin
      scratch <= reg_wdata;
    end
  end

  always_comb begin
    case (reg_addr)
      ADDRESS_ID:      local_rdata = ID_VALUE;
      ADDRESS_SCRATCH: local_rdata = scratch;
      default:         local_rdata = '0;
    endcase
  end

endmodule
