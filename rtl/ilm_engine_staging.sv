module ilm_engine_staging (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // E1 bucket write
  input  logic         write,
  input  logic [1:0]   way,
  input  logic [7:0]   bucket,
  input  logic [1:0]   entry,
  input  logic [63:0]  write_data,
  input  logic         clear,

  output logic [3:0]   commit,
  output logic [255:0] commit_data
);

  // mask and tag of the staged bucket
  logic [2:0] mask;
  logic [9:0] tag;
  logic       same;
  logic [2:0] held;
  logic [3:0] written;
  logic       complete;

  assign same = tag == {way, bucket};
  assign held = same ? mask : 3'b000;
  assign written = 4'b0001 << entry;
  assign complete = write & written[3] & (&held);
  assign commit = complete ? (4'b0001 << way) : 4'b0000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask <= '0;
      tag <= '0;
    end else if (write) begin
      mask <= complete ? 3'b000 : (held | written[2:0]);
      tag <= {way, bucket};
    end
  end

  // entry 3 is never held, because only its own write can commit the bucket
  logic [63:0] load_data;
  logic [63:0] staged [3];

  assign load_data = write_data & {64{rst_n}};

  for (genvar e = 0; e < 3; e++) begin : g_entry
    logic        load;
    logic        gated_clk;
    logic [63:0] value;

    assign load = (write & written[e]) | ~rst_n;

    ilm_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= load_data;
    end

    assign staged[e] = value;
  end

  // the clear sweep writes this bus too, so entry 3 is masked during the sweep while
  // the held entries are still zero from reset
  assign commit_data = {write_data & {64{~clear}}, staged[2], staged[1], staged[0]};

endmodule
