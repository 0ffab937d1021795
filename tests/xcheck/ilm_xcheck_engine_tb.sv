`timescale 1ps/100fs

module ilm_xcheck_engine_tb;

  localparam real CORE_HALF = 471.5;
  localparam int LOOKUPS = 6;

  // the top's reset synchronizer holds rst_n low for at least three edges
  localparam int RESET_EDGES = 3;

  logic        core_clk = 1'b0;
  logic        rst_n;
  logic        ready;
  logic        req_valid;
  logic        req_ready;
  logic [4:0]  req_slot;
  logic [79:0] req_labels;
  logic [3:0]  req_bottom;
  logic [9:0]  req_context;
  logic        tbl_valid;
  logic        tbl_write;
  logic        tbl_stash;
  logic [1:0]  tbl_way;
  logic [7:0]  tbl_bucket;
  logic [4:0]  tbl_entry;
  logic [63:0] tbl_wdata;
  logic        tbl_done;
  logic        res_valid;
  logic        res_read;
  logic [4:0]  res_slot;
  logic [63:0] res_data;
  logic [1:0]  scan_out;

  int reset_cycles;
  bit netlist;
  int unknowns;
  int unknown_samples [string];
  int failures;
  int results;
  int hits;
  int reads;
  logic [63:0] read_data;
  bit checking;

  always #(CORE_HALF) core_clk = ~core_clk;

  ilm_engine dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (2'b00),
    .scan_out    (scan_out),
    .ready       (ready),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_slot    (req_slot),
    .req_labels  (req_labels),
    .req_bottom  (req_bottom),
    .req_context (req_context),
    .tbl_valid   (tbl_valid),
    .tbl_write   (tbl_write),
    .tbl_stash   (tbl_stash),
    .tbl_way     (tbl_way),
    .tbl_bucket  (tbl_bucket),
    .tbl_entry   (tbl_entry),
    .tbl_wdata   (tbl_wdata),
    .tbl_done    (tbl_done),
    .res_valid   (res_valid),
    .res_read    (res_read),
    .res_slot    (res_slot),
    .res_data    (res_data)
  );

  function automatic void fail(string message);
    failures++;
    if (failures <= 20) $error("%s", message);
  endfunction

  function automatic void unknown(string name, string value);
    unknowns++;
    unknown_samples[name]++;
    fail($sformatf("%s is unknown at %t: %s", name, $time, value));
  endfunction

  // outputs, sampled mid-cycle
  always @(negedge core_clk) begin
    if (checking) begin
      if ($isunknown(ready)) unknown("ready", $sformatf("%h", ready));
      if ($isunknown(req_ready)) unknown("req_ready", $sformatf("%h", req_ready));
      if ($isunknown(res_valid)) unknown("res_valid", $sformatf("%h", res_valid));
      if ($isunknown(tbl_done)) unknown("tbl_done", $sformatf("%h", tbl_done));
      // in a netlist the scan outputs come from chain flops without reset, which
      // functional mode leaves free, where the RTL ties them low
      if (!netlist && $isunknown(scan_out)) unknown("scan_out", $sformatf("%h", scan_out));
      if (res_valid === 1'b1) begin
        if ($isunknown(res_read)) unknown("res_read", $sformatf("%h", res_read));
        if ($isunknown(res_slot)) unknown("res_slot", $sformatf("%h", res_slot));
        if ($isunknown(res_data)) unknown("res_data", $sformatf("%h", res_data));
      end
    end
  end

  always @(posedge core_clk) begin
    if (res_valid === 1'b1 && res_read === 1'b0) begin
      results++;
      if (res_data[37:36] === 2'd0) hits++;
    end
    if (res_valid === 1'b1 && res_read === 1'b1) begin
      reads++;
      read_data = res_data;
    end
  end

  localparam logic [29:0] WAY0_MASKS [8] = '{30'h110e0410, 30'h04102468, 30'h0048214a, 30'h200c7020, 30'h04c08114, 30'h01289880, 30'h03021281, 30'h080b4050};

  task automatic table_access(input logic write, input logic [1:0] way, input logic [7:0] bucket,
                              input logic [4:0] entry, input logic [63:0] data);
    int waited;
    int reads_before;
    reads_before = reads;
    @(posedge core_clk);
    tbl_valid <= 1'b1;
    tbl_write <= write;
    tbl_stash <= 1'b0;
    tbl_way <= way;
    tbl_bucket <= bucket;
    tbl_entry <= entry;
    tbl_wdata <= data;
    @(posedge core_clk);
    tbl_valid <= 1'b0;
    waited = 0;
    while (!(write ? tbl_done === 1'b1 : reads != reads_before) && waited < 64) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited == 64) fail($sformatf("table access to bucket %h not completed", bucket));
  endtask

  // a check that hangs fails
  initial begin
    #(5_000_000);
    fail("time-out");
    foreach (unknown_samples[signal]) $display("%s unknown in %0d samples", signal, unknown_samples[signal]);
    $display("FAIL four-state reset check of ilm_engine: time-out");
    $finish;
  end

  // reset
  initial begin
    $timeformat(-9, 3, " ns", 0);
    netlist = $test$plusargs("netlist");
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = RESET_EDGES;
    rst_n = (reset_cycles == 0);
    req_valid = 1'b0;
    req_slot = '0;
    req_labels = '0;
    req_bottom = '0;
    req_context = '0;
    tbl_valid = 1'b0;
    tbl_write = 1'b0;
    tbl_stash = 1'b0;
    tbl_way = '0;
    tbl_bucket = '0;
    tbl_entry = '0;
    tbl_wdata = '0;
    fork
      begin
        repeat (reset_cycles) @(posedge core_clk);
        #(CORE_HALF / 2) rst_n = 1'b1;
      end
      begin
        @(posedge core_clk);
        #1 checking = 1'b1;
      end
    join
  end

  // traffic
  initial begin
    logic [19:0] label;
    logic [9:0]  label_space;
    logic [7:0]  row;
    logic [29:0] key;
    logic [63:0] entry;
    int waited;

    wait (checking && rst_n);
    waited = 0;
    while (ready !== 1'b1 && waited < 1000) begin
      @(posedge core_clk);
      waited++;
    end
    if (ready !== 1'b1) fail($sformatf("ready still low after %0d cycles", waited));
    else $display("bucket clear ended after %0d cycles", waited);

    // one swap entry in way 0
    label = 20'h0c0de;
    label_space = 10'h2a;
    key = {label, label_space};
    for (int index = 0; index < 8; index++)
      row[index] = ^(key & WAY0_MASKS[index]);
    entry = {1'b1, label, label_space, 2'd1, 20'h00123, 11'd9};
    for (int e = 0; e < 4; e++) begin
      table_access(1'b1, 2'd0, row, 5'(e), (e == 0) ? entry : 64'h0);
    end
    table_access(1'b0, 2'd0, row, 5'd0, '0);
    if (read_data !== entry) fail($sformatf("bucket read gave %h", read_data));

    // lookups, hits and misses
    for (int n = 0; n < LOOKUPS; n++) begin
      @(posedge core_clk);
      req_valid <= 1'b1;
      req_slot <= 5'(n);
      req_labels <= {60'h0, n[0] ? label + 20'd1 : label};
      req_bottom <= 4'b0001;
      req_context <= label_space;
      do @(posedge core_clk); while (req_ready !== 1'b1);
      req_valid <= 1'b0;
    end

    repeat (20) @(posedge core_clk);
    if (results != LOOKUPS || hits != LOOKUPS / 2) begin
      fail($sformatf("%0d results and %0d hits for %0d lookups", results, hits, LOOKUPS));
    end
    $display("%0d results, %0d hits", results, hits);

    if (failures == 0) begin
      $display("PASS four-state reset check of ilm_engine");
    end else begin
      foreach (unknown_samples[signal]) $display("%s unknown in %0d samples", signal, unknown_samples[signal]);
      $display("FAIL four-state reset check of ilm_engine: %0d unknown samples, %0d failures", unknowns, failures);
    end
    $finish;
  end

endmodule
