module ilm_egress #(
  parameter int DEPTH = 6
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         test_mode,

  input  logic         started,
  output logic         credit_one,
  output logic         credit_two,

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
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [111:0]            entry [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [DEPTH-1:0]        read_select;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   credit;
  logic [COUNT_BITS-1:0]   credit_next;
  logic                    port_valid;
  logic                    leave;
  logic [59:0]             nexthop_entry;
  logic [111:0]            write_data;
  logic [111:0]            head_entry;
  logic                    port_clk;

  assign leave = (count != '0) & (~port_valid | res_ready);

  // credits count the free entries, and a completion started in the last
  // cycle is taken off them one cycle late to keep it out of the allocator
  assign credit_next = credit - COUNT_BITS'(started) + COUNT_BITS'(leave);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credit <= COUNT_BITS'(DEPTH);
      credit_one <= 1'b1;
      credit_two <= 1'b1;
      count <= '0;
      write_pointer <= '0;
      read_select <= DEPTH'(1);
      port_valid <= 1'b0;
    end else begin
      credit <= credit_next;
      credit_one <= credit_next != '0;
      credit_two <= credit_next >= COUNT_BITS'(2);
      count <= count + COUNT_BITS'(in_valid) - COUNT_BITS'(leave);
      if (in_valid) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (leave) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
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
  // the read pointer is one-hot, so the head select needs no decode
  always_comb begin
    head_entry = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head_entry = head_entry | ({112{read_select[e]}} & entry[e]);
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
