module ilm_engine_stash #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // E1 access
  input  logic [29:0] key,
  input  logic        lookup,
  input  logic        read,
  input  logic        write,
  input  logic [4:0]  index,
  input  logic [63:0] write_data,

  // E2 result
  output logic        hit,
  output logic [63:0] entry
);

  // entries, cleared through their gates during reset
  logic [63:0] stored [DEPTH];
  logic [63:0] load_data;

  assign load_data = write_data & {64{rst_n}};

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        load;
    logic        gated_clk;
    logic [63:0] value;

    assign load = (write & (index == 5'(e))) | ~rst_n;

    ilm_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= load_data;
    end

    assign stored[e] = value;
  end

  // key compare, entry 0 first
  logic [DEPTH-1:0] match;
  logic [DEPTH-1:0] earlier;
  logic [DEPTH-1:0] select;
  logic [63:0]      winner;

  for (genvar e = 0; e < DEPTH; e++) begin : g_match
    assign match[e] = stored[e][63] & (stored[e][62:33] == key);
  end

  assign earlier[0] = 1'b0;

  for (genvar e = 1; e < DEPTH; e++) begin : g_earlier
    assign earlier[e] = earlier[e - 1] | match[e - 1];
  end

  // a table read forces the addressed entry, none above the depth
  logic [DEPTH-1:0] chosen;

  for (genvar e = 0; e < DEPTH; e++) begin : g_select
    assign select[e] = (lookup & match[e] & ~earlier[e]) | (read & (index == 5'(e)));
  end

  always_ff @(posedge clk) begin
    chosen <= select;
  end

  assign hit = |chosen;

  // E2 entry read. A stash write issued in the next cycle lands only at the end of
  // this one, so the read still sees the entry as it was at issue.
  always_comb begin
    winner = '0;
    for (int e = 0; e < DEPTH; e++) begin
      winner = winner | (stored[e] & {64{chosen[e]}});
    end
  end

  assign entry = winner;

endmodule
