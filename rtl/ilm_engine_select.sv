module ilm_engine_select (
  input  logic         clk,

  input  logic [3:0]   way_hit,
  input  logic [255:0] way_entry,
  input  logic         stash_hit,
  input  logic [63:0]  stash_entry,

  output logic         hit,
  output logic [63:0]  entry
);

  // way 0 first, stash last
  logic [63:0] winner;

  always_comb begin
    if (way_hit[0]) begin
      winner = way_entry[63:0];
    end else if (way_hit[1]) begin
      winner = way_entry[127:64];
    end else if (way_hit[2]) begin
      winner = way_entry[191:128];
    end else if (way_hit[3]) begin
      winner = way_entry[255:192];
    end else if (stash_hit) begin
      winner = stash_entry;
    end else begin
      winner = '0;
    end
  end

  always_ff @(posedge clk) begin
    hit <= (|way_hit) | stash_hit;
    entry <= winner;
  end

endmodule
