module ilm_engine #(
  parameter int STASH_DEPTH = ilm_pkg::STASH_DEPTH,
  parameter int SLOT_BITS = 5
) (
  input  logic                 core_clk,
  input  logic                 rst_n,

  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [1:0]           scan_in,
  output logic [1:0]           scan_out,

  output logic                 ready,

  input  logic                 req_valid,
  output logic                 req_ready,
  input  logic [SLOT_BITS-1:0] req_slot,
  input  logic [79:0]          req_labels,
  input  logic [3:0]           req_bottom,
  input  logic [9:0]           req_context,

  input  logic                 tbl_valid,
  input  logic                 tbl_write,
  input  logic                 tbl_stash,
  input  logic [1:0]           tbl_way,
  input  logic [7:0]           tbl_bucket,
  input  logic [4:0]           tbl_entry,
  input  logic [63:0]          tbl_wdata,
  output logic                 tbl_done,

  output logic                 res_valid,
  output logic                 res_read,
  output logic [SLOT_BITS-1:0] res_slot,
  output logic [63:0]          res_data
);

  // scan chains are stitched after synthesis
  assign scan_out = 2'b00;

  // E0 issue
  logic                 clear;
  logic [7:0]           clear_row;
  logic                 table_stash;
  logic [1:0]           table_way;
  logic [7:0]           table_bucket;
  logic [4:0]           table_entry;
  logic [63:0]          table_data;

  logic                 recirculating;
  logic                 recirculated_valid;
  logic [SLOT_BITS-1:0] recirculated_slot;
  logic [79:0]          recirculated_labels;
  logic [3:0]           recirculated_bottom;
  logic [1:0]           recirculated_level;
  logic [9:0]           recirculated_context;

  logic                 e1_lookup;
  logic                 e1_read;
  logic                 e1_write;
  logic [SLOT_BITS-1:0] e1_slot;
  logic [79:0]          e1_labels;
  logic [3:0]           e1_bottom;
  logic [1:0]           e1_level;
  logic [9:0]           e1_context;

  ilm_engine_issue #(
    .SLOT_BITS (SLOT_BITS)
  ) u_issue (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_slot       (req_slot),
    .req_labels     (req_labels),
    .req_bottom     (req_bottom),
    .req_context    (req_context),
    .tbl_valid      (tbl_valid),
    .tbl_write      (tbl_write),
    .tbl_stash      (tbl_stash),
    .tbl_way        (tbl_way),
    .tbl_bucket     (tbl_bucket),
    .tbl_entry      (tbl_entry),
    .tbl_wdata      (tbl_wdata),
    .recirculating    (recirculating),
    .recirculated_valid   (recirculated_valid),
    .recirculated_slot    (recirculated_slot),
    .recirculated_labels  (recirculated_labels),
    .recirculated_bottom  (recirculated_bottom),
    .recirculated_level   (recirculated_level),
    .recirculated_context (recirculated_context),
    .ready          (ready),
    .clear          (clear),
    .clear_row      (clear_row),
    .table_stash    (table_stash),
    .table_way      (table_way),
    .table_bucket   (table_bucket),
    .table_entry    (table_entry),
    .table_data     (table_data),
    .issue_lookup   (e1_lookup),
    .issue_read     (e1_read),
    .issue_write    (e1_write),
    .issue_slot     (e1_slot),
    .issue_labels   (e1_labels),
    .issue_bottom   (e1_bottom),
    .issue_level    (e1_level),
    .issue_context  (e1_context)
  );

  // E1 stash compare and table writes
  logic [29:0]  e1_key;
  logic         e2_stash_hit;
  logic [63:0]  e2_stash_entry;
  logic [3:0]   commit;
  logic [255:0] commit_data;

  assign e1_key = {e1_labels[19:0], e1_context};

  ilm_engine_stash #(
    .DEPTH (STASH_DEPTH)
  ) u_stash (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .key        (e1_key),
    .lookup     (e1_lookup),
    .read       (e1_read & table_stash),
    .write      (e1_write & table_stash),
    .index      (table_entry),
    .write_data (table_data),
    .hit        (e2_stash_hit),
    .entry      (e2_stash_entry)
  );

  ilm_engine_staging u_staging (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .write       (e1_write & ~table_stash),
    .way         (table_way),
    .bucket      (table_bucket),
    .entry       (table_entry[1:0]),
    .write_data  (table_data),
    .clear       (clear),
    .commit      (commit),
    .commit_data (commit_data)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tbl_done <= 1'b0;
    end else begin
      tbl_done <= e1_write;
    end
  end

  // E2 level
  logic                 e2_lookup;
  logic                 e2_read;
  logic [SLOT_BITS-1:0] e2_slot;
  logic [79:0]          e2_labels;
  logic [3:0]           e2_bottom;
  logic [1:0]           e2_level;
  logic [9:0]           e2_context;
  logic [29:0]          e2_key;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      e2_lookup <= 1'b0;
      e2_read <= 1'b0;
    end else begin
      e2_lookup <= e1_lookup;
      e2_read <= e1_read;
    end
  end

  always_ff @(posedge core_clk) begin
    e2_slot <= e1_slot;
    e2_labels <= e1_labels;
    e2_bottom <= e1_bottom;
    e2_level <= e1_level;
    e2_context <= e1_context;
  end

  assign e2_key = {e2_labels[19:0], e2_context};

  // E1 and E2 way banks
  logic [3:0]   e3_way_hit;
  logic [255:0] e3_way_entry;

  for (genvar w = 0; w < 4; w++) begin : g_way
    logic       issue_read;
    logic [3:0] read_select;

    assign issue_read = e1_read & ~table_stash & (table_way == 2'(w));
    assign read_select = (e2_read & ~table_stash & (table_way == 2'(w))) ? (4'b0001 << table_entry[1:0]) : 4'b0000;

    ilm_bucket_way #(
      .WAY (w)
    ) u_way (
      .clk          (core_clk),
      .issue_key    (e1_key),
      .issue_lookup (e1_lookup),
      .issue_read   (issue_read),
      .issue_commit (commit[w]),
      .issue_bucket (table_bucket),
      .commit_data  (commit_data),
      .clear        (clear),
      .clear_row    (clear_row),
      .compare_key  (e2_key),
      .compare      (e2_lookup),
      .read_select  (read_select),
      .hit          (e3_way_hit[w]),
      .entry        (e3_way_entry[64 * w +: 64])
    );
  end

  // E3 level
  logic                 e3_lookup;
  logic                 e3_read;
  logic [SLOT_BITS-1:0] e3_slot;
  logic [79:0]          e3_labels;
  logic [3:0]           e3_bottom;
  logic [1:0]           e3_level;
  logic                 e3_stash_hit;
  logic [63:0]          e3_stash_entry;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      e3_lookup <= 1'b0;
      e3_read <= 1'b0;
    end else begin
      e3_lookup <= e2_lookup;
      e3_read <= e2_read;
    end
  end

  always_ff @(posedge core_clk) begin
    e3_slot <= e2_slot;
    e3_labels <= e2_labels;
    e3_bottom <= e2_bottom;
    e3_level <= e2_level;
    e3_stash_hit <= e2_stash_hit;
    e3_stash_entry <= e2_stash_entry;
  end

  // E3 select
  logic        e4_hit;
  logic [63:0] e4_entry;

  ilm_engine_select u_select (
    .clk         (core_clk),
    .way_hit     (e3_way_hit),
    .way_entry   (e3_way_entry),
    .stash_hit   (e3_stash_hit),
    .stash_entry (e3_stash_entry),
    .hit         (e4_hit),
    .entry       (e4_entry)
  );

  // E4 level
  logic                 e4_lookup;
  logic                 e4_read;
  logic [SLOT_BITS-1:0] e4_slot;
  logic [79:0]          e4_labels;
  logic [3:0]           e4_bottom;
  logic [1:0]           e4_level;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      e4_lookup <= 1'b0;
      e4_read <= 1'b0;
    end else begin
      e4_lookup <= e3_lookup;
      e4_read <= e3_read;
    end
  end

  always_ff @(posedge core_clk) begin
    e4_slot <= e3_slot;
    e4_labels <= e3_labels;
    e4_bottom <= e3_bottom;
    e4_level <= e3_level;
  end

  // E4 resolve
  ilm_engine_resolve #(
    .SLOT_BITS (SLOT_BITS)
  ) u_resolve (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .lookup         (e4_lookup),
    .read           (e4_read),
    .hit            (e4_hit),
    .entry          (e4_entry),
    .slot           (e4_slot),
    .labels         (e4_labels),
    .bottom         (e4_bottom),
    .level          (e4_level),
    .recirculating    (recirculating),
    .recirculated_valid   (recirculated_valid),
    .recirculated_slot    (recirculated_slot),
    .recirculated_labels  (recirculated_labels),
    .recirculated_bottom  (recirculated_bottom),
    .recirculated_level   (recirculated_level),
    .recirculated_context (recirculated_context),
    .res_valid      (res_valid),
    .res_read       (res_read),
    .res_slot       (res_slot),
    .res_data       (res_data)
  );

endmodule
