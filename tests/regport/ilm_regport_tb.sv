`timescale 1ps/100fs

module ilm_regport_tb;

  localparam realtime CORE_PERIOD = 943.0;
  localparam realtime REG_PERIOD = 4000.0;
  localparam realtime DRIVE_DELAY = 1000.0;
  localparam realtime RESET_OFFSET = 235.1;
  localparam int RESET_CYCLES = 4;
  localparam int ACK_BOUND = 16;
  localparam int ACK_TIMEOUT = 400;
  localparam int PRINT_LIMIT = 40;
  localparam logic [15:0] CONFIG_ADDRESS = 16'hF000;
  localparam logic [15:0] STAGED_ADDRESS = 16'h4FF0;
  localparam logic [15:0] PROBE_ADDRESS = 16'h872B;

  // an acknowledge that was already crossing when a core reset came can
  // still rise after the pin, because the reset takes effect up to four
  // core_clk cycles after the pin and the acknowledge then passes two
  // synchronizer stages and the reg_ack register
  localparam realtime IN_FLIGHT = RESET_CYCLES * CORE_PERIOD + 3 * REG_PERIOD;

  typedef logic [63:0] word_t;

  typedef enum int {
    NEXTHOP_WRITE,
    NEXTHOP_READ,
    BUCKET_WRITE,
    BUCKET_READ,
    LOCAL_READ
  } kind_t;

  typedef struct {
    bit      acked;
    bit      cut;
    word_t   rdata;
    realtime request_time;
    realtime ack_time;
  } result_t;

  logic         core_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;

  logic [3:0]   desc_valid = '0;
  logic [3:0]   desc_ready;
  logic [151:0] desc_data [4];
  logic [3:0]   res_valid;
  logic [111:0] res_data [4];
  logic [12:0]  scan_out;

  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [63:0]  reg_wdata = '0;
  logic [63:0]  reg_rdata;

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
    .res0_ready  (1'b1),
    .res0_data   (res_data[0]),
    .res1_valid  (res_valid[1]),
    .res1_ready  (1'b1),
    .res1_data   (res_data[1]),
    .res2_valid  (res_valid[2]),
    .res2_ready  (1'b1),
    .res2_data   (res_data[2]),
    .res3_valid  (res_valid[3]),
    .res3_ready  (1'b1),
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

  // clocks
  // reg_clk edges lie on a 0.3 ps fraction and core_clk edges on whole or
  // half picoseconds, so no edge of one clock meets an edge of the other,
  // and no stimulus placed on the core_clk grid meets a reg_clk edge
  int      seed;
  realtime reg_phase;

  initial begin
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    reg_phase = 300.3 + real'((seed * 1733) % 4000);
    #(reg_phase);
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  int reg_edges;

  always @(posedge reg_clk) reg_edges++;

  function automatic realtime core_edge_before(realtime at);
    return CORE_PERIOD / 2 + CORE_PERIOD * $floor((at - CORE_PERIOD / 2) / CORE_PERIOD);
  endfunction

  function automatic realtime reg_phase_of(realtime at);
    realtime offset;
    offset = at - reg_phase - REG_PERIOD / 2;
    return offset - REG_PERIOD * $floor(offset / REG_PERIOD);
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      NEXTHOP_WRITE: return "next-hop write";
      NEXTHOP_READ:  return "next-hop read";
      BUCKET_WRITE:  return "bucket write";
      BUCKET_READ:   return "bucket read";
      default:       return "configuration read";
    endcase
  endfunction

  // failures
  string current_case = "power-up";
  int    failures;
  int    case_failures [string];
  int    case_a_data_failures;
  int    other_failures;

  function automatic void fail(string message);
    failures++;
    case_failures[current_case]++;
    if (message.substr(0, 6) != "read of") other_failures++;
    if (failures <= PRINT_LIMIT) $error("case %s at %t: %s", current_case, $realtime, message);
  endfunction

  // engine load
  // one pop entry in every engine whose key repeats at every level of the stack,
  // so each descriptor passes the loop four times and ends as a stack
  // deeper than four. With every pipeline offering such descriptors the
  // loops stay full, and a table access waits for its issue slot
  localparam logic [19:0] LOOP_LABEL = 20'h1A2B3;
  localparam logic [9:0]  LOOP_CONTEXT = 10'h05;
  localparam logic [29:0] WAY0_MASKS [8] = '{
    30'h110e0410, 30'h04102468, 30'h0048214a, 30'h200c7020,
    30'h04c08114, 30'h01289880, 30'h03021281, 30'h080b4050
  };

  bit          loop_load;
  logic [13:0] loop_tag [4];

  function automatic logic [7:0] loop_row();
    logic [7:0] row;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      row[bit_index] = ^({LOOP_LABEL, LOOP_CONTEXT} & WAY0_MASKS[bit_index]);
    end
    return row;
  endfunction

  function automatic logic [151:0] loop_descriptor(int pipeline);
    logic [151:0] descriptor;
    descriptor = '0;
    for (int level = 0; level < 4; level++) descriptor[32 * level +: 32] = {LOOP_LABEL, 3'd0, 1'b0, 8'd64};
    descriptor[137:128] = LOOP_CONTEXT;
    descriptor[151:138] = loop_tag[pipeline];
    return descriptor;
  endfunction

  initial begin
    for (int p = 0; p < 4; p++) begin
      loop_tag[p] = 14'(p * 4096);
      desc_data[p] = loop_descriptor(p);
    end
  end

  int loop_results;
  int loop_deep;

  always @(posedge core_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (res_valid[p] === 1'b1) begin
        loop_results++;
        if (res_data[p][97:96] == 2'd2) loop_deep++;
      end
    end
  end

  // valid falls only after a transfer
  always @(posedge core_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (desc_valid[p] && desc_ready[p]) begin
        loop_tag[p] = loop_tag[p] + 14'd1;
        desc_data[p] <= loop_descriptor(p);
        desc_valid[p] <= loop_load;
      end else if (!desc_valid[p]) begin
        desc_valid[p] <= loop_load;
      end
    end
  end

  // tables as the register port must show them
  word_t    nexthop_value [int];
  word_t    nexthop_other [int];
  bit       nexthop_open [int];
  word_t    bucket_value [int];
  bit       stage_valid [4];
  int       stage_bucket [4];
  bit [3:0] stage_mask [4];
  word_t    stage_data [4][4];
  word_t    config_value;
  bit       config_known;

  // a write cut short by a register-domain reset may take effect until the
  // next access is acknowledged, also after a table clear in between
  bit       cut_write_pending;
  int       cut_write_index;
  word_t    cut_write_data;

  function automatic void clear_tables();
    foreach (nexthop_value[index]) begin
      nexthop_value[index] = '0;
      nexthop_open[index] = 1'b0;
    end
    if (cut_write_pending) begin
      nexthop_value[cut_write_index] = '0;
      nexthop_other[cut_write_index] = cut_write_data;
      nexthop_open[cut_write_index] = 1'b1;
    end
    bucket_value.delete();
    for (int e = 0; e < 4; e++) begin
      stage_valid[e] = 1'b0;
      stage_mask[e] = '0;
    end
  endfunction

  function automatic void stage_entry(int engine, logic [15:0] address, word_t data);
    int bucket;
    bucket = int'(address[11:2]);
    if (!stage_valid[engine] || stage_bucket[engine] != bucket) begin
      stage_valid[engine] = 1'b1;
      stage_bucket[engine] = bucket;
      stage_mask[engine] = '0;
    end
    stage_data[engine][address[1:0]] = data;
    stage_mask[engine][address[1:0]] = 1'b1;
    if (address[1:0] == 2'd3 && stage_mask[engine] == 4'hF) begin
      for (int entry = 0; entry < 4; entry++) begin
        bucket_value[engine * 4096 + bucket * 4 + entry] = stage_data[engine][entry];
      end
      stage_mask[engine] = '0;
    end
  endfunction

  function automatic void apply_write(logic [15:0] address, word_t data);
    if (!address[15]) begin
      if (address[14:12] < 3'd4) begin
        stage_entry(int'(address[13:12]), address, data);
      end else if (address[14:12] == 3'd4) begin
        for (int e = 0; e < 4; e++) stage_entry(e, address, data);
      end
    end else if (address[15:11] == 5'b10000) begin
      nexthop_value[int'(address[10:0])] = data;
      nexthop_open[int'(address[10:0])] = 1'b0;
    end
  endfunction

  // the values that a read acknowledged now may return
  function automatic int expected_values(logic [15:0] address, output word_t first, output word_t second);
    int index;
    first = '0;
    second = '0;
    if (!address[15]) begin
      if (address[14:12] <= 3'd4) begin
        index = (address[14:12] == 3'd4) ? 0 : int'(address[13:12]);
        index = index * 4096 + int'(address[11:0]);
        if (bucket_value.exists(index)) first = bucket_value[index];
      end
      return 1;
    end
    if (address[15:11] == 5'b10000) begin
      index = int'(address[10:0]);
      if (nexthop_value.exists(index)) first = nexthop_value[index];
      if (nexthop_open.exists(index) && nexthop_open[index]) begin
        second = nexthop_other[index];
        return 2;
      end
      return 1;
    end
    if (address == CONFIG_ADDRESS) begin
      first = config_value;
      return config_known ? 1 : 0;
    end
    return 1;
  endfunction

  function automatic void note_read(logic [15:0] address, word_t data);
    int index;
    if (address[15:11] == 5'b10000) begin
      index = int'(address[10:0]);
      nexthop_value[index] = data;
      nexthop_open[index] = 1'b0;
    end
    if (address == CONFIG_ADDRESS && !config_known) begin
      config_value = data;
      config_known = 1'b1;
      if (data[63:14] !== '0 || data[7:5] !== '0 || $isunknown(data)) begin
        fail($sformatf("configuration read %h sets bits outside its fields", data));
      end
    end
  endfunction

  // resets and the table clear
  bit      core_window = 1'b1;
  bit      reg_window = 1'b1;
  int      core_resets;
  int      reg_resets;
  realtime core_reset_time;
  realtime ready_time;
  int      clears;

  always @(negedge core_rst_n) begin
    core_window = 1'b1;
    core_resets++;
    core_reset_time = $realtime;
  end

  always @(desc_ready or core_rst_n) begin
    if (core_window && core_rst_n === 1'b1 && desc_ready === 4'hF) begin
      core_window = 1'b0;
      ready_time = $realtime;
      clears++;
      clear_tables();
    end
  end

  always @(negedge reg_rst_n) begin
    reg_window = 1'b1;
    reg_resets++;
  end

  realtime reg_release_time = -1.0e12;

  always @(posedge reg_rst_n) begin
    reg_window = 1'b0;
    reg_release_time = $realtime;
  end

  // handshake monitor
  realtime request_time;
  int      request_edges;
  int      request_core_resets;
  int      request_reg_resets;
  bit      request_quiet;
  bit      request_acked;
  int      requests;
  bit      request_after_reg_reset;
  int      timed_acks;
  int      ack_histogram [int];
  int      worst_ack_edges;
  string   worst_ack_kind;
  int      worst_reg_reset_edges;
  int      worst_plain_edges;
  realtime worst_ack_time;
  string   worst_ack_case;
  int      after_clear_acks;
  int      worst_after_clear_edges;
  int      in_flight_acks;
  realtime worst_in_flight;
  string   monitor_kind;

  always @(posedge reg_req) begin
    requests++;
    request_time = $realtime;
    request_edges = reg_edges;
    request_core_resets = core_resets;
    request_reg_resets = reg_resets;
    request_quiet = !core_window && !reg_window;
    request_after_reg_reset = $realtime - reg_release_time < 2 * REG_PERIOD;
    request_acked = 1'b0;
  end

  always @(posedge reg_ack) begin
    int edges;
    if (reg_req !== 1'b1) fail("reg_ack rose while reg_req was low");
    else if (request_acked) fail("second reg_ack for one request");
    request_acked = 1'b1;
    if (reg_window || reg_resets != request_reg_resets) begin
      // no bound across a register-domain reset
    end else if (core_window) begin
      in_flight_acks++;
      if ($realtime - core_reset_time > worst_in_flight) worst_in_flight = $realtime - core_reset_time;
      if ($realtime - core_reset_time > IN_FLIGHT) begin
        fail($sformatf("reg_ack rose %.1f ns after core_rst_n fell, during the reset or table clear",
                       ($realtime - core_reset_time) / 1000.0));
      end
    end else if (request_quiet && core_resets == request_core_resets) begin
      edges = reg_edges - request_edges;
      timed_acks++;
      if (ack_histogram.exists(edges)) ack_histogram[edges]++;
      else ack_histogram[edges] = 1;
      if (edges > worst_ack_edges) begin
        worst_ack_edges = edges;
        worst_ack_kind = monitor_kind;
        worst_ack_time = $realtime;
        worst_ack_case = current_case;
      end
      if (request_after_reg_reset && edges > worst_reg_reset_edges) worst_reg_reset_edges = edges;
      if (!request_after_reg_reset && edges > worst_plain_edges) worst_plain_edges = edges;
      if (edges > ACK_BOUND) fail($sformatf("%s acknowledged %0d reg_clk cycles after reg_req rose", monitor_kind, edges));
    end else if (ready_time > request_time) begin
      // an access that waited for the clear must go on once it has ended
      edges = int'($ceil(($realtime - ready_time) / REG_PERIOD));
      after_clear_acks++;
      if (edges > worst_after_clear_edges) worst_after_clear_edges = edges;
      if (edges > ACK_BOUND) begin
        fail($sformatf("%s acknowledged %0d reg_clk cycles after the table clear", monitor_kind, edges));
      end
    end
  end

  always @(negedge reg_ack) begin
    if (reg_req === 1'b1 && reg_rst_n === 1'b1) fail("reg_ack fell while reg_req was high");
  end

  always @(posedge reg_clk) begin
    if (!reg_window && $isunknown(reg_ack)) fail("reg_ack is unknown");
  end

  // master
  // an access starts in the reg_clk cycle in which the previous reg_ack
  // fell, or at the next drive point when the port has been idle
  bit      reg_abort;
  int      reg_abort_edges;
  realtime release_at;
  realtime master_idle_time = -1.0;

  task automatic wait_drive_point();
    if ($realtime == master_idle_time) begin
      #(DRIVE_DELAY);
    end else begin
      @(posedge reg_clk);
      #(DRIVE_DELAY);
    end
  endtask

  // hold counts the reg_clk cycles for which reg_req stays high after
  // reg_ack, and a negative hold keeps it until release_at is set and reached
  task automatic access(input bit write, input logic [15:0] address, input word_t data,
                        input realtime start_at, input int hold, input string kind,
                        output result_t result);
    int    start_edges;
    int    count;
    word_t first;
    word_t second;
    word_t sampled;

    result = '{default: 0};
    if (start_at > 0.0) begin
      if (start_at < $realtime) fail($sformatf("access start %t already passed", start_at));
      else #(start_at - $realtime);
    end else begin
      wait_drive_point();
    end
    if (reg_abort) begin
      wait (reg_rst_n === 1'b1);
      reg_abort = 1'b0;
      wait_drive_point();
    end

    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    monitor_kind = kind;
    result.request_time = $realtime;

    start_edges = reg_edges;
    while (reg_ack !== 1'b1 && !reg_abort && reg_edges - start_edges < ACK_TIMEOUT) begin
      @(reg_ack or reg_edges or reg_abort);
    end

    if (reg_ack === 1'b1) begin
      result.acked = 1'b1;
      result.ack_time = $realtime;
      cut_write_pending = 1'b0;
      count = 1;
      if (write) apply_write(address, data);
      else count = expected_values(address, first, second);
      #(10);
      sampled = reg_rdata;
      result.rdata = sampled;
      if (!write) begin
        if ((count >= 1 && sampled !== first) && !(count == 2 && sampled === second)) begin
          if (count == 2) begin
            fail($sformatf("read of %h returned %h, expected %h or %h", address, sampled, first, second));
          end else begin
            fail($sformatf("read of %h returned %h, expected %h", address, sampled, first));
          end
          if (current_case == "a") case_a_data_failures++;
        end
        note_read(address, sampled);
      end
    end else if (!reg_abort) begin
      fail($sformatf("no acknowledge for the %s of %h within %0d reg_clk cycles", kind, address, ACK_TIMEOUT));
    end

    // keep the request
    if (result.acked && !reg_abort) begin
      if (hold > 0) begin
        start_edges = reg_edges;
        while (!reg_abort && reg_edges - start_edges < hold) @(reg_edges or reg_abort);
        if (!reg_abort) #(DRIVE_DELAY);
      end else if (hold < 0) begin
        while (!reg_abort && (release_at == 0.0 || $realtime < release_at)) begin
          if (release_at > $realtime) #(release_at - $realtime);
          else @(reg_edges or reg_abort or release_at);
        end
      end
      if (!write && reg_ack === 1'b1 && reg_rdata !== sampled) begin
        fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", sampled, reg_rdata));
      end
    end

    // a register-domain reset withdraws the request once it has taken effect
    if (reg_abort) begin
      while (reg_edges < reg_abort_edges + 3) @(reg_edges);
      #(DRIVE_DELAY);
      reg_req = 1'b0;
      if (reg_ack !== 1'b0) fail("reg_ack high three reg_clk cycles into a register-domain reset");
      if (!result.acked) begin
        result.cut = 1'b1;
        if (write && address[15:11] == 5'b10000) begin
          cut_write_pending = 1'b1;
          cut_write_index = int'(address[10:0]);
          cut_write_data = data;
          nexthop_other[cut_write_index] = data;
          nexthop_open[cut_write_index] = 1'b1;
          if (!nexthop_value.exists(cut_write_index)) nexthop_value[cut_write_index] = '0;
        end
      end
      master_idle_time = -1.0;
      return;
    end

    reg_req = 1'b0;
    start_edges = reg_edges;
    while (reg_ack !== 1'b0 && !reg_abort && reg_edges - start_edges < ACK_TIMEOUT) begin
      @(reg_ack or reg_edges or reg_abort);
    end
    if (reg_ack !== 1'b0 && !reg_abort) begin
      fail($sformatf("reg_ack still high %0d reg_clk cycles after reg_req fell", ACK_TIMEOUT));
    end
    master_idle_time = $realtime;
  endtask

  task automatic write_entry(input logic [15:0] address, input word_t data);
    result_t result;
    access(1'b1, address, data, 0.0, 0, address[15] ? "next-hop write" : "bucket write", result);
  endtask

  task automatic read_entry(input logic [15:0] address);
    result_t result;
    access(1'b0, address, '0, 0.0, 0, address == CONFIG_ADDRESS ? "configuration read" :
           address[15] ? "next-hop read" : "bucket read", result);
  endtask

  task automatic wait_clear();
    int start_edges;
    start_edges = reg_edges;
    while ((core_window || core_rst_n !== 1'b1) && reg_edges - start_edges < ACK_TIMEOUT) @(reg_edges);
    if (core_window) fail("the table clear did not end");
  endtask

  // core reset pulse of the minimum length, asynchronous to both clocks
  task automatic core_reset_at(input realtime at);
    if (at > $realtime) #(at - $realtime);
    core_rst_n = 1'b0;
    #(RESET_CYCLES * CORE_PERIOD);
    core_rst_n = 1'b1;
  endtask

  task automatic reg_reset_at(input realtime at);
    if (at > $realtime) #(at - $realtime);
    reg_rst_n = 1'b0;
    reg_abort = 1'b1;
    reg_abort_edges = reg_edges;
    #(RESET_CYCLES * REG_PERIOD);
    reg_rst_n = 1'b1;
  endtask

  // end of the table clear after a core reset released at a given time,
  // from the length seen after power-up
  realtime clear_length;

  function automatic realtime clear_end(realtime release_time);
    return core_edge_before(release_time) + clear_length;
  endfunction

  function automatic word_t pattern(int case_number, int point, int slot);
    return {4'hA, 4'(slot), 8'(case_number), 16'(point), 32'(point * 32'h9E37_79B9 + slot * 32'h7F4A_7C15)};
  endfunction

  function automatic logic [15:0] bucket_address(int target, int way, int bucket, int entry);
    return {1'b0, 3'(target), 2'(way), 8'(bucket), 2'(entry)};
  endfunction

  function automatic logic [15:0] nexthop_address(int index);
    return {5'b10000, 11'(index)};
  endfunction

  task automatic load_loops();
    for (int entry = 0; entry < 4; entry++) begin
      write_entry(bucket_address(4, 0, int'(loop_row()), entry),
                  entry == 0 ? {1'b1, LOOP_LABEL, LOOP_CONTEXT, 2'd0, 10'd0, LOOP_CONTEXT, 11'd0} : '0);
    end
  endtask

  // acknowledge times seen in quiet conditions, per kind, in ps
  realtime quiet_ack [5];

  task automatic measure(input int kind, input bit write, input logic [15:0] address, input word_t data);
    result_t result;
    access(write, address, data, 0.0, 0, kind_name(kind), result);
    if (result.acked && result.ack_time - result.request_time > quiet_ack[kind]) begin
      quiet_ack[kind] = result.ack_time - result.request_time;
    end
  endtask

  task automatic power_up();
    realtime release_time;
    current_case = "power-up";
    repeat (8) @(posedge core_clk);
    #(RESET_OFFSET);
    core_rst_n = 1'b1;
    release_time = $realtime;
    @(posedge reg_clk);
    #(DRIVE_DELAY);
    reg_rst_n = 1'b1;
    wait_clear();
    clear_length = ready_time - core_edge_before(release_time);
    $display("table clear: descN_ready rose %0d core_clk cycles after the release of core_rst_n",
             int'(clear_length / CORE_PERIOD));

    // acknowledge times in quiet conditions
    current_case = "quiet";
    for (int round = 0; round < 3; round++) begin
      measure(LOCAL_READ, 1'b0, CONFIG_ADDRESS, '0);
      measure(NEXTHOP_WRITE, 1'b1, nexthop_address(round * 5 + 1), pattern(0, round, 1));
      measure(NEXTHOP_READ, 1'b0, nexthop_address(round * 5 + 1), '0);
      for (int entry = 0; entry < 4; entry++) begin
        measure(BUCKET_WRITE, 1'b1, bucket_address(round + 1, round, 17 * round + 3, entry), pattern(0, round, 4 + entry));
      end
      measure(BUCKET_READ, 1'b0, bucket_address(round + 1, round, 17 * round + 3, round), '0);
      measure(BUCKET_READ, 1'b0, bucket_address(4, round, 17 * round + 3, round), '0);
    end
    for (int kind = 0; kind < 5; kind++) begin
      $display("%s acknowledged %.1f ns after reg_req in quiet conditions", kind_name(kind), quiet_ack[kind] / 1000.0);
    end
  endtask

  // case a: a held acknowledge across a core reset, released around the
  // end of the table clear, then a next-hop read at once
  int      a_points;
  int      a_failed_points;
  realtime a_failed_first = 1.0e12;
  realtime a_failed_last = -1.0e12;
  realtime a_probe_early = 1.0e12;
  realtime a_probe_late = -1.0e12;

  task automatic case_a(input int points);
    result_t result;
    realtime offset;
    realtime target;
    realtime edge_time;
    realtime predicted;
    realtime best;
    realtime distance;
    realtime chosen;
    int      failures_seen;
    word_t   staged_data;
    current_case = "a";
    for (int point = 0; point < points; point++) begin
      offset = -16000.0 + 100.0 * real'(point);
      target = real'((seed * 577 + point * 1300) % 4000);
      staged_data = pattern(1, point, 0);
      staged_data[63] = 1'b0;
      read_entry(CONFIG_ADDRESS);
      release_at = 0.0;
      fork
        access(1'b1, STAGED_ADDRESS, staged_data, 0.0, -1, "bucket write", result);
        begin
          wait (reg_ack === 1'b1);
          @(posedge reg_clk);
          // a core edge for the reset that puts the end of the clear at the target phase of reg_clk
          best = 1.0e12;
          edge_time = core_edge_before($realtime);
          for (int k = 1; k <= 64; k++) begin
            distance = reg_phase_of(edge_time + k * CORE_PERIOD + RESET_CYCLES * CORE_PERIOD + clear_length) - target;
            if (distance < 0.0) distance = -distance;
            if (distance > REG_PERIOD / 2) distance = REG_PERIOD - distance;
            if (distance < best) begin
              best = distance;
              chosen = edge_time + k * CORE_PERIOD;
            end
          end
          predicted = chosen + RESET_CYCLES * CORE_PERIOD + clear_length;
          release_at = predicted + offset;
          core_reset_at(chosen + RESET_OFFSET);
        end
      join
      failures_seen = case_a_data_failures;
      access(1'b0, PROBE_ADDRESS, '0, 0.0, 0, "next-hop read", result);
      if (ready_time != predicted) begin
        fail($sformatf("the table clear ended at %t, %t expected", ready_time, predicted));
      end
      if (result.request_time - ready_time < a_probe_early) a_probe_early = result.request_time - ready_time;
      if (result.request_time - ready_time > a_probe_late) a_probe_late = result.request_time - ready_time;
      if (case_a_data_failures != failures_seen) begin
        a_failed_points++;
        if (offset < a_failed_first) a_failed_first = offset;
        if (offset > a_failed_last) a_failed_last = offset;
        $display("case a point %0d: reg_req of the held write fell %+.1f ns from descN_ready rising, the read rose %+.1f ns from it and returned %h",
                 point, offset / 1000.0, (result.request_time - ready_time) / 1000.0, result.rdata);
      end
      a_points++;
    end
  endtask

  // case b: a core reset over every phase of single accesses
  int b_points;
  int b_before;
  int b_in_flight;
  int b_in_flight_writes;
  int b_after;

  task automatic case_b_point(input int kind, input int point, input int reference, input realtime offset,
                              input int hold, input realtime release_offset);
    result_t     result;
    int          index;
    int          target;
    int          way;
    int          bucket;
    int          entry;
    logic [15:0] main_address;
    logic [15:0] witness;
    logic [15:0] address;
    word_t       data;
    realtime     start;
    realtime     reset_time;
    bit          write;

    index = (point * 197 + kind * 61 + 5) % 2048;
    if (index == int'(PROBE_ADDRESS[10:0])) index = index ^ 1;
    witness = nexthop_address(index ^ 1024);
    target = point % 5;
    way = point % 4;
    bucket = (point * 29 + kind * 7 + 3) % 256;
    entry = point % 4;

    // entries written before the reset
    if (loop_load) load_loops();
    write_entry(witness, pattern(2, point, 1));
    case (kind)
      NEXTHOP_WRITE, NEXTHOP_READ, LOCAL_READ: begin
        main_address = nexthop_address(index);
        write_entry(main_address, pattern(2, point, 2));
      end
      default: begin
        for (int e = 0; e < 4; e++) write_entry(bucket_address(target, way, bucket, e), pattern(2, point, 4 + e));
        main_address = bucket_address(target, way, bucket, kind == BUCKET_WRITE ? 0 : entry);
      end
    endcase
    read_entry(CONFIG_ADDRESS);

    // the access and the reset
    write = kind == NEXTHOP_WRITE || kind == BUCKET_WRITE;
    address = kind == LOCAL_READ ? CONFIG_ADDRESS : main_address;
    data = pattern(2, point, 3);
    @(posedge reg_clk);
    start = $realtime + 2 * REG_PERIOD + DRIVE_DELAY;
    release_at = 0.0;
    fork
      begin
        access(write, address, data, start, hold, kind_name(kind), result);
        if (kind == BUCKET_WRITE) begin
          for (int e = 1; e < 4; e++) write_entry(bucket_address(target, way, bucket, e), pattern(2, point, 8 + e));
          read_entry(bucket_address(target == 4 ? 3 : target, way, bucket, 0));
          read_entry(bucket_address(target, way, bucket, 3));
        end else if (kind == BUCKET_READ) begin
          read_entry(main_address);
        end else begin
          read_entry(main_address);
          read_entry(witness);
        end
      end
      begin
        if (reference == 0) begin
          reset_time = start + offset;
        end else begin
          wait ($realtime >= start && reg_ack === 1'b1);
          reset_time = $realtime + offset;
        end
        if (hold < 0) release_at = clear_end(reset_time + RESET_CYCLES * CORE_PERIOD) + release_offset;
        core_reset_at(reset_time);
      end
    join
    wait_clear();
    if (result.acked) begin
      if (result.ack_time < core_reset_time) b_before++;
      else if (result.ack_time < ready_time) begin
        b_in_flight++;
        if (write) b_in_flight_writes++;
      end
      else b_after++;
    end

    // every entry again after the clear
    read_entry(main_address);
    read_entry(witness);
    b_points++;
  endtask

  task automatic case_b_kind(input int kind);
    int point;
    int holds [4] = '{0, 1, 3, 8};
    point = kind * 1000;

    // from before the request to its acknowledge
    for (int step = 0; -6600.4 + 370.0 * step <= quiet_ack[kind] + 2000.0; step++) begin
      case_b_point(kind, point++, 0, -6600.4 + 370.0 * step, holds[step % 4], 0.0);
    end

    // the acknowledge held across the reset, released around the end of the clear
    for (int step = 0; step < 36; step++) begin
      case_b_point(kind, point++, 1, 600.4 + 4300.0 * (step % 3), -1, step == 35 ? 30000.4 : -12000.4 + 700.0 * step);
    end

    // around the release of the request
    for (int step = 0; step < 36; step++) begin
      case_b_point(kind, point++, 1, 10.4 + 450.0 * step, 0, 0.0);
      case_b_point(kind, point++, 1, 7000.4 + 500.0 * step, 2, 0.0);
    end
  endtask

  // case c: register-domain reset alone and with a core reset
  int c_points;
  int c_cut;
  int loaded_clears;

  task automatic case_c_point(input int kind, input int point, input realtime offset, input bit with_core,
                              input realtime core_offset, input int hold);
    result_t     result;
    logic [15:0] main_address;
    logic [15:0] other;
    logic [15:0] address;
    realtime     start;
    bit          write;
    int          index;

    index = (point * 389 + 11) % 2048;
    if (index == int'(PROBE_ADDRESS[10:0])) index = index ^ 1;
    main_address = nexthop_address(index);
    other = nexthop_address(index ^ 512);
    if (loop_load && clears != loaded_clears) begin
      load_loops();
      loaded_clears = clears;
    end
    write_entry(main_address, pattern(3, point, 1));
    write_entry(other, pattern(3, point, 2));
    if (kind == BUCKET_READ) begin
      for (int e = 0; e < 4; e++) write_entry(bucket_address(point % 4, 1, point % 256, e), pattern(3, point, 4 + e));
    end
    read_entry(CONFIG_ADDRESS);

    write = kind == NEXTHOP_WRITE;
    address = kind == LOCAL_READ ? CONFIG_ADDRESS : kind == BUCKET_READ ? bucket_address(point % 4, 1, point % 256, 2) :
              main_address;
    @(posedge reg_clk);
    start = $realtime + 8 * REG_PERIOD + DRIVE_DELAY;
    release_at = 0.0;
    fork
      begin
        access(write, address, pattern(3, point, 3), start, hold, kind_name(kind), result);
        read_entry(other);
        read_entry(main_address);
      end
      reg_reset_at(start + offset);
      if (with_core) core_reset_at(start + offset + core_offset);
    join
    if (result.cut) c_cut++;
    wait_clear();

    // the next accesses meet no old acknowledge
    read_entry(other);
    read_entry(main_address);
    if (kind == BUCKET_READ) read_entry(address);
    c_points++;
  endtask

  task automatic case_c();
    int      point;
    realtime span;
    int      holds [3] = '{0, 2, 6};
    int      kinds [4] = '{NEXTHOP_READ, NEXTHOP_WRITE, BUCKET_READ, LOCAL_READ};
    realtime orders [5] = '{0.0, 3000.2, 20000.2, -3000.2, -20000.2};
    current_case = "c";
    point = 0;

    // idle engines first, then full loops
    for (int pass = 0; pass < 2; pass++) begin
      loop_load = pass == 1;

      // register-domain reset alone
      foreach (kinds[k]) begin
        span = quiet_ack[kinds[k]] + 14000.0;
        for (int step = 0; -5000.4 + 900.0 * step <= span; step++) begin
          case_c_point(kinds[k], point++, -5000.4 + 900.0 * step, 1'b0, 0.0, holds[step % 3]);
        end
      end

      // both resets, either first or together
      foreach (orders[order]) begin
        for (int step = 0; step < 20; step++) begin
          span = quiet_ack[kinds[step % 3]] + 24000.0;
          case_c_point(kinds[step % 3], point++, -4000.4 + $floor(span * step / 20.0), 1'b1, orders[order], holds[step % 3]);
        end
      end
    end
    loop_load = 1'b0;
  endtask

  // a check that hangs fails
  initial begin
    #(20_000_000_000.0);
    fail("time-out");
    $display("FAIL regport: time-out after %0d accesses", requests);
    $finish;
  end

  initial begin
    string cases;
    string histogram;
    int    points;
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("cases=%s", cases)) cases = "abc";
    if (!$value$plusargs("sweep=%d", points)) points = 321;
    wait (reg_phase > 0.0);
    $display("reg_clk phase %.1f ps, seed %0d", reg_phase, seed);

    power_up();

    for (int i = 0; i < cases.len(); i++) begin
      case (cases[i])
        "a": case_a(points);
        "b": begin
          current_case = "b";
          for (int kind = 0; kind < 5; kind++) case_b_kind(kind);
        end
        "c": case_c();
        default: ;
      endcase
    end

    if (a_failed_points > 0) begin
      $display("case a: %0d points, %0d with wrong read data, release of the held write from %+.1f to %+.1f ns",
               a_points, a_failed_points, a_failed_first / 1000.0, a_failed_last / 1000.0);
    end else begin
      $display("case a: %0d points, %0d with wrong read data", a_points, a_failed_points);
    end
    if (a_points > 0) begin
      $display("case a: the read rose from %+.1f to %+.1f ns after descN_ready", a_probe_early / 1000.0, a_probe_late / 1000.0);
    end
    $display("case b: %0d points, the access acknowledged before the reset in %0d, in flight in %0d (%0d writes), after the clear in %0d",
             b_points, b_before, b_in_flight, b_in_flight_writes, b_after);
    $display("case c: %0d points, %0d accesses cut short", c_points, c_cut);
    $display("acknowledges: %0d outside resets and the clear, worst %0d reg_clk cycles (%s at %t in case %s)",
             timed_acks, worst_ack_edges, worst_ack_kind, worst_ack_time, worst_ack_case);
    $display("acknowledges: worst %0d reg_clk cycles for the first access after a register-domain reset, %0d for any other",
             worst_reg_reset_edges, worst_plain_edges);
    histogram = "";
    foreach (ack_histogram[edges]) histogram = {histogram, $sformatf(" %0d:%0d", edges, ack_histogram[edges])};
    $display("acknowledges by reg_clk cycles:%s", histogram);
    $display("acknowledges: %0d after waiting for a clear, worst %0d reg_clk cycles after it; %0d in flight at a core reset, latest %.1f ns after core_rst_n fell",
             after_clear_acks, worst_after_clear_edges, in_flight_acks, worst_in_flight / 1000.0);
    $display("lookups: %0d results, %0d of them stacks deeper than four", loop_results, loop_deep);
    foreach (case_failures[name]) $display("case %s: %0d failures", name, case_failures[name]);
    if (case_a_data_failures > 0) $display("case a wrong read data: %0d", case_a_data_failures);

    if (failures == 0) begin
      $display("PASS regport: %0d accesses, %0d core resets, %0d register-domain resets, case a %0d points, case b %0d, case c %0d, worst acknowledge %0d reg_clk cycles",
               requests, core_resets, reg_resets, a_points, b_points, c_points, worst_ack_edges);
    end else begin
      $display("FAIL regport: %0d failures (wrong read data in case a at %0d of %0d points, %0d failures other than wrong read data), %0d accesses, %0d core resets, %0d register-domain resets, worst acknowledge %0d reg_clk cycles",
               failures, a_failed_points, a_points, other_failures, requests, core_resets, reg_resets, worst_ack_edges);
      $error("register port check failed");
    end
    $finish;
  end

endmodule
