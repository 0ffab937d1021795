module ilm_nexthop #(
  parameter int EGRESS_DEPTH = 6
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic [35:0]  head_valid,
  input  logic [31:0]  head_deep,
  input  logic [3:0]   miss_held,
  input  logic [255:0] head_row,
  input  logic [31:0]  next_nonempty,
  input  logic [31:0]  next_several,
  input  logic [3:0]   freed,
  output logic [35:0]  select,
  output logic [479:0] bank_data,

  input  logic         op_start,
  input  logic         op_write,
  input  logic [10:0]  op_index,
  input  logic [63:0]  op_wdata,
  output logic         op_done,
  output logic [63:0]  op_rdata,

  output logic         sweep_done
);

  logic [7:0]  bank_block;
  logic [7:0]  bank_read;
  logic [63:0] bank_row;
  logic [7:0]  read_q;
  logic [7:0]  row_q [8];
  logic [63:0] rdata [8];
  logic [63:0] rdata_q [8];

  logic        sweep_active;
  logic [7:0]  sweep_row;
  logic        op_block_q;
  logic        op_exec_q;
  logic        op_capture_q;
  logic        op_fetch_q;
  logic        op_return_q;
  logic [63:0] op_rdata_q;
  logic [2:0]  op_bank;
  logic [63:0] op_wdata_q;

  assign op_bank = op_index[2:0];

  // a register access closes its bank to new grants for one cycle, then
  // takes the bank in the cycle after, which no read can hold
  // the block is registered from the access start, so that it reaches the
  // allocator straight from flops
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bank_block <= '1;
    end else begin
      for (int b = 0; b < 8; b++) begin
        bank_block[b] <= sweep_active | (op_start & (op_bank == 3'(b)));
      end
    end
  end

  ilm_alloc #(
    .EGRESS_DEPTH (EGRESS_DEPTH)
  ) u_alloc (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .head_valid (head_valid),
    .head_deep  (head_deep),
    .miss_held  (miss_held),
    .head_row   (head_row),
    .next_nonempty (next_nonempty),
    .next_several  (next_several),
    .freed      (freed),
    .bank_block (bank_block),
    .select     (select),
    .bank_read  (bank_read),
    .bank_row   (bank_row)
  );

  // granted reads
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_q <= '0;
    end else begin
      read_q <= bank_read;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < 8; b++) begin
      row_q[b] <= bank_row[8*b +: 8];
    end
  end

  // register access
  // read data are registered beside the banks before they travel to the
  // register core, which adds one cycle to a next-hop read
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      op_block_q <= 1'b0;
      op_exec_q <= 1'b0;
      op_capture_q <= 1'b0;
      op_fetch_q <= 1'b0;
      op_return_q <= 1'b0;
    end else begin
      op_block_q <= op_start;
      op_exec_q <= op_block_q;
      op_capture_q <= op_exec_q & ~op_write;
      op_fetch_q <= op_capture_q;
      op_return_q <= op_fetch_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (op_fetch_q) begin
      op_rdata_q <= rdata_q[op_bank];
    end
  end

  assign op_done = op_return_q | (op_exec_q & op_write);
  assign op_rdata = op_rdata_q;

  // clear after reset
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_row <= '0;
      sweep_done <= 1'b0;
    end else if (sweep_active) begin
      sweep_row <= sweep_row + 8'd1;
      if (sweep_row == 8'hFF) begin
        sweep_active <= 1'b0;
        sweep_done <= 1'b1;
      end
    end
  end

  // write data stage
  // the write data are held from the decode on, three cycles before a bank
  // loads them, so one register beside the banks takes the long wire from
  // the register core
  always_ff @(posedge core_clk) begin
    op_wdata_q <= op_wdata;
  end

  // banks
  // the clear and the register port take a bank through registers beside
  // it, loaded in the cycle before, so that the long wires from the
  // register core end at flops; the port takes its bank in the same cycle
  // as without them, because the access fields are held from the decode on
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic        port_load;
    logic        port_q;
    logic        port_write_q;
    logic [7:0]  port_row_q;
    logic [63:0] port_data_q;
    logic        port_clk;
    logic        enable;
    logic [7:0]  row;

    assign port_load = sweep_active | (op_block_q & (op_bank == 3'(b)));

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        port_q <= 1'b0;
      end else begin
        port_q <= port_load;
      end
    end

    ilm_clock_gate u_port_gate (
      .clk         (core_clk),
      .enable      (port_load),
      .test_enable (test_mode),
      .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
      port_write_q <= sweep_active | op_write;
      port_row_q <= sweep_active ? sweep_row : op_index[10:3];
      port_data_q <= sweep_active ? 64'd0 : op_wdata_q;
    end

    assign enable = read_q[b] | port_q;
    assign row = port_q ? port_row_q : row_q[b];

    ilm_nexthop_bank u_bank (
      .core_clk (core_clk),
      .enable   (enable),
      .write    (port_q & port_write_q),
      .row      (row),
      .wdata    (port_data_q),
      .rdata    (rdata[b])
    );

  end

  // read data
  // every bank's read data are registered beside it, because the banks and
  // the egress buffers lie at opposite ends of the east column
  always_ff @(posedge core_clk) begin
    for (int b = 0; b < 8; b++) begin
      rdata_q[b] <= rdata[b];
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_data
    assign bank_data[60*b +: 60] = rdata_q[b][59:0];
  end

endmodule
