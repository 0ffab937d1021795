module ilm_reg_front (
  input  logic        reg_clk,
  input  logic        rst_n,

  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [63:0] reg_wdata,
  output logic [63:0] reg_rdata,

  output logic        request,
  output logic        hold_we,
  output logic [15:0] hold_addr,
  output logic [63:0] hold_wdata,
  input  logic        core_ack,
  input  logic        core_busy,
  input  logic [63:0] core_rdata
);

  typedef enum logic [1:0] {
    WAIT,
    IDLE,
    REQUEST,
    ACKNOWLEDGE
  } state_t;

  state_t     state;
  logic       req_q;
  logic       ack_q;
  logic [1:0] guard;
  logic       ack_sync;
  logic       busy_sync;

  ilm_sync u_ack_sync (
    .clk (reg_clk),
    .d   (core_ack),
    .q   (ack_sync)
  );

  ilm_sync u_busy_sync (
    .clk (reg_clk),
    .d   (core_busy),
    .q   (busy_sync)
  );

  // handshake
  // after a reset the core side can still take the request that was
  // withdrawn, so a new access waits until the core's busy level has had
  // time to cross and is seen low
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      state <= WAIT;
      req_q <= 1'b0;
      ack_q <= 1'b0;
      request <= 1'b0;
      guard <= 2'd3;
    end else begin
      req_q <= reg_req;
      case (state)
        WAIT: begin
          if (guard != 2'd0) begin
            guard <= guard - 2'd1;
          end else if (!ack_sync && !busy_sync) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (req_q) begin
            request <= 1'b1;
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (ack_sync) begin
            ack_q <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end
        default: begin
          if (!req_q) begin
            ack_q <= 1'b0;
            request <= 1'b0;
            state <= WAIT;
          end
        end
      endcase
    end
  end

  assign reg_ack = ack_q & rst_n;

  // held fields, loaded only while the handshake is idle
  always_ff @(posedge reg_clk) begin
    if (state == IDLE && rst_n) begin
      hold_we <= reg_we;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (state == REQUEST && ack_sync) begin
      reg_rdata <= core_rdata;
    end
  end

endmodule
