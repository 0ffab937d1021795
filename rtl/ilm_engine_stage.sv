module ilm_engine_stage (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        bus_valid,
  input  logic        bus_write,
  input  logic        bus_stash,
  input  logic [1:0]  bus_way,
  input  logic [7:0]  bus_bucket,
  input  logic [4:0]  bus_entry,
  input  logic [63:0] bus_wdata,

  output logic        engine_rst_n,
  output logic        tbl_valid,
  output logic        tbl_write,
  output logic        tbl_stash,
  output logic [1:0]  tbl_way,
  output logic [7:0]  tbl_bucket,
  output logic [4:0]  tbl_entry,
  output logic [63:0] tbl_wdata
);

  logic fields_clk;

  // engine reset, one of the local reset flops
  always_ff @(posedge core_clk) begin
    engine_rst_n <= rst_n;
  end

  // table access
  always_ff @(posedge core_clk) begin
    if (!engine_rst_n) begin
      tbl_valid <= 1'b0;
    end else begin
      tbl_valid <= bus_valid;
    end
  end

  ilm_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (bus_valid),
    .test_enable (test_mode),
    .gated_clk   (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    tbl_write <= bus_write;
    tbl_stash <= bus_stash;
    tbl_way <= bus_way;
    tbl_bucket <= bus_bucket;
    tbl_entry <= bus_entry;
    tbl_wdata <= bus_wdata;
  end

endmodule
