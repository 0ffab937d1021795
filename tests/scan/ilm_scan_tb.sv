`timescale 1ns/10ps

module ilm_scan_tb;

`ifdef SCAN_TOP
  localparam int Chains = 13;
`else
  localparam int Chains = 2;
`endif
  localparam int MaxCycles = 32768;

  logic              clock = 1'b0;
  logic              scan_en = 1'b0;
  logic              test_mode = 1'b0;
  logic [Chains-1:0] scan_in = '0;
  wire  [Chains-1:0] scan_out;

  // functional inputs float, so anything that leaks past the scan muxes shows as x
`ifdef SCAN_TOP
  ilm_top dut (
    .core_clk  (clock),
    .reg_clk   (clock),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  ilm_engine dut (
    .core_clk  (clock),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // shift clock of 10 ns
  always #5 clock = ~clock;

  int expected [Chains];
  int longest;
  int fill;
  int marker;
  int cycles;
  logic [Chains-1:0] seen [MaxCycles];

  // 0011 repeated over the whole chain, a gap of zeros, then a lone one
  function automatic logic pattern(int cycle);
    if (cycle < fill) begin
      return cycle % 4 >= 2;
    end
    return cycle == marker;
  endfunction

  initial begin
    int failures;

    longest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain])) begin
        $fatal(1, "no +length%0d given", chain);
      end
      if (expected[chain] > longest) begin
        longest = expected[chain];
      end
    end
    fill = 4 * ((longest + 3) / 4);
    marker = fill + 8;
    cycles = marker + 2 * longest + 16;
    if (cycles > MaxCycles) begin
      $fatal(1, "chains of %0d flops need more than %0d cycles", longest, MaxCycles);
    end

    // shift mode from the first edge
    test_mode = 1'b1;
    scan_en = 1'b1;

    // sampled before driving, so the bit driven in cycle c leaves a chain of n flops in cycle c + n
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      seen[cycle] = scan_out;
      for (int chain = 0; chain < Chains; chain++) begin
        scan_in[chain] = pattern(cycle);
      end
    end

    failures = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      int measured;
      int mismatches;
      int first_bad;
      logic invert;

      // every flop inverts, since the scan flops have only QN
      invert = expected[chain] % 2;

      mismatches = 0;
      first_bad = -1;
      for (int cycle = expected[chain]; cycle < cycles; cycle++) begin
        if (seen[cycle][chain] !== (pattern(cycle - expected[chain]) ^ invert)) begin
          mismatches++;
          if (first_bad < 0) begin
            first_bad = cycle;
          end
        end
      end

      // the lone one, as a bit unlike both neighbours
      measured = -1;
      for (int cycle = marker + 1; cycle < cycles - 1 && measured < 0; cycle++) begin
        if (!$isunknown(seen[cycle][chain]) &&
            seen[cycle - 1][chain] === ~seen[cycle][chain] &&
            seen[cycle + 1][chain] === ~seen[cycle][chain]) begin
          measured = cycle - marker;
        end
      end

      $display("chain %0d: length %0d, expected %0d, %s, %0d mismatches%s",
               chain, measured, expected[chain], invert ? "inverted" : "true",
               mismatches, first_bad < 0 ? "" : $sformatf(" from shift cycle %0d", first_bad));
      if (measured != expected[chain] || mismatches != 0) begin
        failures++;
      end
    end

    if (failures == 0) begin
      $display("PASS scan shift: %0d chains, longest %0d flops, %0d shift cycles", Chains, longest, cycles);
    end else begin
      $error("FAIL scan shift: %0d of %0d chains wrong", failures, Chains);
    end
    $finish;
  end

endmodule
