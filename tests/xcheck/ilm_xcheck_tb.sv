`timescale 1ps/100fs

module ilm_xcheck_tb;

  localparam real CORE_HALF = 471.5;
  localparam real REG_HALF = 2000.0;
  localparam int DESCRIPTORS = 4;
  localparam int SETTLE_EDGES = 3;
  localparam logic [63:0] NEXT_HOP = 64'h0123_4567_89ab_cdef;

  logic         core_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         core_rst_n;
  logic         reg_rst_n;

  logic [3:0]   desc_valid;
  logic [3:0]   desc_ready;
  logic [151:0] desc_data [4];
  logic [3:0]   res_valid;
  logic [3:0]   res_ready;
  logic [111:0] res_data [4];

  logic         reg_req;
  logic         reg_ack;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [63:0]  reg_wdata;
  logic [63:0]  reg_rdata;

  logic [12:0]  scan_out;

  int reset_cycles;
  bit netlist;
  int unknowns;
  int unknown_samples [string];
  int failures;
  int results [4];
  int hits [4];
  bit core_checking;
  bit reg_checking;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(REG_HALF) reg_clk = ~reg_clk;

  ilm_top dut (
    .core_clk    (core_clk),
    .reg_clk     (reg_clk),
    .core_rst_n  (core_rst_n),
    .reg_rst_n   (reg_rst_n),
    .desc0_valid (desc_valid[0]),
    .desc0_ready (desc_ready[0]),
    .desc0_data  (desc_data[0]),
    .desc1_valid (desc_valid[1]),
    .desc1_ready (desc_ready[1]),
    .desc1_data  (desc_data[1]),
    .desc2_valid (desc_valid[2]),
    .desc2_ready (desc_ready[2]),
    .desc2_data  (desc_data[2]),
    .desc3_valid (desc_valid[3]),
    .desc3_ready (desc_ready[3]),
    .desc3_data  (desc_data[3]),
    .res0_valid  (res_valid[0]),
    .res0_ready  (res_ready[0]),
    .res0_data   (res_data[0]),
    .res1_valid  (res_valid[1]),
    .res1_ready  (res_ready[1]),
    .res1_data   (res_data[1]),
    .res2_valid  (res_valid[2]),
    .res2_ready  (res_ready[2]),
    .res2_data   (res_data[2]),
    .res3_valid  (res_valid[3]),
    .res3_ready  (res_ready[3]),
    .res3_data   (res_data[3]),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (13'h0),
    .scan_out    (scan_out)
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

  localparam logic [29:0] WAY_MASKS [4][8] = '{
    '{30'h110e0410, 30'h04102468, 30'h0048214a, 30'h200c7020, 30'h04c08114, 30'h01289880, 30'h03021281, 30'h080b4050},
    '{30'h08042470, 30'h17210004, 30'h0440410b, 30'h00a6080c, 30'h11008209, 30'h20818840, 30'h10101087, 30'h021820a8},
    '{30'h14601440, 30'h00990122, 30'h004a0c81, 30'h044e8008, 30'h08886090, 30'h20501220, 30'h1200c904, 30'h038808a0},
    '{30'h03840440, 30'h00b00b01, 30'h01496008, 30'h19120180, 30'h04150490, 30'h00c28012, 30'h08201225, 30'h30804920}
  };

  function automatic logic [7:0] way_row(int way, logic [19:0] label, logic [9:0] label_space);
    logic [29:0] key;
    logic [7:0]  row;
    key = {label, label_space};
    for (int index = 0; index < 8; index++)
      row[index] = ^(key & WAY_MASKS[way][index]);
    return row;
  endfunction

  // core domain outputs, sampled mid-cycle
  always @(negedge core_clk) begin
    if (core_checking) begin
      if ($isunknown(desc_ready)) unknown("descN_ready", $sformatf("%h", desc_ready));
      if ($isunknown(res_valid)) unknown("resN_valid", $sformatf("%h", res_valid));
      // in a netlist the scan outputs come from chain flops without reset, which
      // functional mode leaves free, where the RTL ties them low
      if (!netlist && $isunknown(scan_out)) unknown("scan_out", $sformatf("%h", scan_out));
      for (int p = 0; p < 4; p++) begin
        if (res_valid[p] === 1'b1 && $isunknown(res_data[p])) begin
          unknown($sformatf("res%0d_data", p), $sformatf("%h", res_data[p]));
        end
      end
    end
  end

  // register domain outputs; read data is defined only for a read
  always @(negedge reg_clk) begin
    if (reg_checking) begin
      if ($isunknown(reg_ack)) unknown("reg_ack", $sformatf("%h", reg_ack));
      if (reg_ack === 1'b1 && reg_we === 1'b0 && $isunknown(reg_rdata)) begin
        unknown("reg_rdata", $sformatf("%h", reg_rdata));
      end
    end
  end

  always @(posedge core_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (res_valid[p] === 1'b1 && res_ready[p] === 1'b1) begin
        results[p]++;
        if (res_data[p][97:96] === 2'd0) begin
          hits[p]++;
          if (res_data[p][59:0] !== NEXT_HOP[59:0]) fail($sformatf("res%0d_data %h", p, res_data[p]));
        end
      end
    end
  end

  task automatic register_access(input logic write, input logic [15:0] address,
                                 input logic [63:0] data, output logic [63:0] read_data);
    int waited;
    @(posedge reg_clk);
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    @(posedge reg_clk);
    reg_req <= 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 64);
    if (reg_ack !== 1'b1) fail($sformatf("no acknowledge for address %h", address));
    read_data = reg_rdata;
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 64);
  endtask

  // a check that hangs fails
  initial begin
    #(20_000_000);
    fail("time-out");
    foreach (unknown_samples[signal]) $display("%s unknown in %0d samples", signal, unknown_samples[signal]);
    $display("FAIL four-state reset check of ilm_top: time-out");
    $finish;
  end

  // reset
  initial begin
    $timeformat(-9, 3, " ns", 0);
    netlist = $test$plusargs("netlist");
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 4;
    core_rst_n = (reset_cycles == 0);
    reg_rst_n = (reset_cycles == 0);
    desc_valid = '0;
    for (int p = 0; p < 4; p++) desc_data[p] = '0;
    res_ready = '1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    fork
      begin
        repeat (reset_cycles) @(posedge core_clk);
        #(CORE_HALF / 2) core_rst_n = 1'b1;
      end
      begin
        repeat (SETTLE_EDGES) @(posedge core_clk);
        #1 core_checking = 1'b1;
      end
      begin
        repeat (reset_cycles) @(posedge reg_clk);
        #(REG_HALF / 2) reg_rst_n = 1'b1;
      end
      begin
        repeat (SETTLE_EDGES) @(posedge reg_clk);
        #1 reg_checking = 1'b1;
      end
    join
  end

  // traffic
  initial begin
    logic [19:0] label;
    logic [9:0]  label_space;
    logic [7:0]  row;
    logic [63:0] entry;
    logic [63:0] read_data;
    int waited;

    wait (core_checking && reg_checking && core_rst_n && reg_rst_n);
    waited = 0;
    while (desc_ready !== 4'hf && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (desc_ready !== 4'hf) begin
      fail($sformatf("descriptor ports still closed after %0d cycles", waited));
    end
    else $display("table clear ended after %0d cycles", waited);

    // one next hop and one swap entry in every engine
    label = 20'h1a2b3;
    label_space = 10'h05;
    row = way_row(0, label, label_space);
    entry = {1'b1, label, label_space, 2'd1, 20'h00777, 11'd5};
    register_access(1'b1, 16'h8005, NEXT_HOP, read_data);
    for (int e = 0; e < 4; e++) begin
      register_access(1'b1, {1'b0, 3'd4, 2'd0, row, e[1:0]}, (e == 0) ? entry : 64'h0, read_data);
    end

    // lookups, a hit and a miss a pipeline
    for (int p = 0; p < 4; p++) begin
      fork
        automatic int pipe = p;
        for (int n = 0; n < DESCRIPTORS; n++) begin
          @(posedge core_clk);
          desc_valid[pipe] <= 1'b1;
          desc_data[pipe] <= '0;
          desc_data[pipe][151:138] <= 14'(16 * pipe + n);
          desc_data[pipe][137:128] <= label_space;
          desc_data[pipe][31:12] <= n[0] ? label + 20'd1 : label;
          desc_data[pipe][8] <= 1'b1;
          do @(posedge core_clk); while (desc_ready[pipe] !== 1'b1);
          desc_valid[pipe] <= 1'b0;
        end
      join_none
    end
    wait fork;

    // register read-back
    register_access(1'b0, 16'h8005, '0, read_data);
    if (read_data !== NEXT_HOP) fail($sformatf("next-hop read gave %h", read_data));
    register_access(1'b0, {1'b0, 3'd2, 2'd0, row, 2'd0}, '0, read_data);
    if (read_data !== entry) fail($sformatf("bucket read gave %h", read_data));

    repeat (40) @(posedge core_clk);
    for (int p = 0; p < 4; p++) begin
      if (results[p] != DESCRIPTORS || hits[p] != DESCRIPTORS / 2) begin
        fail($sformatf("pipeline %0d gave %0d results and %0d hits", p, results[p], hits[p]));
      end
    end

    $display("%0d results, %0d hits", results.sum(), hits.sum());
    if (failures == 0) begin
      $display("PASS four-state reset check of ilm_top");
    end else begin
      foreach (unknown_samples[signal]) $display("%s unknown in %0d samples", signal, unknown_samples[signal]);
      $display("FAIL four-state reset check of ilm_top: %0d unknown samples, %0d failures", unknowns, failures);
    end
    $finish;
  end

endmodule
