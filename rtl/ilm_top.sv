module ilm_top #(
  parameter int SLOTS = 24,
  parameter int EGRESS_DEPTH = 6
) (
  input  logic         core_clk,
  input  logic         reg_clk,
  input  logic         core_rst_n,
  input  logic         reg_rst_n,

  input  logic         desc0_valid,
  output logic         desc0_ready,
  input  logic [151:0] desc0_data,
  input  logic         desc1_valid,
  output logic         desc1_ready,
  input  logic [151:0] desc1_data,
  input  logic         desc2_valid,
  output logic         desc2_ready,
  input  logic [151:0] desc2_data,
  input  logic         desc3_valid,
  output logic         desc3_ready,
  input  logic [151:0] desc3_data,

  output logic         res0_valid,
  input  logic         res0_ready,
  output logic [111:0] res0_data,
  output logic         res1_valid,
  input  logic         res1_ready,
  output logic [111:0] res1_data,
  output logic         res2_valid,
  input  logic         res2_ready,
  output logic [111:0] res2_data,
  output logic         res3_valid,
  input  logic         res3_ready,
  output logic [111:0] res3_data,

  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [63:0]  reg_wdata,
  output logic [63:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [12:0]  scan_in,
  output logic [12:0]  scan_out
);

  localparam int SLOT_BITS = 5;
  localparam int STASH_DEPTH = ilm_pkg::STASH_DEPTH;

  logic core_rst_sync_n;
  logic reg_rst_sync_n;
  logic open;

  // pipeline ports as vectors
  logic [3:0]   desc_valid;
  logic [3:0]   desc_ready;
  logic [151:0] desc_data [4];
  logic [3:0]   res_valid;
  logic [3:0]   res_ready;
  logic [111:0] res_data [4];

  // hand-off
  logic [3:0]           slot_free;
  logic [SLOT_BITS-1:0] slot_number [4];
  logic [3:0]           handoff;
  logic [13:0]          handoff_tag [4];
  logic [3:0]           req_valid;
  logic [3:0]           req_ready;
  logic [SLOT_BITS-1:0] req_slot [4];
  logic [79:0]          req_labels [4];
  logic [3:0]           req_bottom [4];
  logic [9:0]           req_context [4];

  // engine results and table port
  logic [3:0]           engine_ready;
  logic [3:0]           engine_res_valid;
  logic [3:0]           engine_res_read;
  logic [SLOT_BITS-1:0] engine_res_slot [4];
  logic [255:0]         engine_res_data;
  logic [3:0]           bus_valid;
  logic                 bus_write;
  logic                 bus_stash;
  logic [1:0]           bus_way;
  logic [7:0]           bus_bucket;
  logic [4:0]           bus_entry;
  logic [63:0]          bus_wdata;
  logic [3:0]           engine_rst_n;
  logic [3:0]           tbl_valid;
  logic [3:0]           tbl_write;
  logic [3:0]           tbl_stash;
  logic [1:0]           tbl_way [4];
  logic [7:0]           tbl_bucket [4];
  logic [4:0]           tbl_entry [4];
  logic [63:0]          tbl_wdata [4];
  logic [3:0]           tbl_done;

  // next-hop stage
  logic [35:0]  head_valid;
  logic [31:0]  head_deep;
  logic [3:0]   miss_held;
  logic [255:0] head_row;
  logic [31:0]  next_nonempty;
  logic [31:0]  next_several;
  logic [3:0]   freed;
  logic [35:0]  select;
  logic [479:0] bank_data;
  logic [3:0]   out_valid;
  logic [51:0]  out_data [4];
  logic [2:0]   out_bank [4];
  logic [3:0]   out_read;
  logic         sweep_done;

  // register port
  logic         fe_request;
  logic         hold_we;
  logic [15:0]  hold_addr;
  logic [63:0]  hold_wdata;
  logic         core_ack;
  logic         core_busy;
  logic [63:0]  core_rdata;
  logic         op_start;
  logic         op_write;
  logic [10:0]  op_index;
  logic [63:0]  op_wdata;
  logic         op_done;
  logic [63:0]  op_rdata;
  logic         drain_mark;
  logic [3:0]   drained;

  // resets
  ilm_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_async_n (core_rst_n),
    .rst_n       (core_rst_sync_n)
  );

  ilm_reset_sync u_reg_reset (
    .clk         (reg_clk),
    .rst_async_n (reg_rst_n),
    .rst_n       (reg_rst_sync_n)
  );

  // local resets
  // each region has its own reset flop one level below the synchronizer, so
  // no reset net has to cross the block in the cycle it is used, and every
  // region still enters and leaves reset on the same edge. The result ports
  // have a copy of the egress reset of their own, placed at the pins, because
  // the egress copy drives the whole buffer.
  logic [3:0] ingress_rst_n;
  logic [3:0] slot_rst_n;
  logic [3:0] egress_rst_n;
  logic [3:0] result_rst_n;
  logic       nexthop_rst_n;
  logic       reg_core_rst_n;

  always_ff @(posedge core_clk) begin
    ingress_rst_n <= {4{core_rst_sync_n}};
    slot_rst_n <= {4{core_rst_sync_n}};
    egress_rst_n <= {4{core_rst_sync_n}};
    result_rst_n <= {4{core_rst_sync_n}};
    nexthop_rst_n <= core_rst_sync_n;
    reg_core_rst_n <= core_rst_sync_n;
  end

  // descriptors and register accesses wait for every table clear
  always_ff @(posedge core_clk) begin
    if (!nexthop_rst_n) begin
      open <= 1'b0;
    end else begin
      open <= sweep_done & (&engine_ready);
    end
  end

  assign desc_valid = {desc3_valid, desc2_valid, desc1_valid, desc0_valid};
  assign desc_data[0] = desc0_data;
  assign desc_data[1] = desc1_data;
  assign desc_data[2] = desc2_data;
  assign desc_data[3] = desc3_data;
  assign desc0_ready = desc_ready[0];
  assign desc1_ready = desc_ready[1];
  assign desc2_ready = desc_ready[2];
  assign desc3_ready = desc_ready[3];

  assign res_ready = {res3_ready, res2_ready, res1_ready, res0_ready};
  assign res0_valid = res_valid[0];
  assign res1_valid = res_valid[1];
  assign res2_valid = res_valid[2];
  assign res3_valid = res_valid[3];
  assign res0_data = res_data[0];
  assign res1_data = res_data[1];
  assign res2_data = res_data[2];
  assign res3_data = res_data[3];

  // pipelines
  for (genvar p = 0; p < 4; p++) begin : g_pipe
    ilm_ingress #(
      .SLOT_BITS (SLOT_BITS)
    ) u_ingress (
      .core_clk    (core_clk),
      .rst_n       (ingress_rst_n[p]),
      .test_mode   (test_mode),
      .open        (open),
      .desc_valid  (desc_valid[p]),
      .desc_ready  (desc_ready[p]),
      .desc_data   (desc_data[p]),
      .slot_free   (slot_free[p]),
      .slot_number (slot_number[p]),
      .handoff     (handoff[p]),
      .handoff_tag (handoff_tag[p]),
      .req_valid   (req_valid[p]),
      .req_ready   (req_ready[p]),
      .req_slot    (req_slot[p]),
      .req_labels  (req_labels[p]),
      .req_bottom  (req_bottom[p]),
      .req_context (req_context[p])
    );

    ilm_slot #(
      .SLOTS     (SLOTS),
      .SLOT_BITS (SLOT_BITS)
    ) u_slot (
      .core_clk    (core_clk),
      .rst_n       (slot_rst_n[p]),
      .test_mode   (test_mode),
      .handoff     (handoff[p]),
      .handoff_tag (handoff_tag[p]),
      .slot_free   (slot_free[p]),
      .slot_number (slot_number[p]),
      .res_valid   (engine_res_valid[p]),
      .res_read    (engine_res_read[p]),
      .res_slot    (engine_res_slot[p]),
      .res_data    (engine_res_data[64*p +: 38]),
      .head_valid  (head_valid[9*p +: 9]),
      .head_deep   (head_deep[8*p +: 8]),
      .miss_held   (miss_held[p]),
      .head_row    (head_row[64*p +: 64]),
      .next_nonempty (next_nonempty[8*p +: 8]),
      .next_several  (next_several[8*p +: 8]),
      .select      (select[9*p +: 9]),
      .out_valid   (out_valid[p]),
      .out_data    (out_data[p]),
      .out_bank    (out_bank[p]),
      .out_read    (out_read[p]),
      .drain_mark  (drain_mark),
      .drained     (drained[p])
    );

    ilm_egress #(
      .DEPTH (EGRESS_DEPTH)
    ) u_egress (
      .core_clk   (core_clk),
      .rst_n      (egress_rst_n[p]),
      .port_rst_n (result_rst_n[p]),
      .test_mode  (test_mode),
      .freed      (freed[p]),
      .in_valid   (out_valid[p]),
      .in_data    (out_data[p]),
      .in_bank    (out_bank[p]),
      .in_read    (out_read[p]),
      .bank_data  (bank_data),
      .res_valid  (res_valid[p]),
      .res_ready  (res_ready[p]),
      .res_data   (res_data[p])
    );
  end

  // engine inputs
  // the table bus and the engine reset are registered in a stage placed
  // beside each engine, so that they reach its pins straight from flops
  for (genvar e = 0; e < 4; e++) begin : g_engine_stage
    ilm_engine_stage u_stage (
      .core_clk     (core_clk),
      .rst_n        (core_rst_sync_n),
      .test_mode    (test_mode),
      .bus_valid    (bus_valid[e]),
      .bus_write    (bus_write),
      .bus_stash    (bus_stash),
      .bus_way      (bus_way),
      .bus_bucket   (bus_bucket),
      .bus_entry    (bus_entry),
      .bus_wdata    (bus_wdata),
      .engine_rst_n (engine_rst_n[e]),
      .tbl_valid    (tbl_valid[e]),
      .tbl_write    (tbl_write[e]),
      .tbl_stash    (tbl_stash[e]),
      .tbl_way      (tbl_way[e]),
      .tbl_bucket   (tbl_bucket[e]),
      .tbl_entry    (tbl_entry[e]),
      .tbl_wdata    (tbl_wdata[e])
    );
  end

  // engines
  ilm_engine u_engine0 (
    .core_clk    (core_clk),
    .rst_n       (engine_rst_n[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[1:0]),
    .scan_out    (scan_out[1:0]),
    .ready       (engine_ready[0]),
    .req_valid   (req_valid[0]),
    .req_ready   (req_ready[0]),
    .req_slot    (req_slot[0]),
    .req_labels  (req_labels[0]),
    .req_bottom  (req_bottom[0]),
    .req_context (req_context[0]),
    .tbl_valid   (tbl_valid[0]),
    .tbl_write   (tbl_write[0]),
    .tbl_stash   (tbl_stash[0]),
    .tbl_way     (tbl_way[0]),
    .tbl_bucket  (tbl_bucket[0]),
    .tbl_entry   (tbl_entry[0]),
    .tbl_wdata   (tbl_wdata[0]),
    .tbl_done    (tbl_done[0]),
    .res_valid   (engine_res_valid[0]),
    .res_read    (engine_res_read[0]),
    .res_slot    (engine_res_slot[0]),
    .res_data    (engine_res_data[63:0])
  );

  ilm_engine u_engine1 (
    .core_clk    (core_clk),
    .rst_n       (engine_rst_n[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:2]),
    .scan_out    (scan_out[3:2]),
    .ready       (engine_ready[1]),
    .req_valid   (req_valid[1]),
    .req_ready   (req_ready[1]),
    .req_slot    (req_slot[1]),
    .req_labels  (req_labels[1]),
    .req_bottom  (req_bottom[1]),
    .req_context (req_context[1]),
    .tbl_valid   (tbl_valid[1]),
    .tbl_write   (tbl_write[1]),
    .tbl_stash   (tbl_stash[1]),
    .tbl_way     (tbl_way[1]),
    .tbl_bucket  (tbl_bucket[1]),
    .tbl_entry   (tbl_entry[1]),
    .tbl_wdata   (tbl_wdata[1]),
    .tbl_done    (tbl_done[1]),
    .res_valid   (engine_res_valid[1]),
    .res_read    (engine_res_read[1]),
    .res_slot    (engine_res_slot[1]),
    .res_data    (engine_res_data[127:64])
  );

  ilm_engine u_engine2 (
    .core_clk    (core_clk),
    .rst_n       (engine_rst_n[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[5:4]),
    .scan_out    (scan_out[5:4]),
    .ready       (engine_ready[2]),
    .req_valid   (req_valid[2]),
    .req_ready   (req_ready[2]),
    .req_slot    (req_slot[2]),
    .req_labels  (req_labels[2]),
    .req_bottom  (req_bottom[2]),
    .req_context (req_context[2]),
    .tbl_valid   (tbl_valid[2]),
    .tbl_write   (tbl_write[2]),
    .tbl_stash   (tbl_stash[2]),
    .tbl_way     (tbl_way[2]),
    .tbl_bucket  (tbl_bucket[2]),
    .tbl_entry   (tbl_entry[2]),
    .tbl_wdata   (tbl_wdata[2]),
    .tbl_done    (tbl_done[2]),
    .res_valid   (engine_res_valid[2]),
    .res_read    (engine_res_read[2]),
    .res_slot    (engine_res_slot[2]),
    .res_data    (engine_res_data[191:128])
  );

  ilm_engine u_engine3 (
    .core_clk    (core_clk),
    .rst_n       (engine_rst_n[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:6]),
    .scan_out    (scan_out[7:6]),
    .ready       (engine_ready[3]),
    .req_valid   (req_valid[3]),
    .req_ready   (req_ready[3]),
    .req_slot    (req_slot[3]),
    .req_labels  (req_labels[3]),
    .req_bottom  (req_bottom[3]),
    .req_context (req_context[3]),
    .tbl_valid   (tbl_valid[3]),
    .tbl_write   (tbl_write[3]),
    .tbl_stash   (tbl_stash[3]),
    .tbl_way     (tbl_way[3]),
    .tbl_bucket  (tbl_bucket[3]),
    .tbl_entry   (tbl_entry[3]),
    .tbl_wdata   (tbl_wdata[3]),
    .tbl_done    (tbl_done[3]),
    .res_valid   (engine_res_valid[3]),
    .res_read    (engine_res_read[3]),
    .res_slot    (engine_res_slot[3]),
    .res_data    (engine_res_data[255:192])
  );

  // the top's own chains are stitched after placement
  assign scan_out[12:8] = '0;

  // next-hop stage
  ilm_nexthop #(
    .EGRESS_DEPTH (EGRESS_DEPTH)
  ) u_nexthop (
    .core_clk   (core_clk),
    .rst_n      (nexthop_rst_n),
    .test_mode  (test_mode),
    .head_valid (head_valid),
    .head_deep  (head_deep),
    .miss_held  (miss_held),
    .head_row   (head_row),
    .next_nonempty (next_nonempty),
    .next_several  (next_several),
    .freed      (freed),
    .select     (select),
    .bank_data  (bank_data),
    .op_start   (op_start),
    .op_write   (op_write),
    .op_index   (op_index),
    .op_wdata   (op_wdata),
    .op_done    (op_done),
    .op_rdata   (op_rdata),
    .sweep_done (sweep_done)
  );

  // register port
  ilm_reg_front u_reg_front (
    .reg_clk    (reg_clk),
    .rst_n      (reg_rst_sync_n),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .request    (fe_request),
    .hold_we    (hold_we),
    .hold_addr  (hold_addr),
    .hold_wdata (hold_wdata),
    .core_ack   (core_ack),
    .core_busy  (core_busy),
    .core_rdata (core_rdata)
  );

  ilm_reg_core #(
    .SLOTS       (SLOTS),
    .STASH_DEPTH (STASH_DEPTH)
  ) u_reg_core (
    .core_clk         (core_clk),
    .rst_n            (reg_core_rst_n),
    .open             (open),
    .request          (fe_request),
    .hold_we          (hold_we),
    .hold_addr        (hold_addr),
    .hold_wdata       (hold_wdata),
    .core_ack         (core_ack),
    .core_busy        (core_busy),
    .core_rdata       (core_rdata),
    .tbl_valid        (bus_valid),
    .tbl_write        (bus_write),
    .tbl_stash        (bus_stash),
    .tbl_way          (bus_way),
    .tbl_bucket       (bus_bucket),
    .tbl_entry        (bus_entry),
    .tbl_wdata        (bus_wdata),
    .tbl_done         (tbl_done),
    .engine_res_valid (engine_res_valid),
    .engine_res_read  (engine_res_read),
    .engine_res_data  (engine_res_data),
    .op_start         (op_start),
    .op_write         (op_write),
    .op_index         (op_index),
    .op_wdata         (op_wdata),
    .op_done          (op_done),
    .op_rdata         (op_rdata),
    .drain_mark       (drain_mark),
    .drained          (drained)
  );

endmodule
