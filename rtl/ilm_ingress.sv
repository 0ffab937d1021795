module ilm_ingress #(
  parameter int SLOT_BITS = 5
) (
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 open,

  input  logic                 desc_valid,
  output logic                 desc_ready,
  input  logic [151:0]         desc_data,

  input  logic                 slot_free,
  input  logic [SLOT_BITS-1:0] slot_number,
  output logic                 handoff,
  output logic [13:0]          handoff_tag,

  output logic                 req_valid,
  input  logic                 req_ready,
  output logic [SLOT_BITS-1:0] req_slot,
  output logic [79:0]          req_labels,
  output logic [3:0]           req_bottom,
  output logic [9:0]           req_context
);

  // only the label, S, context and tag are kept
  logic [107:0] incoming;
  logic [107:0] main_entry;
  logic [107:0] skid_entry;
  logic         main_valid;
  logic         skid_valid;
  logic         ready_q;
  logic         take;
  logic         main_load;
  logic         skid_load;
  logic         main_valid_next;
  logic         skid_valid_next;
  logic         main_clk;
  logic         skid_clk;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      incoming[20*i +: 20] = desc_data[32*i+12 +: 20];
      incoming[80+i] = desc_data[32*i+8];
    end
    incoming[93:84] = desc_data[137:128];
    incoming[107:94] = desc_data[151:138];
  end

  assign desc_ready = ready_q & rst_n;
  assign take = desc_valid & desc_ready;

  // hand-off
  assign req_valid = main_valid & slot_free & open;
  assign handoff = req_valid & req_ready;
  assign req_slot = slot_number;
  assign req_labels = main_entry[79:0];
  assign req_bottom = main_entry[83:80];
  assign req_context = main_entry[93:84];
  assign handoff_tag = main_entry[107:94];

  // skid control
  assign main_load = ~main_valid | handoff;
  assign skid_load = take & main_valid & ~handoff;

  always_comb begin
    if (main_load) begin
      main_valid_next = skid_valid | take;
      skid_valid_next = 1'b0;
    end else begin
      main_valid_next = main_valid;
      skid_valid_next = skid_valid | take;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
      ready_q <= ~skid_valid_next & open;
    end
  end

  // entry registers
  ilm_clock_gate u_main_gate (
    .clk         (core_clk),
    .enable      ((main_load & (skid_valid | take)) | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (main_clk)
  );

  ilm_clock_gate u_skid_gate (
    .clk         (core_clk),
    .enable      (skid_load | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    main_entry <= skid_valid ? skid_entry : incoming;
  end

  always_ff @(posedge skid_clk) begin
    skid_entry <= incoming;
  end

endmodule
