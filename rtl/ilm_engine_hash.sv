module ilm_engine_hash #(
  parameter int WAY = 0
) (
  input  logic [29:0] key,
  output logic [7:0]  row
);

  localparam int ROTATION = 7 * WAY;

  logic [29:0] rotated;

  assign rotated = (key << ROTATION) | (key >> ((30 - ROTATION) % 30));
  assign row = rotated[7:0] ^ rotated[15:8] ^ rotated[23:16] ^ {2'b00, rotated[29:24]};

endmodule
