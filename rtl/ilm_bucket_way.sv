module ilm_bucket_way #(
  parameter int WAY = 0
) (
  input  logic         clk,

  // E1 access
  input  logic [29:0]  issue_key,
  input  logic         issue_lookup,
  input  logic         issue_read,
  input  logic         issue_commit,
  input  logic [7:0]   issue_bucket,
  input  logic [255:0] commit_data,
  input  logic         clear,
  input  logic [7:0]   clear_row,

  // E2 compare
  input  logic [29:0]  compare_key,
  input  logic         compare,
  input  logic [3:0]   read_select,
  output logic         hit,
  output logic [63:0]  entry
);

  // row and macro controls
  logic [7:0] hash_row;
  logic [7:0] row;
  logic       enable;
  logic       write;

  ilm_engine_hash #(
    .WAY (WAY)
  ) u_hash (
    .key (issue_key),
    .row (hash_row)
  );

  always_comb begin
    if (clear) begin
      row = clear_row;
    end else if (issue_lookup) begin
      row = hash_row;
    end else begin
      row = issue_bucket;
    end
  end

  assign enable = clear | issue_lookup | issue_read | issue_commit;
  assign write = clear | issue_commit;

  // entries 0 and 1 in the lower macro, 2 and 3 in the upper one
  logic [255:0] bucket;

  ilm_bucket_sram u_lower (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (row),
    .write_data (commit_data[127:0]),
    .read_data  (bucket[127:0])
  );

  ilm_bucket_sram u_upper (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (row),
    .write_data (commit_data[255:128]),
    .read_data  (bucket[255:128])
  );

  // key compare, entry 0 first
  logic [3:0]  match;
  logic [3:0]  first;
  logic [3:0]  select;
  logic [63:0] winner;

  for (genvar e = 0; e < 4; e++) begin : g_match
    assign match[e] = bucket[64 * e + 63] & (bucket[64 * e + 33 +: 30] == compare_key);
  end

  assign first[0] = match[0];
  assign first[1] = match[1] & ~match[0];
  assign first[2] = match[2] & ~match[1] & ~match[0];
  assign first[3] = match[3] & ~match[2] & ~match[1] & ~match[0];

  // a table read forces the addressed entry instead of the compare result
  assign select = ({4{compare}} & first) | read_select;

  always_comb begin
    winner = '0;
    for (int e = 0; e < 4; e++) begin
      winner = winner | (bucket[64 * e +: 64] & {64{select[e]}});
    end
  end

  always_ff @(posedge clk) begin
    hit <= |select;
    entry <= winner;
  end

endmodule
