module ilm_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // assertion and release both pass through the two stages, so every
  // register of the domain sees reset on the same edge
  always_ff @(posedge clk) begin
    stage1 <= rst_async_n;
    stage2 <= stage1;
  end

  assign rst_n = stage2;

endmodule
