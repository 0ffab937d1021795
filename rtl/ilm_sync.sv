module ilm_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;

  // no reset: both stages settle within two cycles of any reset
  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
