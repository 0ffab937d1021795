module ilm_egress #(
  parameter int DEPTH = 6
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         test_mode,

  output logic         freed,

  input  logic         in_valid,
  input  logic [51:0]  in_data,
  input  logic [2:0]   in_bank,
  input  logic         in_read,
  input  logic [479:0] bank_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [111:0] res_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COPIES = 8;
  localparam int SLICE = 112 / COPIES;

  logic [111:0]            entry [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [DEPTH-1:0]        read_pointer [COPIES];
  logic [DEPTH-1:0]        read_select [COPIES];
  logic [DEPTH-1:0]        filled;
  logic                    port_valid;
  logic                    leave;
  logic [59:0]             nexthop_entry;
  logic [111:0]            write_data;
  logic [111:0]            head_entry;
  logic                    port_clk;

  // fill level as a thermometer code, so that a leave only shifts it
  assign leave = filled[0] & (~port_valid | res_ready);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      filled <= '0;
    end else if (in_valid && !leave) begin
      filled <= {filled[DEPTH-2:0], 1'b1};
    end else if (leave && !in_valid) begin
      filled <= {1'b0, filled[DEPTH-1:1]};
    end
  end

  // read pointer
  // the pointer copies advance on the registered leave, one cycle late, and
  // the head select adds that last step back from flops, which keeps the
  // result port's ready input away from the wide head multiplexer
  always_comb begin
    for (int k = 0; k < COPIES; k++) begin
      read_select[k] = freed ? {read_pointer[k][DEPTH-2:0], read_pointer[k][DEPTH-1]} : read_pointer[k];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      freed <= 1'b0;
      write_pointer <= '0;
      for (int k = 0; k < COPIES; k++) begin
        read_pointer[k] <= DEPTH'(1);
      end
      port_valid <= 1'b0;
    end else begin
      freed <= leave;
      if (in_valid) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      for (int k = 0; k < COPIES; k++) begin
        read_pointer[k] <= read_select[k];
      end
      port_valid <= leave | (port_valid & ~res_ready);
    end
  end

  // buffer entries
  assign nexthop_entry = in_read ? bank_data[60*in_bank +: 60] : 60'd0;
  assign write_data = {in_data, nexthop_entry};

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic         entry_clk;
    logic [111:0] stored;

    ilm_clock_gate u_gate (
      .clk         (core_clk),
      .enable      ((in_valid & (write_pointer == POINTER_BITS'(e))) | ~rst_n),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_data;
    end

    assign entry[e] = stored;
  end

  // result port register
  // the read pointer is one-hot, so the head select needs no decode. It is
  // kept in one copy for each slice of the result, because the entries
  // spread along the result pins and one copy cannot reach every bit.
  always_comb begin
    head_entry = '0;
    for (int k = 0; k < COPIES; k++) begin
      for (int e = 0; e < DEPTH; e++) begin
        head_entry[SLICE*k +: SLICE] = head_entry[SLICE*k +: SLICE] | ({SLICE{read_select[k][e]}} & entry[e][SLICE*k +: SLICE]);
      end
    end
  end

  ilm_clock_gate u_port_gate (
    .clk         (core_clk),
    .enable      (leave | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    res_data <= head_entry;
  end

  assign res_valid = port_valid & port_rst_n;

endmodule
