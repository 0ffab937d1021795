module ilm_egress #(
  parameter int DEPTH = 6
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         comp_start,
  output logic         credit_ok,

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
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   credit;
  logic [COUNT_BITS-1:0]   credit_next;
  logic                    started;
  logic                    port_valid;
  logic                    leave;
  logic [59:0]             nexthop_entry;
  logic [111:0]            write_data;
  logic                    port_clk;

  assign leave = (count != '0) & (~port_valid | res_ready);

  // credits count the free entries, and a completion started in the last
  // cycle is taken off them one cycle late to keep it out of the allocator
  assign credit_next = credit - COUNT_BITS'(started) + COUNT_BITS'(leave);
  assign credit_ok = started ? (credit >= COUNT_BITS'(2)) : (credit != '0);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credit <= COUNT_BITS'(DEPTH);
      started <= 1'b0;
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      port_valid <= 1'b0;
    end else begin
      credit <= credit_next;
      started <= comp_start;
      count <= count + COUNT_BITS'(in_valid) - COUNT_BITS'(leave);
      if (in_valid) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (leave) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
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
  ilm_clock_gate u_port_gate (
    .clk         (core_clk),
    .enable      (leave | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    res_data <= entry[read_pointer];
  end

  assign res_valid = port_valid & rst_n;

endmodule
