module ilm_reg_core #(
  parameter int SLOTS = 24,
  parameter int STASH_DEPTH = ilm_pkg::STASH_DEPTH
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         open,

  input  logic         request,
  input  logic         hold_we,
  input  logic [15:0]  hold_addr,
  input  logic [63:0]  hold_wdata,
  output logic         core_ack,
  output logic         core_busy,
  output logic [63:0]  core_rdata,

  output logic [3:0]   tbl_valid,
  output logic         tbl_write,
  output logic         tbl_stash,
  output logic [1:0]   tbl_way,
  output logic [7:0]   tbl_bucket,
  output logic [4:0]   tbl_entry,
  output logic [63:0]  tbl_wdata,
  input  logic [3:0]   tbl_done,
  input  logic [3:0]   engine_res_valid,
  input  logic [3:0]   engine_res_read,
  input  logic [255:0] engine_res_data,

  output logic         op_start,
  output logic         op_write,
  output logic [10:0]  op_index,
  output logic [63:0]  op_wdata,
  input  logic         op_done,
  input  logic [63:0]  op_rdata,

  output logic         drain_mark,
  input  logic [3:0]   drained
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    ISSUE,
    WAIT,
    ACKNOWLEDGE
  } state_t;

  state_t      state;
  logic        request_sync;
  logic        access_we;
  logic [15:0] access_addr;
  logic [63:0] access_wdata;

  logic        is_engine;
  logic        is_nexthop;
  logic [3:0]  targets;
  logic [63:0] local_rdata;
  logic        local_write_drain;

  logic [3:0]  pending;
  logic        nexthop_pending;
  logic [3:0]  engine_answer;
  logic [63:0] engine_rdata;

  ilm_sync u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_sync)
  );

  // address decode
  always_comb begin
    logic [2:0] target;
    logic       stash_range;

    is_engine = 1'b0;
    is_nexthop = 1'b0;
    targets = '0;
    local_rdata = '0;
    local_write_drain = 1'b0;
    stash_range = access_addr[15:11] == 5'b10010 && access_addr[7:5] == 3'd0;
    target = access_addr[15] ? access_addr[10:8] : access_addr[14:12];

    if (!access_addr[15] || stash_range) begin
      if (target < 3'd4) begin
        is_engine = 1'b1;
        targets[target[1:0]] = 1'b1;
      end else if (target == 3'd4) begin
        is_engine = 1'b1;
        targets = access_we ? 4'hF : 4'h1;
      end
    end else if (access_addr[15:11] == 5'b10000) begin
      is_nexthop = 1'b1;
    end else if (access_addr == 16'hF000) begin
      local_rdata[4:0] = 5'(STASH_DEPTH);
      local_rdata[13:8] = 6'(SLOTS);
    end else if (access_addr == 16'hF001) begin
      local_rdata[0] = &drained;
      local_write_drain = access_we;
    end
  end

  // read data from the engines
  always_comb begin
    engine_answer = '0;
    engine_rdata = '0;
    for (int e = 0; e < 4; e++) begin
      engine_answer[e] = tbl_write ? tbl_done[e] : (engine_res_valid[e] & engine_res_read[e]);
      if (engine_res_valid[e] && engine_res_read[e] && targets[e]) begin
        engine_rdata = engine_res_data[64*e +: 64];
      end
    end
  end

  // access sequence
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      core_ack <= 1'b0;
      core_busy <= 1'b0;
      tbl_valid <= '0;
      op_start <= 1'b0;
      drain_mark <= 1'b0;
      pending <= '0;
      nexthop_pending <= 1'b0;
    end else begin
      tbl_valid <= '0;
      op_start <= 1'b0;
      drain_mark <= 1'b0;
      case (state)
        IDLE: begin
          if (request_sync && open) begin
            core_busy <= 1'b1;
            state <= DECODE;
          end
        end
        DECODE: begin
          state <= ISSUE;
        end
        ISSUE: begin
          if (is_engine) begin
            tbl_valid <= targets;
            pending <= targets;
            state <= WAIT;
          end else if (is_nexthop) begin
            op_start <= 1'b1;
            nexthop_pending <= 1'b1;
            state <= WAIT;
          end else begin
            drain_mark <= local_write_drain;
            core_ack <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end
        WAIT: begin
          if (nexthop_pending) begin
            if (op_done) begin
              nexthop_pending <= 1'b0;
              core_ack <= 1'b1;
              state <= ACKNOWLEDGE;
            end
          end else begin
            pending <= pending & ~engine_answer;
            if ((pending & ~engine_answer) == '0) begin
              core_ack <= 1'b1;
              state <= ACKNOWLEDGE;
            end
          end
        end
        default: begin
          if (!request_sync) begin
            core_ack <= 1'b0;
            core_busy <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // held fields of the register domain, taken on the synchronized request
  always_ff @(posedge core_clk) begin
    if (state == IDLE && request_sync && open) begin
      access_we <= hold_we;
      access_addr <= hold_addr;
      access_wdata <= hold_wdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (state == DECODE) begin
      tbl_write <= access_we;
      tbl_stash <= access_addr[15];
      tbl_way <= access_addr[11:10];
      tbl_bucket <= access_addr[9:2];
      tbl_entry <= access_addr[15] ? access_addr[4:0] : {3'd0, access_addr[1:0]};
      tbl_wdata <= access_wdata;
    end
  end

  assign op_write = access_we;
  assign op_index = access_addr[10:0];
  assign op_wdata = access_wdata;

  // read data, held for the register domain while the acknowledge is high
  always_ff @(posedge core_clk) begin
    if (state == ISSUE && !is_engine && !is_nexthop) begin
      core_rdata <= local_rdata;
    end else if (state == WAIT && nexthop_pending && op_done) begin
      core_rdata <= op_rdata;
    end else if (state == WAIT && !nexthop_pending && |(pending & engine_answer & targets) && !tbl_write) begin
      core_rdata <= engine_rdata;
    end
  end

endmodule
