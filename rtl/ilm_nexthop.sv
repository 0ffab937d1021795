module ilm_nexthop (
  input  logic         core_clk,
  input  logic         rst_n,

  input  logic [35:0]  head_valid,
  input  logic [31:0]  head_deep,
  input  logic [3:0]   miss_held,
  input  logic [255:0] head_row,
  input  logic [3:0]   credit_ok,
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

  logic        sweep_active;
  logic [7:0]  sweep_row;
  logic        op_block_q;
  logic        op_exec_q;
  logic        op_capture_q;
  logic [2:0]  op_bank;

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
        bank_block[b] <= (sweep_active & (sweep_row != 8'hFF)) | (op_start & (op_bank == 3'(b)));
      end
    end
  end

  ilm_alloc u_alloc (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .head_valid (head_valid),
    .head_deep  (head_deep),
    .miss_held  (miss_held),
    .head_row   (head_row),
    .credit_ok  (credit_ok),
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
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      op_block_q <= 1'b0;
      op_exec_q <= 1'b0;
      op_capture_q <= 1'b0;
    end else begin
      op_block_q <= op_start;
      op_exec_q <= op_block_q;
      op_capture_q <= op_exec_q & ~op_write;
    end
  end

  assign op_done = op_capture_q | (op_exec_q & op_write);
  assign op_rdata = rdata[op_bank];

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

  // banks
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic       op_here;
    logic       enable;
    logic       write;
    logic [7:0] row;

    assign op_here = op_exec_q & (op_bank == 3'(b));
    assign enable = read_q[b] | op_here | sweep_active;
    assign write = sweep_active | (op_here & op_write);
    assign row = sweep_active ? sweep_row : (op_here ? op_index[10:3] : row_q[b]);

    ilm_nexthop_bank u_bank (
      .core_clk (core_clk),
      .enable   (enable),
      .write    (write),
      .row      (row),
      .wdata    (sweep_active ? 64'd0 : op_wdata),
      .rdata    (rdata[b])
    );

    assign bank_data[60*b +: 60] = rdata[b][59:0];
  end

endmodule
