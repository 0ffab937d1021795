module ilm_engine_issue #(
  parameter int SLOT_BITS = 5
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  // new descriptor
  input  logic                 req_valid,
  output logic                 req_ready,
  input  logic [SLOT_BITS-1:0] req_slot,
  input  logic [79:0]          req_labels,
  input  logic [3:0]           req_bottom,
  input  logic [9:0]           req_context,

  // table access
  input  logic                 tbl_valid,
  input  logic                 tbl_write,
  input  logic                 tbl_stash,
  input  logic [1:0]           tbl_way,
  input  logic [7:0]           tbl_bucket,
  input  logic [4:0]           tbl_entry,
  input  logic [63:0]          tbl_wdata,

  // recirculated level from E4
  input  logic                 recirculating,
  input  logic                 recirculated_valid,
  input  logic [SLOT_BITS-1:0] recirculated_slot,
  input  logic [79:0]          recirculated_labels,
  input  logic [3:0]           recirculated_bottom,
  input  logic [1:0]           recirculated_level,
  input  logic [9:0]           recirculated_context,

  // table clear after reset
  output logic                 ready,
  output logic                 clear,
  output logic [7:0]           clear_row,

  // held table access
  output logic                 table_stash,
  output logic [1:0]           table_way,
  output logic [7:0]           table_bucket,
  output logic [4:0]           table_entry,
  output logic [63:0]          table_data,

  // E1 level
  output logic                 issue_lookup,
  output logic                 issue_read,
  output logic                 issue_write,
  output logic [SLOT_BITS-1:0] issue_slot,
  output logic [79:0]          issue_labels,
  output logic [3:0]           issue_bottom,
  output logic [1:0]           issue_level,
  output logic [9:0]           issue_context
);

  // clear sweep
  logic clear_next;

  assign clear_next = clear & (clear_row != 8'hff);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear <= 1'b1;
      clear_row <= '0;
      ready <= 1'b0;
    end else begin
      clear <= clear_next;
      clear_row <= clear_row + {7'b0, clear};
      ready <= ~clear_next;
    end
  end

  // held table access
  logic table_gated_clk;
  logic table_write;

  ilm_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (tbl_valid),
    .test_enable (test_mode),
    .gated_clk   (table_gated_clk)
  );

  always_ff @(posedge table_gated_clk) begin
    table_write <= tbl_write;
    table_stash <= tbl_stash;
    table_way <= tbl_way;
    table_bucket <= tbl_bucket;
    table_entry <= tbl_entry;
    table_data <= tbl_wdata;
  end

  // issue order: recirculation, then table access, then new descriptor
  logic table_pending;
  logic table_issue;
  logic table_pending_next;
  logic request_issue;

  assign table_issue = table_pending & ~recirculated_valid & ~clear;
  assign table_pending_next = tbl_valid | (table_pending & ~table_issue);
  assign request_issue = req_valid & req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_pending <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      table_pending <= table_pending_next;
      req_ready <= ~clear_next & ~table_pending_next & ~recirculating;
    end
  end

  // E1 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_lookup <= 1'b0;
      issue_read <= 1'b0;
      issue_write <= 1'b0;
    end else begin
      issue_lookup <= recirculated_valid | request_issue;
      issue_read <= table_issue & ~table_write;
      issue_write <= table_issue & table_write;
    end
  end

  always_ff @(posedge clk) begin
    if (recirculated_valid) begin
      issue_slot <= recirculated_slot;
      issue_labels <= recirculated_labels;
      issue_bottom <= recirculated_bottom;
      issue_level <= recirculated_level;
      issue_context <= recirculated_context;
    end else begin
      issue_slot <= req_slot;
      issue_labels <= req_labels;
      issue_bottom <= req_bottom;
      issue_level <= 2'd0;
      issue_context <= req_context;
    end
  end

endmodule
