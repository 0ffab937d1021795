`timescale 1ns/1ps

module ilm_tb;
  import ilm_tb_pkg::*;

  // loops of the model and the drivers carry unroll_disable, because unrolled and inlined copies made the
  // bench take many minutes to compile
  localparam real REG_PERIOD_NS = 4.0;
  localparam int CORE_RESET_STAGES = 3;
  localparam int REG_RESET_STAGES = 2;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int REG_RESET_CYCLES = 4;
  localparam int ACK_BOUND = 16;
  localparam int CLEAR_SHORTEST = 250;
  localparam int CLEAR_LONGEST = 320;
  localparam int TAGS = 16384;
  localparam int WORKLOAD_SETTLE_CYCLES = 45000;
  localparam int WORKLOAD_WINDOW_CYCLES = 4000;
  // a waiting miss takes its pipeline's completion within twelve cycles, and a pipeline completes one result a
  // cycle, so no more later lookups can leave ahead of a lone miss
  localparam int MISS_WAIT_LIMIT = 12;
  localparam int LATENCY_LIMIT = 13;
  localparam int LEVEL_LIMIT = 6;

  // ports
  logic core_clk;
  logic reg_clk;
  logic core_rst_n;
  logic reg_rst_n;

  logic [3:0] desc_valid;
  logic [3:0] desc_ready;
  logic [151:0] desc_data [4];
  logic [3:0] res_valid;
  logic [3:0] res_ready;
  logic [111:0] res_data [4];

  logic reg_req;
  logic reg_ack;
  logic reg_we;
  logic [15:0] reg_addr;
  logic [63:0] reg_wdata;
  logic [63:0] reg_rdata;
  logic [12:0] scan_out;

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
    .scan_in     (13'b0),
    .scan_out    (scan_out)
  );

  // run control
  string test_name;
  int seed;
  real core_period_ns;
  int failures;
  longint cycle;
  longint reg_cycle;

  // random numbers
  longint unsigned random_state;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int below(int limit);
    return limit <= 1 ? 0 : int'(random32() % limit);
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  function automatic logic [63:0] random64();
    return {random32(), random32()};
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
    if (failures >= 20) begin
      $display("BENCH FAIL: too many failures, run stopped");
      $finish;
    end
  endfunction

  // model tables, as they stand after every register access so far
  bucket_t bucket_now [ENGINES][WAYS * BUCKETS];
  entry_t stash_now [ENGINES][STASH_LIMIT];
  logic [63:0] next_hop_now [NEXT_HOPS];
  int stash_depth;
  int slot_count;

  // every table change since the last core reset, in register order
  typedef struct {
    int kind;
    int engine;
    int location;
    bucket_t old_value;
    bucket_t new_value;
    longint requested;
    longint acknowledged;
  } table_event_t;

  table_event_t events [$];
  int resolved_by_access [$];

  // bucket staging of each engine
  logic [3:0] stage_mask [ENGINES];
  int stage_way [ENGINES];
  int stage_bucket [ENGINES];
  entry_t stage_data [ENGINES][4];
  bit stage_unknown [ENGINES];
  logic [3:0] unknown_seen [ENGINES];
  int unknown_way [ENGINES];
  int unknown_bucket [ENGINES];

  function automatic void model_clear();
    for (int engine = 0; engine < ENGINES; engine++) begin
      for (int location = 0; location < WAYS * BUCKETS; location++)
        bucket_now[engine][location] = '0;
      for (int slot = 0; slot < STASH_LIMIT; slot++)
        stash_now[engine][slot] = '0;
      stage_mask[engine] = '0;
      stage_way[engine] = 0;
      stage_bucket[engine] = 0;
      stage_unknown[engine] = 0;
      unknown_seen[engine] = '0;
      for (int slot = 0; slot < 4; slot++)
        stage_data[engine][slot] = '0;
    end
    for (int index = 0; index < NEXT_HOPS; index++)
      next_hop_now[index] = '0;
    events.delete();
    resolved_by_access.delete();
  endfunction

  function automatic bucket_t value_now(int kind, int engine, int location);
    case (kind)
      KIND_BUCKET: return bucket_now[engine][location];
      KIND_STASH: return {192'b0, stash_now[engine][location]};
      default: return {192'b0, next_hop_now[location]};
    endcase
  endfunction

  function automatic void set_now(int kind, int engine, int location, bucket_t value);
    case (kind)
      KIND_BUCKET: bucket_now[engine][location] = value;
      KIND_STASH: stash_now[engine][location] = value[63:0];
      default: next_hop_now[location] = value[63:0];
    endcase
  endfunction

  // a write cut short by a register reset stays open until the same value is written again
  function automatic void add_event(int kind, int engine, int location, bucket_t after, longint requested, int first_of_access);
    for (int index = events.size() - 1; index >= 0; index--) begin
      if (events[index].kind == kind && events[index].engine == engine && events[index].location == location) begin
        if (index < first_of_access && events[index].acknowledged == NEVER && events[index].new_value == after)
          resolved_by_access.push_back(index);
        break;
      end
    end
    events.push_back('{kind: kind, engine: engine, location: location, old_value: value_now(kind, engine, location),
                       new_value: after, requested: requested, acknowledged: NEVER});
    set_now(kind, engine, location, after);
  endfunction

  function automatic bucket_t value_at(int kind, int engine, int location, int version);
    for (int index = version; index < events.size(); index++)
      if (events[index].kind == kind && events[index].engine == engine && events[index].location == location)
        return events[index].old_value;
    return value_now(kind, engine, location);
  endfunction

  function automatic void stage_write(int engine, int way, int bucket, int slot, entry_t data, longint requested, int first_of_access);
    if (stage_unknown[engine]) begin
      if (way != unknown_way[engine] || bucket != unknown_bucket[engine]) begin
        unknown_way[engine] = way;
        unknown_bucket[engine] = bucket;
        unknown_seen[engine] = '0;
      end
      stage_data[engine][slot] = data;
      unknown_seen[engine][slot] = 1'b1;
      if (slot == 3) begin
        if (unknown_seen[engine] != 4'hF)
          fail($sformatf("bench: engine %0d commits after an interrupted write without a full refill", engine));
        add_event(KIND_BUCKET, engine, way * BUCKETS + bucket,
                  {stage_data[engine][3], stage_data[engine][2], stage_data[engine][1], stage_data[engine][0]},
                  requested, first_of_access);
        stage_unknown[engine] = 0;
        stage_mask[engine] = '0;
        stage_way[engine] = way;
        stage_bucket[engine] = bucket;
      end
      return;
    end
    if (way != stage_way[engine] || bucket != stage_bucket[engine]) begin
      stage_mask[engine] = '0;
      stage_way[engine] = way;
      stage_bucket[engine] = bucket;
    end
    stage_data[engine][slot] = data;
    stage_mask[engine][slot] = 1'b1;
    if (slot == 3 && stage_mask[engine] == 4'hF) begin
      add_event(KIND_BUCKET, engine, way * BUCKETS + bucket,
                {stage_data[engine][3], stage_data[engine][2], stage_data[engine][1], stage_data[engine][0]},
                requested, first_of_access);
      stage_mask[engine] = '0;
    end
  endfunction

  function automatic void mark_staging_unknown(int target);
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (target == TARGET_ALL || target == engine) begin
        stage_unknown[engine] = 1;
        unknown_seen[engine] = '0;
        unknown_way[engine] = -1;
        unknown_bucket[engine] = -1;
      end
    end
  endfunction

  // register map decode
  function automatic bit is_bucket(logic [15:0] address);
    return !address[15] && address[14:12] <= 3'd4;
  endfunction

  function automatic bit is_next_hop(logic [15:0] address);
    return address[15:11] == 5'b10000;
  endfunction

  function automatic bit is_stash(logic [15:0] address);
    return address[15:11] == 5'b10010 && address[10:8] <= 3'd4 && address[7:5] == 3'd0 && int'(address[4:0]) < stash_depth;
  endfunction

  function automatic void model_register_write(logic [15:0] address, logic [63:0] data, longint requested, int first_of_access);
    int target;
    if (is_bucket(address)) begin
      target = int'(address[14:12]);
      for (int engine = 0; engine < ENGINES; engine++)
        if (target == TARGET_ALL || target == engine)
          stage_write(engine, int'(address[11:10]), int'(address[9:2]), int'(address[1:0]), data, requested, first_of_access);
    end else if (is_next_hop(address)) begin
      add_event(KIND_NEXT_HOP, 0, int'(address[10:0]), {192'b0, data}, requested, first_of_access);
    end else if (is_stash(address)) begin
      target = int'(address[10:8]);
      for (int engine = 0; engine < ENGINES; engine++)
        if (target == TARGET_ALL || target == engine)
          add_event(KIND_STASH, engine, int'(address[4:0]), {192'b0, data}, requested, first_of_access);
    end
  endfunction

  function automatic logic [63:0] model_read(logic [15:0] address);
    int engine;
    bucket_t bucket;
    if (is_bucket(address)) begin
      engine = address[14:12] == 3'd4 ? 0 : int'(address[14:12]);
      bucket = bucket_now[engine][int'(address[11:10]) * BUCKETS + int'(address[9:2])];
      return bucket[64 * int'(address[1:0]) +: 64];
    end
    if (is_next_hop(address))
      return next_hop_now[int'(address[10:0])];
    if (is_stash(address)) begin
      engine = address[10:8] == 3'd4 ? 0 : int'(address[10:8]);
      return stash_now[engine][int'(address[4:0])];
    end
    if (address == ADDRESS_CONFIG)
      return 64'((slot_count << 8) | stash_depth);
    return '0;
  endfunction

  // lookup of one descriptor, with the table version that each level and the next-hop read see
  function automatic result_t model_lookup(int engine, logic [151:0] descriptor, int version0, int version1,
                                           int version2, int version3, int version_next_hop);
    int version [4];
    logic [9:0] key_context;
    result_t result;
    version[0] = version0;
    version[1] = version1;
    version[2] = version2;
    version[3] = version3;
    key_context = descriptor[137:128];
    result = '0;
    /*verilator unroll_disable*/
    for (int level = 0; level < 4; level++) begin
      logic [31:0] entry_of_stack;
      logic [29:0] key;
      bit found;
      entry_t hit;
      entry_of_stack = descriptor[32 * level +: 32];
      key = {entry_of_stack[31:12], key_context};
      found = 0;
      hit = '0;
      /*verilator unroll_disable*/
      for (int way = 0; way < WAYS && !found; way++) begin
        bucket_t bucket;
        bucket = value_at(KIND_BUCKET, engine, way * BUCKETS + int'(way_hash(way, key)), version[level]);
        for (int slot = 0; slot < 4 && !found; slot++) begin
          if (bucket[64 * slot + 63] && bucket[64 * slot + 33 +: 30] == key) begin
            found = 1;
            hit = bucket[64 * slot +: 64];
          end
        end
      end
      for (int slot = 0; slot < stash_depth && !found; slot++) begin
        bucket_t stored;
        entry_t entry;
        stored = value_at(KIND_STASH, engine, slot, version[level]);
        entry = stored[63:0];
        if (entry[63] && entry[62:33] == key) begin
          found = 1;
          hit = entry;
        end
      end
      if (!found) begin
        result.status = STATUS_MISS;
        result.popped = 3'(level);
        return result;
      end
      if (hit[32:31] == ACTION_POP && !entry_of_stack[8]) begin
        if (level == 3) begin
          result.status = STATUS_DEEP;
          result.popped = 3'd4;
          return result;
        end
        key_context = hit[20:11];
        continue;
      end
      result.status = STATUS_HIT;
      result.action = hit[32:31];
      result.next_hop_index = hit[10:0];
      begin
        bucket_t stored;
        stored = value_at(KIND_NEXT_HOP, 0, int'(hit[10:0]), version_next_hop);
        result.next_hop = stored[59:0];
      end
      case (hit[32:31])
        ACTION_POP: begin
          result.popped = 3'(level + 1);
          result.out_label = '0;
        end
        ACTION_SWAP: begin
          result.popped = 3'(level);
          result.out_label = hit[30:11];
        end
        default: begin
          result.popped = 3'(level);
          result.out_label = entry_of_stack[31:12];
        end
      endcase
      return result;
    end
    return result;
  endfunction

  // versions that a lookup accepted and first offered at these cycles can see
  function automatic int versions_before(longint accepted);
    for (int index = events.size() - 1; index >= 0; index--)
      if (events[index].acknowledged < accepted)
        return index + 1;
    return 0;
  endfunction

  function automatic int versions_until(longint offered);
    for (int index = events.size() - 1; index >= 0; index--)
      if (events[index].requested <= offered)
        return index + 1;
    return 0;
  endfunction

  int results_checked;
  int results_in_window;
  int results_not_latest;

  function automatic string field_report(result_t seen, result_t expected);
    string text;
    text = "";
    if (seen.status != expected.status) text = {text, $sformatf(" status %0d/%0d", seen.status, expected.status)};
    if (seen.popped != expected.popped) text = {text, $sformatf(" popped %0d/%0d", seen.popped, expected.popped)};
    if (seen.action != expected.action) text = {text, $sformatf(" action %0d/%0d", seen.action, expected.action)};
    if (seen.out_label != expected.out_label) text = {text, $sformatf(" out_label %05h/%05h", seen.out_label, expected.out_label)};
    if (seen.next_hop_index != expected.next_hop_index)
      text = {text, $sformatf(" index %03h/%03h", seen.next_hop_index, expected.next_hop_index)};
    if (seen.next_hop != expected.next_hop) text = {text, $sformatf(" next_hop %015h/%015h", seen.next_hop, expected.next_hop)};
    return text;
  endfunction

  function automatic bit check_lookup(int pipeline, logic [151:0] descriptor, longint accepted, longint offered, result_t seen);
    int low;
    int high;
    result_t expected;
    low = versions_before(accepted);
    high = versions_until(offered);
    if (high < low)
      high = low;
    results_checked++;
    expected = model_lookup(pipeline, descriptor, high, high, high, high, high);
    if (seen == expected)
      return 1;
    if (high - low > 8) begin
      fail($sformatf("bench: %0d table writes overlap one lookup on pipeline %0d", high - low, pipeline));
      return 0;
    end
    for (int version0 = low; version0 <= high; version0++)
      for (int version1 = version0; version1 <= high; version1++)
        for (int version2 = version1; version2 <= high; version2++)
          for (int version3 = version2; version3 <= high; version3++)
            for (int version4 = version3; version4 <= high; version4++)
              if (model_lookup(pipeline, descriptor, version0, version1, version2, version3, version4) == seen) begin
                results_in_window++;
                results_not_latest++;
                return 1;
              end
    fail($sformatf("res%0d tag %0d: result differs from the specification (seen/expected):%s; descriptor %038h accepted at cycle %0d, offered at %0d, table versions %0d to %0d",
                   pipeline, descriptor[151:138], field_report(seen, expected), descriptor, accepted, offered, low, high));
    return 0;
  endfunction

  // core clock domain: reset mirror, port monitors and drivers

  typedef struct {
    logic [151:0] descriptor;
    longint accepted;
    longint offered;
  } lookup_t;

  lookup_t in_flight [int];
  longint left_at [int];
  bit returned [int];
  int in_flight_count [4];
  int accepted_count [4];
  int returned_count [4];

  logic [3:0] core_sync;
  bit core_in_reset;
  bit core_was_in_reset;
  bit core_judging;
  bit clear_pending;
  bit core_blocked;
  realtime core_block_time;
  longint core_release_cycle;
  longint clear_end_cycle;
  int core_reset_count;
  int core_pin_falls;
  bit clear_overdue;

  bit offered_now [4];
  logic [111:0] offered_data [4];

  // descriptor drivers
  logic [151:0] desc_queue [4][$];
  int desc_idle_pct [4];
  int feed_left [4];
  int feed_depth_low [4];
  int feed_depth_high [4];
  int feed_miss_pct [4];
  logic [7:0] bank_mask [4];
  int next_tag [4];

  // result ready drivers
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;
  localparam int READY_NEVER = 3;
  int ready_mode [4];
  int ready_pct [4];
  int ready_on_max [4];
  int ready_off_max [4];
  int ready_left [4];
  bit ready_state [4];

  // statistics
  bit measuring;
  int latency_max [5];
  int latency_min [5];
  longint window_start;
  longint window_end;
  int window_count [4];
  bit start_window_armed;
  longint start_window_from;
  longint start_window_to;
  int start_window_count [4];
  longint miss_watch_from = NEVER;
  longint offered_order [4][$];
  int overtaken_max;

  function automatic void core_reset_entered();
    in_flight.delete();
    for (int pipeline = 0; pipeline < 4; pipeline++) begin
      in_flight_count[pipeline] = 0;
      offered_now[pipeline] = 0;
    end
    model_clear();
    clear_pending = 1;
    core_blocked = 1;
    clear_overdue = 0;
    core_block_time = $realtime;
    core_reset_count++;
  endfunction

  function automatic void watch_clear();
    longint since;
    if (!clear_pending || core_in_reset)
      return;
    since = cycle - core_release_cycle;
    if (desc_ready != 4'b0 && since < CLEAR_SHORTEST)
      fail($sformatf("desc_ready %b rose %0d cycles after the core reset ended, before the table clear can have finished",
                     desc_ready, since));
    if (desc_ready == 4'hF) begin
      clear_pending = 0;
      core_blocked = 0;
      clear_end_cycle = cycle;
    end else if (since > CLEAR_LONGEST && !clear_overdue) begin
      clear_overdue = 1;
      fail($sformatf("desc_ready %b still low %0d cycles after the core reset ended", desc_ready, since));
    end
  endfunction

  function automatic void watch_descriptor(int pipeline);
    int key;
    if (core_in_reset && desc_ready[pipeline])
      fail($sformatf("desc%0d_ready high while the core logic is in reset", pipeline));
    if (!(desc_valid[pipeline] && desc_ready[pipeline]))
      return;
    if (core_in_reset) begin
      fail($sformatf("desc%0d transfer accepted while the core logic is in reset", pipeline));
      return;
    end
    if (clear_pending)
      fail($sformatf("desc%0d transfer accepted before the table clear ended", pipeline));
    key = pipeline * TAGS + int'(desc_data[pipeline][151:138]);
    if (in_flight.exists(key))
      fail($sformatf("bench: tag %0d sent twice on desc%0d", desc_data[pipeline][151:138], pipeline));
    in_flight[key] = '{descriptor: desc_data[pipeline], accepted: cycle, offered: -1};
    in_flight_count[pipeline]++;
    accepted_count[pipeline]++;
    if (start_window_armed) begin
      start_window_armed = 0;
      start_window_from = cycle;
      start_window_to = cycle + WORKLOAD_SETTLE_CYCLES;
    end
  endfunction

  function automatic void watch_result(int pipeline);
    int key;
    result_t seen;
    int latency;
    if (!res_valid[pipeline]) begin
      if (offered_now[pipeline] && !core_in_reset)
        fail($sformatf("res%0d_valid fell before the transfer", pipeline));
      offered_now[pipeline] = 0;
      return;
    end
    if (core_in_reset) begin
      fail($sformatf("res%0d_valid high while the core logic is in reset", pipeline));
      return;
    end
    key = pipeline * TAGS + int'(res_data[pipeline][111:98]);
    if (!offered_now[pipeline]) begin
      offered_now[pipeline] = 1;
      offered_data[pipeline] = res_data[pipeline];
      if (in_flight.exists(key)) begin
        if (in_flight[key].offered < 0)
          in_flight[key].offered = cycle;
      end else if (returned.exists(key)) begin
        fail($sformatf("res%0d tag %0d given a second time", pipeline, res_data[pipeline][111:98]));
      end else begin
        fail($sformatf("res%0d tag %0d offered without an accepted descriptor", pipeline, res_data[pipeline][111:98]));
      end
    end else if (res_data[pipeline] != offered_data[pipeline]) begin
      fail($sformatf("res%0d_data changed while res%0d_valid was high and not taken", pipeline, pipeline));
    end
    if (!res_ready[pipeline])
      return;
    offered_now[pipeline] = 0;
    if (!in_flight.exists(key))
      return;
    seen = res_data[pipeline][97:0];
    void'(check_lookup(pipeline, in_flight[key].descriptor, in_flight[key].accepted, in_flight[key].offered, seen));
    latency = int'(in_flight[key].offered - in_flight[key].accepted);
    if (measuring) begin
      int levels;
      levels = levels_of(seen);
      if (latency > latency_max[levels]) latency_max[levels] = latency;
      if (latency < latency_min[levels]) latency_min[levels] = latency;
    end
    if (cycle >= window_start && cycle < window_end)
      window_count[pipeline]++;
    if (cycle >= start_window_from && cycle < start_window_to)
      start_window_count[pipeline]++;
    if (in_flight[key].accepted >= miss_watch_from) begin
      if (seen.status != STATUS_HIT) begin
        int overtaken;
        overtaken = 0;
        foreach (offered_order[pipeline][item])
          if (offered_order[pipeline][item] > in_flight[key].accepted)
            overtaken++;
        if (overtaken > overtaken_max)
          overtaken_max = overtaken;
        if (overtaken > MISS_WAIT_LIMIT)
          fail($sformatf("res%0d tag %0d: %0d lookups accepted after this lone miss left before it", pipeline,
                         res_data[pipeline][111:98], overtaken));
      end
      offered_order[pipeline].push_back(in_flight[key].accepted);
    end
    in_flight.delete(key);
    left_at[key] = cycle;
    returned[key] = 1;
    in_flight_count[pipeline]--;
    returned_count[pipeline]++;
  endfunction

  function automatic void drive_descriptor(int pipeline);
    if (desc_valid[pipeline] && !desc_ready[pipeline])
      return;
    while (feed_left[pipeline] > 0 && desc_queue[pipeline].size() < 4) begin
      desc_queue[pipeline].push_back(make_descriptor(pipeline, feed_depth_low[pipeline] + below(feed_depth_high[pipeline] - feed_depth_low[pipeline] + 1),
                                                     feed_miss_pct[pipeline]));
      feed_left[pipeline]--;
    end
    if (desc_queue[pipeline].size() > 0 && !chance(desc_idle_pct[pipeline])) begin
      desc_valid[pipeline] <= 1'b1;
      desc_data[pipeline] <= desc_queue[pipeline].pop_front();
    end else begin
      desc_valid[pipeline] <= 1'b0;
      desc_data[pipeline] <= {random64(), random64(), 24'(random32())};
    end
  endfunction

  function automatic void drive_ready(int pipeline);
    case (ready_mode[pipeline])
      READY_ALWAYS: res_ready[pipeline] <= 1'b1;
      READY_RANDOM: res_ready[pipeline] <= chance(ready_pct[pipeline]);
      READY_BURSTS: begin
        if (ready_left[pipeline] <= 0) begin
          ready_state[pipeline] = !ready_state[pipeline];
          ready_left[pipeline] = 1 + below(ready_state[pipeline] ? ready_on_max[pipeline] : ready_off_max[pipeline]);
        end
        ready_left[pipeline]--;
        res_ready[pipeline] <= ready_state[pipeline];
      end
      default: res_ready[pipeline] <= 1'b0;
    endcase
  endfunction

  always @(posedge core_clk) begin
    bit entering;
    cycle = cycle + 1;
    core_in_reset = !core_sync[CORE_RESET_STAGES - 1];
    core_sync = {core_sync[2:0], core_rst_n};
    entering = core_in_reset && !core_was_in_reset;
    if (core_in_reset)
      core_judging = 1;
    if (entering)
      core_reset_entered();
    if (!core_in_reset && core_was_in_reset)
      core_release_cycle = cycle;
    core_was_in_reset = core_in_reset;
    if (core_judging) begin
      watch_clear();
      /*verilator unroll_disable*/
      for (int pipeline = 0; pipeline < 4; pipeline++) begin
        watch_descriptor(pipeline);
        watch_result(pipeline);
      end
    end
    /*verilator unroll_disable*/
    for (int pipeline = 0; pipeline < 4; pipeline++) begin
      drive_descriptor(pipeline);
      drive_ready(pipeline);
    end
  end

  // register clock domain: reset mirror and handshake checks

  logic [3:0] reg_sync;
  bit reg_in_reset;
  bit reg_was_in_reset;
  bit reg_judging;
  int reg_reset_count;
  longint reg_release_cycle;
  bit ack_before;
  bit req_before;
  realtime last_reset_change;
  int ack_wait_max;

  always @(posedge reg_clk) begin
    reg_cycle = reg_cycle + 1;
    reg_in_reset = !reg_sync[REG_RESET_STAGES - 1];
    reg_sync = {reg_sync[2:0], reg_rst_n};
    if (reg_in_reset)
      reg_judging = 1;
    if (reg_in_reset && !reg_was_in_reset)
      reg_reset_count++;
    if (!reg_in_reset && reg_was_in_reset)
      reg_release_cycle = reg_cycle;
    reg_was_in_reset = reg_in_reset;
    if (reg_judging && core_judging) begin
      if (reg_in_reset && reg_ack)
        fail("reg_ack high while the register front end is in reset");
      if (reg_ack && !ack_before && core_blocked && $realtime - core_block_time > 3 * REG_PERIOD_NS)
        fail("reg_ack rose during a core reset or the table clear that follows it");
      if (!reg_in_reset && !core_blocked && $realtime - last_reset_change > 12 * REG_PERIOD_NS) begin
        if (reg_ack && !ack_before && !req_before)
          fail("reg_ack rose while reg_req was low");
        if (!reg_ack && ack_before && req_before)
          fail("reg_ack fell while reg_req was high");
      end
    end
    ack_before = reg_ack;
    req_before = reg_req;
  end

  // register master

  localparam int ACCESS_DONE = 0;
  localparam int ACCESS_CUT = 1;
  localparam int ACCESS_ACROSS_CORE_RESET = 2;

  bit reg_busy;
  longint last_request_cycle;
  event request_raised;

  typedef struct {
    bit write;
    logic [15:0] address;
    logic [63:0] data;
  } register_request_t;

  register_request_t reg_requests [$];
  int reg_issued = 0;
  int reg_completed = 0;
  logic [63:0] reg_result_data;
  int reg_result_outcome;

  // the master drives and samples shortly after each reg_clk edge, clear of the edge itself
  task automatic reg_tick();
    @(posedge reg_clk);
    #(0.2);
  endtask

  // one process runs every handshake, so the bench's sequences stay small
  function automatic int reg_post(bit write, logic [15:0] address, logic [63:0] data);
    reg_requests.push_back('{write: write, address: address, data: data});
    reg_issued++;
    return reg_issued - 1;
  endfunction

  task automatic reg_collect(input int ticket, output logic [63:0] read_data, output int outcome);
    wait (reg_completed > ticket);
    read_data = reg_result_data;
    outcome = reg_result_outcome;
  endtask

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [63:0] data,
                            output logic [63:0] read_data, output int outcome);
    reg_collect(reg_post(write, address, data), read_data, outcome);
  endtask

  initial begin
    forever begin
      register_request_t request;
      bit write;
      logic [15:0] address;
      logic [63:0] data;
      longint requested;
      int first_of_access;
      int waited;
      int core_resets_before;
      int pin_falls_before;
      bit exempt;
      bit finished;
      wait (reg_issued > reg_completed);
      request = reg_requests.pop_front();
      write = request.write;
      address = request.address;
      data = request.data;
      reg_result_data = '0;
      reg_result_outcome = ACCESS_DONE;
      finished = 0;
      reg_tick();
      waited = 0;
      while (reg_ack && !finished) begin
        reg_tick();
        if (++waited > 200) begin
          fail("reg_ack stays high with reg_req low");
          finished = 1;
        end
      end
      if (!finished) begin
        reg_busy = 1;
        core_resets_before = core_reset_count;
        pin_falls_before = core_pin_falls;
        exempt = core_blocked || !core_rst_n || reg_in_reset;
        reg_we = write;
        reg_addr = address;
        reg_wdata = data;
        reg_req = 1'b1;
        requested = cycle;
        last_request_cycle = cycle;
        ->request_raised;
        first_of_access = events.size();
        resolved_by_access.delete();
        if (write)
          model_register_write(address, data, requested, first_of_access);
        waited = 0;
        while (!finished) begin
          reg_tick();
          waited++;
          if (reg_in_reset)
            waited = 0;
          if (core_blocked || !core_rst_n)
            exempt = 1;
          if (reg_ack)
            break;
          if (!reg_rst_n) begin
            reg_req = 1'b0;
            reg_result_outcome = ACCESS_CUT;
            if (write && is_bucket(address))
              mark_staging_unknown(int'(address[14:12]));
            while (!reg_rst_n)
              reg_tick();
            finished = 1;
          end else if (waited > 1000) begin
            fail($sformatf("no reg_ack for the %s of %04h after %0d reg_clk cycles", write ? "write" : "read", address, waited));
            reg_req = 1'b0;
            finished = 1;
          end
        end
      end
      if (!finished) begin
        reg_result_data = reg_rdata;
        if (core_reset_count != core_resets_before || core_pin_falls != pin_falls_before) begin
          exempt = 1;
          reg_result_outcome = ACCESS_ACROSS_CORE_RESET;
          if (write && is_bucket(address))
            mark_staging_unknown(int'(address[14:12]));
        end
        if (!exempt) begin
          if (waited > ack_wait_max)
            ack_wait_max = waited;
          if (waited > ACK_BOUND)
            fail($sformatf("reg_ack for the %s of %04h came %0d reg_clk cycles after reg_req", write ? "write" : "read", address, waited));
        end
        for (int index = first_of_access; index < events.size(); index++)
          events[index].acknowledged = cycle;
        foreach (resolved_by_access[item])
          if (resolved_by_access[item] < events.size())
            events[resolved_by_access[item]].acknowledged = cycle;
        resolved_by_access.delete();
        reg_req = 1'b0;
        waited = 0;
        do begin
          reg_tick();
          if (++waited > 200) begin
            fail("reg_ack stays high after reg_req fell");
            break;
          end
        end while (reg_ack && reg_rst_n);
      end
      reg_busy = 0;
      reg_completed++;
    end
  end

  task automatic reg_write(input logic [15:0] address, input logic [63:0] data);
    logic [63:0] ignored;
    int outcome;
    reg_access(1'b1, address, data, ignored, outcome);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [63:0] data);
    int outcome;
    reg_access(1'b0, address, '0, data, outcome);
  endtask

  task automatic check_read(input logic [15:0] address);
    logic [63:0] data;
    logic [63:0] expected;
    reg_read(address, data);
    expected = model_read(address);
    if (data !== expected)
      fail($sformatf("read of %04h gave %016h, expected %016h", address, data, expected));
  endtask

  task automatic write_bucket(input int target, input int way, input int bucket, input bucket_t value);
    for (int slot = 0; slot < 4; slot++)
      reg_write(bucket_address(target, way, bucket, slot), value[64 * slot +: 64]);
  endtask

  // software copy of the tables, from which cuckoo insertion plans writes

  bucket_t soft_bucket [ENGINES][WAYS * BUCKETS];
  entry_t soft_stash [ENGINES][STASH_LIMIT];
  logic [63:0] soft_next_hop [NEXT_HOPS];
  int dirty_kind [$];
  int dirty_target [$];
  int dirty_location [$];
  bit dirty_mark [int];

  // entries that descriptors are built from
  entry_t catalog [$];
  logic [3:0] catalog_engines [$];
  entry_t failed_entries [$];
  logic [9:0] contexts [$];

  function automatic void soft_clear();
    for (int engine = 0; engine < ENGINES; engine++) begin
      for (int location = 0; location < WAYS * BUCKETS; location++)
        soft_bucket[engine][location] = '0;
      for (int slot = 0; slot < STASH_LIMIT; slot++)
        soft_stash[engine][slot] = '0;
    end
    for (int index = 0; index < NEXT_HOPS; index++)
      soft_next_hop[index] = '0;
    dirty_kind.delete();
    dirty_target.delete();
    dirty_location.delete();
    dirty_mark.delete();
    catalog.delete();
    catalog_engines.delete();
    failed_entries.delete();
  endfunction

  function automatic void mark_dirty(int kind, int target, int location);
    int key;
    key = (kind * 8 + target) * 4096 + location;
    if (dirty_mark.exists(key))
      return;
    dirty_mark[key] = 1;
    dirty_kind.push_back(kind);
    dirty_target.push_back(target);
    dirty_location.push_back(location);
  endfunction

  function automatic void soft_put(int target, int location, int slot, entry_t entry);
    for (int engine = 0; engine < ENGINES; engine++)
      if (target == TARGET_ALL || target == engine)
        soft_bucket[engine][location][64 * slot +: 64] = entry;
    mark_dirty(KIND_BUCKET, target, location);
  endfunction

  function automatic void soft_put_stash(int target, int slot, entry_t entry);
    for (int engine = 0; engine < ENGINES; engine++)
      if (target == TARGET_ALL || target == engine)
        soft_stash[engine][slot] = entry;
    mark_dirty(KIND_STASH, target, slot);
  endfunction

  function automatic void soft_put_next_hop(int index, logic [63:0] value);
    soft_next_hop[index] = value;
    mark_dirty(KIND_NEXT_HOP, 0, index);
  endfunction

  function automatic bit soft_has_key(int engine, logic [29:0] key);
    for (int way = 0; way < WAYS; way++) begin
      bucket_t bucket;
      bucket = soft_bucket[engine][way * BUCKETS + int'(way_hash(way, key))];
      for (int slot = 0; slot < 4; slot++)
        if (bucket[64 * slot + 63] && bucket[64 * slot + 33 +: 30] == key)
          return 1;
    end
    for (int slot = 0; slot < stash_depth; slot++)
      if (soft_stash[engine][slot][63] && soft_stash[engine][slot][62:33] == key)
        return 1;
    return 0;
  endfunction

  function automatic bit place_of(int engine, logic [29:0] key, output int kind, output int location, output int slot);
    kind = KIND_BUCKET;
    location = 0;
    slot = 0;
    for (int way = 0; way < WAYS; way++) begin
      location = way * BUCKETS + int'(way_hash(way, key));
      for (slot = 0; slot < 4; slot++)
        if (soft_bucket[engine][location][64 * slot + 63] && soft_bucket[engine][location][64 * slot + 33 +: 30] == key)
          return 1;
    end
    kind = KIND_STASH;
    for (slot = 0; slot < stash_depth; slot++)
      if (soft_stash[engine][slot][63] && soft_stash[engine][slot][62:33] == key)
        return 1;
    return 0;
  endfunction

  // breadth-first cuckoo search over at most three moves, then the stash
  function automatic bit soft_insert(int target, entry_t entry);
    int engine;
    int node_way [$];
    int node_bucket [$];
    int node_parent [$];
    int node_slot [$];
    int node_depth [$];
    bit visited [int];
    int found;
    int free_slot;
    engine = target == TARGET_ALL ? 0 : target;
    /*verilator unroll_disable*/
    for (int way = 0; way < WAYS; way++) begin
      node_way.push_back(way);
      node_bucket.push_back(int'(way_hash(way, key_of(entry))));
      node_parent.push_back(-1);
      node_slot.push_back(-1);
      node_depth.push_back(0);
      visited[way * BUCKETS + int'(way_hash(way, key_of(entry)))] = 1;
    end
    found = -1;
    free_slot = -1;
    for (int node = 0; node < node_way.size() && node < 400 && found < 0; node++) begin
      bucket_t bucket;
      bucket = soft_bucket[engine][node_way[node] * BUCKETS + node_bucket[node]];
      /*verilator unroll_disable*/
      for (int slot = 0; slot < 4 && found < 0; slot++)
        if (!bucket[64 * slot + 63]) begin
          found = node;
          free_slot = slot;
        end
      if (found < 0 && node_depth[node] < 3) begin
        /*verilator unroll_disable*/
        for (int slot = 0; slot < 4; slot++) begin
          logic [29:0] moved_key;
          moved_key = bucket[64 * slot + 33 +: 30];
          /*verilator unroll_disable*/
          for (int way = 0; way < WAYS; way++) begin
            int location;
            location = way * BUCKETS + int'(way_hash(way, moved_key));
            if (way != node_way[node] && !visited.exists(location)) begin
              visited[location] = 1;
              node_way.push_back(way);
              node_bucket.push_back(int'(way_hash(way, moved_key)));
              node_parent.push_back(node);
              node_slot.push_back(slot);
              node_depth.push_back(node_depth[node] + 1);
            end
          end
        end
      end
    end
    if (found >= 0) begin
      int current;
      int destination;
      current = found;
      destination = free_slot;
      while (node_parent[current] >= 0) begin
        int parent;
        bucket_t source;
        parent = node_parent[current];
        source = soft_bucket[engine][node_way[parent] * BUCKETS + node_bucket[parent]];
        soft_put(target, node_way[current] * BUCKETS + node_bucket[current], destination, source[64 * node_slot[current] +: 64]);
        destination = node_slot[current];
        current = parent;
      end
      soft_put(target, node_way[current] * BUCKETS + node_bucket[current], destination, entry);
      return 1;
    end
    for (int slot = 0; slot < stash_depth; slot++)
      if (!soft_stash[engine][slot][63]) begin
        soft_put_stash(target, slot, entry);
        return 1;
      end
    return 0;
  endfunction

  function automatic bit engines_agree(int location);
    for (int engine = 1; engine < ENGINES; engine++)
      if (soft_bucket[engine][location] != soft_bucket[0][location])
        return 0;
    return 1;
  endfunction

  task automatic soft_flush();
    while (dirty_kind.size() > 0) begin
      int kind;
      int target;
      int location;
      kind = dirty_kind.pop_front();
      target = dirty_target.pop_front();
      location = dirty_location.pop_front();
      dirty_mark.delete((kind * 8 + target) * 4096 + location);
      case (kind)
        KIND_BUCKET: begin
          if (target != TARGET_ALL || engines_agree(location)) begin
            write_bucket(target, location / BUCKETS, location % BUCKETS,
                         soft_bucket[target == TARGET_ALL ? 0 : target][location]);
          end else begin
            for (int engine = 0; engine < ENGINES; engine++)
              write_bucket(engine, location / BUCKETS, location % BUCKETS, soft_bucket[engine][location]);
          end
        end
        KIND_STASH:
          reg_write(stash_address(target, location), soft_stash[target == TARGET_ALL ? 0 : target][location]);
        default:
          reg_write(next_hop_address(location), soft_next_hop[location]);
      endcase
    end
  endtask

  // keys steered into chosen buckets, or onto chosen row bits of them, by solving the hashes over GF(2)

  function automatic bit steer_key(inout logic [29:0] key, input logic [29:0] free_bits, input logic [3:0] ways,
                                   input logic [31:0] targets, input logic [29:0] random_bits,
                                   input logic [7:0] row_bits = 8'hFF);
    logic [29:0] rows [32];
    bit rhs [32];
    int pivot_column [32];
    int row_count;
    int rank;
    logic [29:0] delta;
    logic [31:0] now;
    row_count = 0;
    /*verilator unroll_disable*/
    for (int way = 0; way < WAYS; way++) begin
      if (!ways[way])
        continue;
      now[8 * way +: 8] = way_hash(way, key) ^ targets[8 * way +: 8];
      /*verilator unroll_disable*/
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        logic [29:0] row;
        if (!row_bits[bit_index])
          continue;
        row = '0;
        /*verilator unroll_disable*/
        for (int column = 0; column < 30; column++) begin
          logic [7:0] image;
          image = way_hash(way, 30'(1) << column);
          if (free_bits[column])
            row[column] = image[bit_index];
        end
        rows[row_count] = row;
        rhs[row_count] = now[8 * way + bit_index];
        row_count++;
      end
    end
    rank = 0;
    /*verilator unroll_disable*/
    for (int column = 0; column < 30 && rank < row_count; column++) begin
      int pick;
      pick = -1;
      for (int row = rank; row < row_count; row++)
        if (rows[row][column]) begin
          pick = row;
          break;
        end
      if (pick < 0)
        continue;
      begin
        logic [29:0] swap_row;
        bit swap_rhs;
        swap_row = rows[pick];
        rows[pick] = rows[rank];
        rows[rank] = swap_row;
        swap_rhs = rhs[pick];
        rhs[pick] = rhs[rank];
        rhs[rank] = swap_rhs;
      end
      for (int row = 0; row < row_count; row++)
        if (row != rank && rows[row][column]) begin
          rows[row] ^= rows[rank];
          rhs[row] ^= rhs[rank];
        end
      pivot_column[rank] = column;
      rank++;
    end
    for (int row = rank; row < row_count; row++)
      if (rhs[row])
        return 0;
    delta = random_bits & free_bits;
    for (int row = 0; row < rank; row++)
      delta[pivot_column[row]] = 1'b0;
    for (int row = 0; row < rank; row++) begin
      bit value;
      value = rhs[row];
      /*verilator unroll_disable*/
      for (int column = 0; column < 30; column++)
        if (column != pivot_column[row] && rows[row][column] && delta[column])
          value = !value;
      delta[pivot_column[row]] = value;
    end
    key ^= delta;
    return 1;
  endfunction

  function automatic logic [1:0] random_action(int pop_pct);
    if (chance(pop_pct))
      return ACTION_POP;
    case (below(3))
      0: return ACTION_SWAP;
      1: return ACTION_FORWARD;
      default: return chance(50) ? ACTION_RESERVED : ACTION_FORWARD;
    endcase
  endfunction

  logic [10:0] next_hop_pool [$];

  function automatic logic [10:0] pick_next_hop();
    return next_hop_pool[below(next_hop_pool.size())];
  endfunction

  function automatic entry_t random_entry(logic [29:0] key, int pop_pct);
    logic [1:0] action;
    logic [19:0] out_label;
    action = random_action(pop_pct);
    out_label = 20'(random32());
    if (action == ACTION_POP)
      out_label[9:0] = contexts[below(contexts.size())];
    return make_entry(key[29:10], key[9:0], action, out_label, pick_next_hop());
  endfunction

  function automatic void catalog_add(int target, entry_t entry);
    catalog.push_back(entry);
    catalog_engines.push_back(target == TARGET_ALL ? 4'hF : 4'(1 << target));
  endfunction

  int groups_steered = 0;

  // a group of keys in one context that fills chosen buckets of the first ways and spills into later ones
  function automatic void plan_group(int target, int steered_ways, int count, int pop_pct);
    logic [29:0] origin;
    logic [31:0] targets;
    logic [9:0] key_context;
    int engine;
    engine = target == TARGET_ALL ? 0 : target;
    key_context = contexts[below(contexts.size())];

    // the target buckets are those of a key in the group's context, so that a key can reach them
    origin = {20'(random32()), key_context};
    for (int way = 0; way < WAYS; way++)
      targets[8 * way +: 8] = way_hash(way, origin);
    for (int member = 0; member < count; member++) begin
      logic [29:0] key;
      entry_t entry;
      int tries;
      bit reached;
      tries = 0;
      do begin
        key = {20'(random32()), key_context};
        reached = steer_key(key, {20'hFFFFF, 10'h0}, 4'((1 << steered_ways) - 1), targets, 30'(random64()));
        for (int way = 0; way < steered_ways; way++)
          reached = reached && way_hash(way, key) == targets[8 * way +: 8];
        tries++;
      end while (reached && soft_has_key(engine, key) && tries < 20);
      if (!reached) begin
        fail($sformatf("bench: no key in context %03h reaches rows %08h of the first %0d ways", key_context, targets, steered_ways));
        return;
      end
      entry = random_entry(key, pop_pct);
      if (soft_insert(target, entry))
        catalog_add(target, entry);
      else
        failed_entries.push_back(entry);
    end
    groups_steered++;
  endfunction

  function automatic void plan_next_hops(int count, logic [7:0] banks);
    int bank;
    next_hop_pool.delete();
    bank = 0;
    for (int item = 0; item < count; item++) begin
      logic [10:0] index;
      while (!banks[bank])
        bank = (bank + 1) % 8;
      index = {8'(random32()), 3'(bank)};
      bank = (bank + 1) % 8;
      next_hop_pool.push_back(index);
      soft_put_next_hop(int'(index), random64());
    end
  endfunction

  function automatic void plan_contexts(int count);
    contexts.delete();
    for (int item = 0; item < count; item++)
      contexts.push_back(10'(random32()));
  endfunction

  // descriptors

  function automatic int pick_catalog(int pipeline, logic [9:0] key_context, bit any_context, bit want_pop, bit terminal);
    int candidates;
    int choice;
    candidates = 0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int index = 0; index < catalog.size(); index++) begin
        entry_t entry;
        bit usable;
        entry = catalog[index];
        usable = catalog_engines[index][pipeline] && (any_context || entry[42:33] == key_context);
        if (want_pop)
          usable = usable && entry[32:31] == ACTION_POP;
        if (terminal)
          usable = usable && bank_mask[pipeline][entry[2:0]];
        if (!usable)
          continue;
        if (pass == 1 && choice == 0)
          return index;
        if (pass == 1)
          choice--;
        else
          candidates++;
      end
      if (candidates == 0)
        return -1;
      if (pass == 0)
        choice = below(candidates);
    end
    return -1;
  endfunction

  function automatic logic [151:0] descriptor_for(logic [29:0] key, int pipeline);
    logic [151:0] descriptor;
    descriptor = {random64(), random64(), 24'(random32())};
    descriptor[31:0] = stack_entry(key[29:10], 1'(random32()), 3'(random32()), 8'(random32()));
    descriptor[137:128] = key[9:0];
    descriptor[151:138] = 14'(next_tag[pipeline]);
    next_tag[pipeline] = (next_tag[pipeline] + 1) % TAGS;
    return descriptor;
  endfunction

  // depth 1 to 4 asks for that many levels, 5 for a stack deeper than four
  function automatic logic [151:0] make_descriptor(int pipeline, int depth, int miss_pct);
    logic [151:0] descriptor;
    logic [9:0] key_context;
    descriptor = {random64(), random64(), 24'(random32())};
    key_context = contexts.size() > 0 ? contexts[below(contexts.size())] : 10'(random32());
    for (int level = 0; level < 4; level++) begin
      bit want_pop;
      int index;
      entry_t entry;
      want_pop = depth == 5 || level < depth - 1;
      index = pick_catalog(pipeline, key_context, level == 0, want_pop, !want_pop);
      if (index < 0 || chance(miss_pct)) begin
        descriptor[32 * level +: 32] = stack_entry(20'(random32()), 1'(random32()), 3'(random32()), 8'(random32()));
        if (level == 0)
          descriptor[137:128] = key_context;
        break;
      end
      entry = catalog[index];
      if (level == 0) begin
        key_context = entry[42:33];
        descriptor[137:128] = key_context;
      end
      descriptor[32 * level +: 32] = stack_entry(entry[62:43], want_pop ? 1'b0 : (entry[32:31] == ACTION_POP ? 1'b1 : 1'(random32())),
                                                 3'(random32()), 8'(random32()));
      if (!want_pop)
        break;
      key_context = entry[20:11];
    end
    descriptor[151:138] = 14'(next_tag[pipeline]);
    next_tag[pipeline] = (next_tag[pipeline] + 1) % TAGS;
    return descriptor;
  endfunction

  // sequencing helpers

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_reg(input int cycles);
    repeat (cycles) @(posedge reg_clk);
  endtask

  function automatic int outstanding();
    int total;
    total = 0;
    for (int pipeline = 0; pipeline < 4; pipeline++)
      total += in_flight_count[pipeline] + desc_queue[pipeline].size() + feed_left[pipeline] + int'(desc_valid[pipeline]);
    return total;
  endfunction

  task automatic wait_quiet(input int limit);
    int waited;
    waited = 0;
    while (outstanding() > 0) begin
      @(posedge core_clk);
      if (++waited > limit) begin
        fail($sformatf("%0d lookups still in flight after %0d cycles (accepted %0d %0d %0d %0d, returned %0d %0d %0d %0d)",
                       outstanding(), limit, accepted_count[0], accepted_count[1], accepted_count[2], accepted_count[3],
                       returned_count[0], returned_count[1], returned_count[2], returned_count[3]));
        foreach (in_flight[key])
          $display("  lookup still in flight: pipeline %0d tag %0d accepted at cycle %0d", key / TAGS, key % TAGS, in_flight[key].accepted);
        return;
      end
    end
    wait_core(2);
  endtask

  task automatic wait_clear_end();
    int waited;
    waited = 0;
    while (clear_pending || core_in_reset || !core_rst_n) begin
      @(posedge core_clk);
      if (++waited > 2000) begin
        fail("the table clear did not end");
        return;
      end
    end
  endtask

  function automatic void set_traffic(int pipeline, int count, int depth_low, int depth_high, int miss_pct, int idle_pct);
    feed_left[pipeline] = count;
    feed_depth_low[pipeline] = depth_low;
    feed_depth_high[pipeline] = depth_high;
    feed_miss_pct[pipeline] = miss_pct;
    desc_idle_pct[pipeline] = idle_pct;
  endfunction

  function automatic void set_ready(int pipeline, int mode, int percent);
    ready_mode[pipeline] = mode;
    ready_pct[pipeline] = percent;
    ready_on_max[pipeline] = 120;
    ready_off_max[pipeline] = 300;
  endfunction

  function automatic void all_traffic(int count, int depth_low, int depth_high, int miss_pct, int idle_pct);
    for (int pipeline = 0; pipeline < 4; pipeline++)
      set_traffic(pipeline, count, depth_low, depth_high, miss_pct, idle_pct);
  endfunction

  function automatic void all_ready(int mode, int percent);
    for (int pipeline = 0; pipeline < 4; pipeline++)
      set_ready(pipeline, mode, percent);
  endfunction

  // reset drivers; pins change between edges and stay low for exactly the minimum number of edges
  int core_reset_asked = 0;
  int core_reset_given = 0;
  real core_reset_delay = 0.0;
  int reg_reset_asked = 0;
  int reg_reset_given = 0;
  real reg_reset_delay = 0.0;
  bit reg_reset_in_cycle = 0;

  initial begin
    forever begin
      wait (core_reset_asked > core_reset_given);
      #(core_reset_delay);
      @(posedge core_clk);
      #(core_period_ns * (0.2 + 0.6 * real'(below(100)) / 100.0));
      core_rst_n = 1'b0;
      core_pin_falls++;
      last_reset_change = $realtime;
      #(core_period_ns * CORE_RESET_CYCLES);
      core_rst_n = 1'b1;
      last_reset_change = $realtime;
      core_reset_given++;
    end
  end

  initial begin
    forever begin
      wait (reg_reset_asked > reg_reset_given);
      #(reg_reset_delay);
      if (reg_reset_in_cycle) begin
        #(REG_PERIOD_NS * (0.05 + 0.8 * real'(below(100)) / 100.0));
      end else begin
        @(posedge reg_clk);
        #(REG_PERIOD_NS * (0.2 + 0.6 * real'(below(100)) / 100.0));
      end
      reg_rst_n = 1'b0;
      last_reset_change = $realtime;
      #(REG_PERIOD_NS * REG_RESET_CYCLES);
      reg_rst_n = 1'b1;
      last_reset_change = $realtime;
      reg_reset_given++;
    end
  end

  function automatic void start_core_reset(real delay);
    core_reset_delay = delay;
    core_reset_asked++;
  endfunction

  function automatic void start_reg_reset(real delay);
    reg_reset_delay = delay;
    reg_reset_asked++;
  endfunction

  task automatic pulse_core_reset();
    start_core_reset(0.0);
    wait (core_reset_given == core_reset_asked);
  endtask

  task automatic pulse_reg_reset();
    start_reg_reset(0.0);
    wait (reg_reset_given == reg_reset_asked);
  endtask

  // both resets overlap, in either order, each at its minimum length
  task automatic pulse_both_resets();
    int order;
    order = below(3);
    case (order)
      0: begin
        start_reg_reset(0.0);
        start_core_reset(REG_PERIOD_NS * real'(below(300)) / 100.0);
      end
      1: begin
        start_core_reset(0.0);
        start_reg_reset(REG_PERIOD_NS * real'(below(100)) / 100.0);
      end
      default: begin
        start_reg_reset(0.0);
        start_core_reset(REG_PERIOD_NS * real'(REG_RESET_CYCLES) - core_period_ns * 2.0);
      end
    endcase
    wait (core_reset_given == core_reset_asked && reg_reset_given == reg_reset_asked);
  endtask

  task automatic read_configuration();
    logic [63:0] data;
    reg_read(ADDRESS_CONFIG, data);
    stash_depth = int'(data[4:0]);
    slot_count = int'(data[13:8]);
    $display("configuration: stash depth %0d, %0d slots a pipeline", stash_depth, slot_count);
    if (stash_depth < 8 || stash_depth > 24 || slot_count == 0 || data[63:14] != '0 || data[7:5] != '0)
      fail($sformatf("configuration register reads %016h", data));
    if (stash_depth < 8 || stash_depth > 24)
      stash_depth = 16;
  endtask

  task automatic check_drain_idle();
    logic [63:0] data;
    reg_read(ADDRESS_DRAIN, data);
    if (data !== 64'd1)
      fail($sformatf("drain register reads %016h with no lookup in the block", data));
  endtask

  task automatic start_run();
    pulse_both_resets();
    wait_clear_end();
    read_configuration();
    check_drain_idle();
  endtask

  // shared table set-ups

  task automatic build_catalog(input int target, input int groups, input int pop_pct, input int context_count,
                               input int next_hops, input logic [7:0] banks);
    plan_contexts(context_count);
    plan_next_hops(next_hops, banks);
    for (int group = 0; group < groups; group++) begin
      if (group % 4 == 3)
        plan_group(target, 2, 10, pop_pct);
      else
        plan_group(target, 1, 6, pop_pct);
    end
    soft_flush();
  endtask

  task automatic stop_traffic();
    for (int pipeline = 0; pipeline < 4; pipeline++)
      feed_left[pipeline] = 0;
  endtask

  // single: every action at one level, priorities, register map, staging, drain

  task automatic lookup_once(input int pipeline, input logic [29:0] key);
    desc_queue[pipeline].push_back(descriptor_for(key, pipeline));
    wait_quiet(500);
  endtask

  task automatic test_single();
    logic [29:0] key;
    logic [63:0] data;
    int location;
    entry_t entry;
    all_ready(READY_RANDOM, 70);
    build_catalog(TARGET_ALL, 5, 30, 3, 12, 8'hFF);

    // stash entries and engine-specific data for shared keys
    for (int item = 0; item < 4; item++) begin
      int slot;
      key = {20'(random32()), contexts[below(contexts.size())]};
      entry = random_entry(key, 20);
      slot = below(stash_depth);
      if (!soft_stash[0][slot][63]) begin
        soft_put_stash(TARGET_ALL, slot, entry);
        catalog_add(TARGET_ALL, entry);
      end
    end
    for (int item = 0; item < 3; item++) begin
      key = {20'(random32()), contexts[below(contexts.size())]};
      for (int engine = 0; engine < ENGINES; engine++) begin
        entry = random_entry(key, 0);
        if (soft_insert(engine, entry))
          catalog_add(engine, entry);
      end
    end
    soft_flush();

    // read back what was written
    for (int item = 0; item < 16; item++) begin
      int target;
      target = below(5);
      location = below(WAYS * BUCKETS);
      if (item < 12) begin
        int pick;
        pick = below(catalog.size());
        for (int way = 0; way < WAYS; way++)
          if (bucket_now[0][way * BUCKETS + int'(way_hash(way, key_of(catalog[pick])))] != '0)
            location = way * BUCKETS + int'(way_hash(way, key_of(catalog[pick])));
      end
      check_read(bucket_address(target, location / BUCKETS, location % BUCKETS, below(4)));
    end
    for (int slot = 0; slot <= stash_depth; slot++)
      check_read(stash_address(below(5), slot));
    for (int item = 0; item < next_hop_pool.size(); item += 3)
      check_read(next_hop_address(int'(next_hop_pool[item])));

    // single-level lookups of every action on every pipeline
    all_traffic(120, 1, 1, 15, 30);
    wait_quiet(20000);

    test_priority();
    test_staging();
    test_reserved();
    test_drain();
  endtask

  // way 0 before way 3, entry 0 before entry 3, the stash last with entry 0 first
  task automatic test_priority();
    logic [29:0] key;
    int engine;
    int row [4];
    entry_t variant [8];
    engine = 1;
    key = {20'(random32()), contexts[0]};
    for (int way = 0; way < WAYS; way++)
      row[way] = way * BUCKETS + int'(way_hash(way, key));
    for (int item = 0; item < 8; item++)
      variant[item] = make_entry(key[29:10], key[9:0], random_action(25), 20'(random32()), pick_next_hop());

    // a matching label in another context, and an invalid entry with the key
    soft_put(engine, row[0], 2, make_entry(key[29:10], key[9:0] ^ 10'h1, ACTION_SWAP, 20'(random32()), pick_next_hop()));
    soft_put(engine, row[2], 0, {1'b0, variant[7][62:0]});
    soft_put(engine, row[3], 2, variant[0]);
    soft_put(engine, row[1], 3, variant[1]);
    soft_put(engine, row[1], 1, variant[2]);
    soft_put_stash(engine, 5, variant[3]);
    soft_put_stash(engine, 2, variant[4]);
    soft_flush();
    for (int pipeline = 0; pipeline < 4; pipeline++)
      lookup_once(pipeline, key);

    soft_put(engine, row[1], 1, '0);
    soft_flush();
    lookup_once(engine, key);
    soft_put(engine, row[1], 3, '0);
    soft_flush();
    lookup_once(engine, key);
    soft_put(engine, row[3], 2, '0);
    soft_flush();
    lookup_once(engine, key);
    soft_put_stash(engine, 2, '0);
    soft_flush();
    lookup_once(engine, key);
    soft_put_stash(engine, 5, '0);
    soft_flush();
    lookup_once(engine, key);

    // bucket over stash, and the last stash entry
    soft_put_stash(engine, stash_depth - 1, variant[5]);
    soft_flush();
    lookup_once(engine, key);
    soft_put(engine, row[0], 3, variant[6]);
    soft_flush();
    lookup_once(engine, key);
    for (int pipeline = 0; pipeline < 4; pipeline++)
      lookup_once(pipeline, key);
    soft_put(engine, row[0], 3, '0);
    soft_put(engine, row[0], 2, '0);
    soft_put(engine, row[2], 0, '0);
    soft_put_stash(engine, stash_depth - 1, '0);
    soft_flush();
    lookup_once(engine, key);
  endtask

  // partial fills, a switch of bucket, a repeated entry and broadcast staging
  task automatic test_staging();
    logic [29:0] keys [4];
    entry_t first [4];
    entry_t second [4];
    int way;
    int bucket;
    int other;
    way = 1;
    bucket = below(BUCKETS);
    other = (bucket + 1 + below(BUCKETS - 1)) % BUCKETS;
    for (int slot = 0; slot < 4; slot++) begin
      keys[slot] = {20'(random32()), contexts[below(contexts.size())]};
      void'(steer_key(keys[slot], {20'hFFFFF, 10'h0}, 4'b0010, 32'(bucket) << 8, 30'(random64())));
      first[slot] = make_entry(keys[slot][29:10], keys[slot][9:0], random_action(0), 20'(random32()), pick_next_hop());
      second[slot] = make_entry(keys[slot][29:10], keys[slot][9:0], random_action(0), 20'(random32()), pick_next_hop());
    end

    // a fill that moves to another bucket is dropped, and entry 3 alone only stages
    for (int slot = 0; slot < 3; slot++)
      reg_write(bucket_address(2, way, bucket, slot), first[slot]);
    check_read(bucket_address(2, way, bucket, 0));
    reg_write(bucket_address(2, way, other, 0), second[0]);
    reg_write(bucket_address(2, way, bucket, 3), first[3]);
    for (int slot = 0; slot < 4; slot++)
      check_read(bucket_address(2, way, bucket, slot));
    for (int slot = 0; slot < 4; slot++)
      lookup_once(2, keys[slot]);

    // entries 0 to 2 complete the mask, a repeat restages entry 1, entry 3 commits
    for (int slot = 0; slot < 3; slot++)
      reg_write(bucket_address(2, way, bucket, slot), first[slot]);
    reg_write(bucket_address(2, way, bucket, 1), second[1]);
    check_read(bucket_address(2, way, bucket, 1));
    reg_write(bucket_address(2, way, bucket, 3), second[3]);
    for (int slot = 0; slot < 4; slot++)
      check_read(bucket_address(2, way, bucket, slot));
    for (int slot = 0; slot < 4; slot++)
      lookup_once(2, keys[slot]);

    // broadcast staging completed by one engine, then by the rest
    for (int slot = 0; slot < 3; slot++)
      reg_write(bucket_address(TARGET_ALL, way, other, slot), first[slot]);
    reg_write(bucket_address(3, way, other, 3), first[3]);
    for (int engine = 0; engine < ENGINES; engine++)
      check_read(bucket_address(engine, way, other, 3));
    reg_write(bucket_address(TARGET_ALL, way, other, 3), second[3]);
    for (int engine = 0; engine < ENGINES; engine++) begin
      check_read(bucket_address(engine, way, other, 0));
      check_read(bucket_address(engine, way, other, 3));
    end

    // leave the software copy equal to the tables
    for (int engine = 0; engine < ENGINES; engine++) begin
      soft_bucket[engine][way * BUCKETS + bucket] = bucket_now[engine][way * BUCKETS + bucket];
      soft_bucket[engine][way * BUCKETS + other] = bucket_now[engine][way * BUCKETS + other];
    end
    for (int pipeline = 0; pipeline < 4; pipeline++)
      for (int slot = 0; slot < 4; slot++)
        desc_queue[pipeline].push_back(descriptor_for(keys[slot], pipeline));
    wait_quiet(2000);
  endtask

  // reserved targets and addresses take no write and read as zero
  task automatic test_reserved();
    logic [15:0] reserved [$];
    int way;
    int bucket;
    way = below(WAYS);
    bucket = int'(way_hash(way, key_of(catalog[0])));
    for (int target = 5; target < 8; target++)
      for (int slot = 0; slot < 4; slot++)
        reserved.push_back(bucket_address(target, way, bucket, slot));
    for (int target = 5; target < 8; target++)
      reserved.push_back(stash_address(target, below(stash_depth)));
    reserved.push_back(stash_address(0, stash_depth));
    reserved.push_back(stash_address(TARGET_ALL, 31));
    reserved.push_back(16'h8800 | 16'(below(2048)));
    reserved.push_back(16'hA000 | 16'(below(4096)));
    reserved.push_back(16'hF002);
    reserved.push_back(16'hFFFF);
    foreach (reserved[item])
      reg_write(reserved[item], random64());
    foreach (reserved[item])
      check_read(reserved[item]);
    for (int target = 0; target < 4; target++)
      for (int slot = 0; slot < 4; slot++)
        check_read(bucket_address(target, way, bucket, slot));
    for (int item = 12; item < 15; item++)
      check_read((reserved[item] & 16'hF8FF) | 16'((item - 11) << 8));
    check_read(reserved[17] & 16'h87FF);
    all_traffic(40, 1, 1, 10, 20);
    wait_quiet(5000);
  endtask

  // the drain register reads 0 while marked lookups wait, and 1 once they have left; more lookups wait than
  // the egress buffers hold, since a result in an egress buffer has finished its next-hop read
  task automatic test_drain();
    logic [63:0] data;
    longint written;
    int marked [$];
    all_ready(READY_NEVER, 0);
    all_traffic(20, 1, 2, 10, 0);
    wait_core(150);
    written = cycle;
    foreach (in_flight[key])
      marked.push_back(key);
    reg_write(ADDRESS_DRAIN, random64());
    reg_read(ADDRESS_DRAIN, data);
    if (marked.size() > 0 && data[0] !== 1'b0)
      fail($sformatf("drain register reads %016h while %0d marked lookups wait", data, marked.size()));
    all_ready(READY_RANDOM, 50);
    wait_quiet(5000);
    reg_read(ADDRESS_DRAIN, data);
    if (data !== 64'd1)
      fail($sformatf("drain register reads %016h after every marked lookup has left", data));
    if (marked.size() == 0)
      fail("bench: no lookup was in flight for the drain test");
  endtask

  // latency: no bank conflict, each pipeline on banks of its own

  task automatic test_latency();
    int worst;
    for (int pipeline = 0; pipeline < 4; pipeline++)
      bank_mask[pipeline] = 8'(8'b11 << (2 * pipeline));
    all_ready(READY_ALWAYS, 100);
    build_catalog(TARGET_ALL, 6, 25, 3, 16, 8'hFF);
    measuring = 1;
    for (int item = 0; item < 12; item++) begin
      set_traffic(item % 4, 1, 1, 1, item % 3 == 0 ? 100 : 0, 0);
      wait_quiet(500);
    end
    all_traffic(300, 1, 1, 10, 0);
    wait_quiet(5000);
    all_traffic(200, 1, 1, 10, 60);
    wait_quiet(5000);
    measuring = 0;
    worst = latency_max[1];
    if (worst == 0)
      fail("bench: no single-level latency was measured");
    $display("single-level latency: %0d to %0d cycles", latency_min[1], latency_max[1]);
    $display("FIGURE latency_cycles %0d", worst);
    if (worst > LATENCY_LIMIT)
      fail($sformatf("a single-level lookup without a bank conflict took %0d cycles, above the limit of %0d", worst, LATENCY_LIMIT));
  endtask

  // multilevel: four-label stacks, recirculation against new descriptors

  task automatic test_multilevel();
    int loop;
    all_ready(READY_ALWAYS, 100);
    build_catalog(TARGET_ALL, 8, 55, 4, 16, 8'hFF);
    measuring = 1;
    for (int depth = 1; depth <= 4; depth++)
      for (int item = 0; item < 8; item++) begin
        set_traffic(item % 4, 1, depth, depth, 0, 0);
        wait_quiet(500);
      end
    measuring = 0;
    loop = 0;
    for (int levels = 2; levels <= 4; levels++) begin
      $display("%0d levels: latency %0d to %0d cycles", levels, latency_min[levels], latency_max[levels]);
      if (latency_max[levels] > 0 && latency_min[1] < 1000) begin
        int extra;
        extra = (latency_max[levels] - latency_min[1] + levels - 2) / (levels - 1);
        if (extra > loop)
          loop = extra;
      end
    end
    if (latency_max[4] == 0)
      fail("bench: no four-level lookup was measured");
    for (int levels = 1; levels <= 4; levels++)
      if (latency_max[levels] > LATENCY_LIMIT + LEVEL_LIMIT * (levels - 1))
        fail($sformatf("a lookup of %0d levels took %0d cycles, above the limit of %0d", levels, latency_max[levels],
                       LATENCY_LIMIT + LEVEL_LIMIT * (levels - 1)));
    $display("FIGURE loop_cycles %0d", loop);
    all_ready(READY_RANDOM, 85);
    all_traffic(250, 1, 4, 8, 0);
    wait_quiet(20000);
  endtask

  // deep: stacks deeper than four while buckets are rewritten

  task automatic test_deep();
    all_ready(READY_ALWAYS, 100);
    build_catalog(TARGET_ALL, 6, 70, 3, 8, 8'hFF);
    ack_wait_max = 0;
    for (int pipeline = 0; pipeline < 4; pipeline++)
      set_traffic(pipeline, 300, pipeline == 0 ? 5 : 1, 5, 0, 0);
    wait_core(50);
    for (int item = 0; item < 10; item++) begin
      int pick;
      int location;
      logic [29:0] key;
      pick = below(catalog.size());
      key = key_of(catalog[pick]);
      for (int way = 0; way < WAYS; way++) begin
        location = way * BUCKETS + int'(way_hash(way, key));
        if (soft_bucket[0][location] != '0)
          break;
      end
      mark_dirty(KIND_BUCKET, TARGET_ALL, location);
      if (item % 3 == 0) begin
        entry_t entry;
        entry = random_entry({20'(random32()), contexts[below(contexts.size())]}, 70);
        if (soft_insert(TARGET_ALL, entry))
          catalog_add(TARGET_ALL, entry);
      end
      soft_flush();
      check_read(bucket_address(below(5), location / BUCKETS, location % BUCKETS, below(4)));
    end
    $display("longest register acknowledge during the burst: %0d reg_clk cycles", ack_wait_max);
    wait_quiet(20000);
  endtask

  // stash: keys that share row bits [4:0] in every way overflow 8 buckets a way, the stash and beyond

  task automatic test_stash();
    logic [29:0] base;
    logic [29:0] key;
    logic [31:0] rows;
    entry_t placed [$];
    int in_stash;
    int members;
    int tries;
    logic [63:0] data;
    all_ready(READY_RANDOM, 80);
    plan_contexts(2);
    plan_next_hops(10, 8'hFF);
    base = 30'(random64());
    for (int way = 0; way < WAYS; way++)
      rows[8 * way +: 8] = way_hash(way, base);

    // the 1,024 keys on these row bits have 128 bucket entries and the stash, so the last 16 or more are refused
    members = 0;
    tries = 0;
    while (members < 128 + stash_depth + 16 && tries < 1000) begin
      bit seen_before;
      bit reached;
      entry_t entry;
      key = base;
      reached = steer_key(key, 30'h3FFF_FFFF, 4'hF, rows, 30'(random64()), 8'h1F);
      for (int way = 0; way < WAYS; way++)
        reached = reached && ((way_hash(way, key) ^ rows[8 * way +: 8]) & 8'h1F) == 8'h00;
      if (!reached) begin
        fail($sformatf("bench: no key reaches row bits [4:0] of rows %08h", rows));
        break;
      end
      tries++;
      seen_before = soft_has_key(0, key);
      foreach (failed_entries[item])
        if (key_of(failed_entries[item]) == key)
          seen_before = 1;
      if (seen_before)
        continue;
      members++;
      entry = random_entry(key, 20);
      if (soft_insert(TARGET_ALL, entry))
        catalog_add(TARGET_ALL, entry);
      else
        failed_entries.push_back(entry);
    end
    soft_flush();
    in_stash = 0;
    for (int slot = 0; slot < stash_depth; slot++)
      if (soft_stash[0][slot][63])
        in_stash++;
    $display("stash keys: %0d in buckets and stash, %0d in the stash, %0d refused", catalog.size(), in_stash, failed_entries.size());
    if (in_stash != stash_depth || failed_entries.size() == 0)
      fail("bench: the stash set-up did not overflow the stash");

    // every key on every pipeline, refused ones included
    for (int pipeline = 0; pipeline < 4; pipeline++) begin
      foreach (catalog[item])
        desc_queue[pipeline].push_back(descriptor_for(key_of(catalog[item]), pipeline));
      foreach (failed_entries[item])
        desc_queue[pipeline].push_back(descriptor_for(key_of(failed_entries[item]), pipeline));
    end
    wait_quiet(10000);
    for (int slot = 0; slot <= stash_depth; slot++)
      for (int target = 0; target < 5; target++)
        check_read(stash_address(target, slot));

    // a core reset with lookups in flight, then stash keys offered from the first cycle after it
    foreach (catalog[item])
      placed.push_back(catalog[item]);
    all_ready(READY_ALWAYS, 100);
    for (int pipeline = 0; pipeline < 4; pipeline++)
      foreach (placed[item])
        desc_queue[pipeline].push_back(descriptor_for(key_of(placed[item]), pipeline));
    wait_core(20 + below(10));
    start_core_reset(0.0);
    wait (!core_rst_n);
    for (int pipeline = 0; pipeline < 4; pipeline++) begin
      desc_queue[pipeline].delete();
      for (int slot = 0; slot < stash_depth; slot++)
        desc_queue[pipeline].push_back(descriptor_for(key_of(soft_stash[0][slot]), pipeline));
    end
    wait (core_rst_n);
    check_read(stash_address(0, 0));
    wait (core_reset_given == core_reset_asked);
    wait_clear_end();
    wait_quiet(5000);
    soft_clear();
    for (int slot = 0; slot < stash_depth; slot++)
      check_read(stash_address(below(5), slot));

    // the stash works again after the reset
    plan_contexts(2);
    plan_next_hops(4, 8'hFF);
    for (int slot = 0; slot < stash_depth; slot += 5) begin
      entry_t entry;
      entry = random_entry({20'(random32()), contexts[0]}, 0);
      soft_put_stash(TARGET_ALL, slot, entry);
      catalog_add(TARGET_ALL, entry);
    end
    soft_flush();
    all_traffic(30, 1, 1, 20, 20);
    wait_quiet(3000);
  endtask

  // backpressure: long random stalls on every result port

  task automatic test_backpressure();
    all_ready(READY_BURSTS, 0);
    build_catalog(TARGET_ALL, 8, 40, 4, 24, 8'hFF);
    all_traffic(500, 1, 5, 10, 0);
    wait_quiet(60000);
    for (int pipeline = 0; pipeline < 4; pipeline++)
      if (accepted_count[pipeline] != returned_count[pipeline])
        fail($sformatf("pipeline %0d: %0d descriptors accepted, %0d results", pipeline, accepted_count[pipeline], returned_count[pipeline]));

    // a backlog of hits on pipeline 0 that full-rate traffic keeps up, with a lone miss now and then
    all_ready(READY_ALWAYS, 100);
    set_ready(0, READY_NEVER, 0);
    for (int item = 0; item < 1200; item++)
      desc_queue[0].push_back(make_descriptor(0, 1, item % 30 == 29 ? 100 : 0));
    wait_core(120);
    set_ready(0, READY_ALWAYS, 100);
    miss_watch_from = cycle;
    overtaken_max = 0;
    wait_quiet(20000);
    miss_watch_from = NEVER;
    $display("misses behind a backlog: at most %0d later lookups left first", overtaken_max);
  endtask

  // nexthop: one index shared by all traffic, then a write to a congested bank

  task automatic test_nexthop();
    logic [10:0] shared;
    logic [10:0] congested [4];
    int bank;
    int lowest;
    all_ready(READY_ALWAYS, 100);
    plan_contexts(3);
    shared = 11'(random32());
    next_hop_pool.delete();
    next_hop_pool.push_back(shared);
    soft_put_next_hop(int'(shared), random64());
    for (int group = 0; group < 3; group++)
      plan_group(TARGET_ALL, 1, 6, 0);
    soft_flush();

    // full rate with the shared index
    all_traffic(1400, 1, 1, 0, 0);
    wait_core(200);
    window_start = cycle + 100;
    window_end = window_start + 1000;
    for (int pipeline = 0; pipeline < 4; pipeline++)
      window_count[pipeline] = 0;
    wait_core(1200);
    lowest = 1000000;
    for (int pipeline = 0; pipeline < 4; pipeline++)
      if (window_count[pipeline] < lowest)
        lowest = window_count[pipeline];
    $display("shared next hop: %0d %0d %0d %0d results in 1000 cycles", window_count[0], window_count[1], window_count[2], window_count[3]);
    if (lowest < 1000)
      fail($sformatf("one shared next hop gave only %0d results in 1000 cycles on the slowest pipeline", lowest));
    wait_quiet(5000);

    // the same in every other bank, where a shared read has no bank conflict and keeps the latency limit
    for (int step = 1; step < 8; step++) begin
      shared = {8'(random32()), shared[2:0] + 3'd1};
      next_hop_pool.delete();
      next_hop_pool.push_back(shared);
      soft_put_next_hop(int'(shared), random64());
      catalog.delete();
      catalog_engines.delete();
      plan_group(TARGET_ALL, 1, 6, 0);
      soft_flush();
      for (int levels = 0; levels < 5; levels++)
        latency_max[levels] = 0;
      measuring = 1;
      all_traffic(700, 1, 1, 0, 0);
      wait_core(300);
      window_start = cycle + 10;
      window_end = window_start + 300;
      for (int pipeline = 0; pipeline < 4; pipeline++)
        window_count[pipeline] = 0;
      wait_core(320);
      lowest = 1000000;
      for (int pipeline = 0; pipeline < 4; pipeline++)
        if (window_count[pipeline] < lowest)
          lowest = window_count[pipeline];
      wait_quiet(5000);
      measuring = 0;
      $display("shared next hop in bank %0d: %0d %0d %0d %0d results in 300 cycles, latency up to %0d cycles",
               shared[2:0], window_count[0], window_count[1], window_count[2], window_count[3], latency_max[1]);
      if (lowest < 300)
        fail($sformatf("one shared next hop in bank %0d gave only %0d results in 300 cycles", shared[2:0], lowest));
      if (latency_max[1] > LATENCY_LIMIT)
        fail($sformatf("one shared next hop in bank %0d took %0d cycles, above the limit of %0d", shared[2:0], latency_max[1], LATENCY_LIMIT));
    end

    // different indices in one bank, one of them rewritten while requests wait
    bank = (int'(shared[2:0]) + 1 + below(7)) % 8;
    next_hop_pool.delete();
    for (int item = 0; item < 4; item++) begin
      congested[item] = {8'(random32()), 3'(bank)};
      next_hop_pool.push_back(congested[item]);
      soft_put_next_hop(int'(congested[item]), random64());
    end
    for (int group = 0; group < 3; group++)
      plan_group(TARGET_ALL, 1, 6, 0);
    soft_flush();
    for (int pipeline = 0; pipeline < 4; pipeline++)
      bank_mask[pipeline] = 8'(1 << bank);
    results_not_latest = 0;
    all_traffic(400, 1, 1, 0, 0);
    wait_core(60);
    for (int item = 0; item < 14; item++) begin
      reg_write(next_hop_address(int'(congested[item % 2])), random64());
      check_read(next_hop_address(int'(congested[item % 2])));
      wait_core(20 + below(30));
    end
    wait_quiet(20000);
    $display("congested bank: %0d results matched an earlier next-hop entry", results_not_latest);
    for (int pipeline = 0; pipeline < 4; pipeline++)
      bank_mask[pipeline] = 8'hFF;
  endtask

  // ordering: bucket and stash writes, one engine and broadcast, against lookups in flight

  task automatic test_ordering();
    all_ready(READY_RANDOM, 90);
    build_catalog(TARGET_ALL, 4, 40, 3, 12, 8'hFF);
    for (int engine = 0; engine < ENGINES; engine++)
      plan_group(engine, 1, 3, 40);
    for (int slot = 0; slot < 4; slot++) begin
      entry_t entry;
      entry = random_entry({20'(random32()), contexts[below(contexts.size())]}, 40);
      soft_put_stash(TARGET_ALL, slot * 3, entry);
      catalog_add(TARGET_ALL, entry);
    end
    soft_flush();
    results_in_window = 0;
    all_traffic(100000, 1, 4, 5, 0);
    wait_core(30);
    for (int item = 0; item < 36; item++) begin
      int pick;
      entry_t changed;
      logic [29:0] key;
      logic [3:0] engines;
      bit broadcast;
      pick = below(catalog.size());
      key = key_of(catalog[pick]);
      changed = random_entry(key, 40);
      if (chance(15))
        changed[63] = 1'b0;
      engines = catalog_engines[pick];
      broadcast = 0;
      if (engines == 4'hF && chance(75)) begin
        int kind [4];
        int location [4];
        int slot [4];
        bit same;
        same = 1;
        for (int engine = 0; engine < ENGINES; engine++) begin
          same = same && place_of(engine, key, kind[engine], location[engine], slot[engine]);
          if (engine > 0)
            same = same && kind[engine] == kind[0] && location[engine] == location[0] && slot[engine] == slot[0];
        end
        if (same) begin
          broadcast = 1;
          if (kind[0] == KIND_BUCKET)
            soft_put(TARGET_ALL, location[0], slot[0], changed);
          else
            soft_put_stash(TARGET_ALL, slot[0], changed);
        end
      end else if (engines == 4'hF) begin
        engines = 4'(1 << below(4));
      end
      for (int engine = 0; engine < ENGINES && !broadcast; engine++) begin
        int kind;
        int location;
        int slot;
        if (!engines[engine])
          continue;
        if (place_of(engine, key, kind, location, slot)) begin
          if (kind == KIND_BUCKET)
            soft_put(engine, location, slot, changed);
          else
            soft_put_stash(engine, slot, changed);
        end else begin
          changed[63] = 1'b1;
          void'(soft_insert(engine, changed));
        end
      end
      catalog[pick] = {1'b1, changed[62:0]};
      soft_flush();
    end
    stop_traffic();
    wait_quiet(20000);
    $display("ordering: %0d results saw a table older than the last write before them", results_in_window);
  endtask

  // resets

  task automatic small_tables();
    soft_clear();
    plan_contexts(2);
    plan_next_hops(4, 8'hFF);
    plan_group(TARGET_ALL, 1, 5, 30);
    soft_flush();
  endtask

  // a register access with a reset pulsed a set number of reg_clk cycles after its request
  task automatic access_with_reset(input bit write, input logic [15:0] address, input logic [63:0] data,
                                   input int delay, input bit core, output logic [63:0] read_data, output int outcome);
    int ticket;
    ticket = reg_post(write, address, data);
    @(request_raised);
    wait_reg(delay);
    if (core)
      pulse_core_reset();
    else
      pulse_reg_reset();
    reg_collect(ticket, read_data, outcome);
  endtask

  task automatic test_reset_core();
    logic [63:0] data;
    logic [63:0] previous;
    logic [63:0] value;
    logic [15:0] address;
    int outcome;
    small_tables();
    for (int round = 0; round < 20; round++) begin
      int mode;
      mode = round % 3;
      all_ready(READY_RANDOM, 60);
      all_traffic(1000, 1, 4, 10, 30);
      if (mode == 0)
        set_traffic(0, 0, 1, 1, 0, 0);
      if (mode == 1)
        set_ready(0, READY_NEVER, 0);
      if (mode == 2) begin
        set_traffic(0, 1000, 1, 1, 0, 0);
        set_ready(0, READY_ALWAYS, 100);
      end
      wait_core(40 + below(40));
      value = random64();
      case (round % 4)
        0: address = next_hop_address(2047 - round);
        1: address = stash_address(below(5), stash_depth - 1);
        2: address = bucket_address(below(5), 3, 255 - round, below(4));
        default: address = next_hop_address(int'(next_hop_pool[0]));
      endcase
      previous = model_read(address);
      if (round < 16) begin
        access_with_reset(round < 8, address, value, round % 8, 1'b1, data, outcome);
        if (round >= 8 && data !== previous && data !== 64'd0)
          fail($sformatf("read of %04h across a core reset gave %016h, expected %016h or zero", address, data, previous));
      end else begin
        pulse_core_reset();
        reg_access(round % 2, address, value, data, outcome);
        if (round % 2 == 0 && data !== 64'd0)
          fail($sformatf("read of %04h right after a core reset gave %016h, expected zero", address, data));
      end
      wait_clear_end();
      stop_traffic();
      all_ready(READY_ALWAYS, 100);
      wait_quiet(3000);

      // an interrupted write takes effect once, twice or not at all, so read what it left
      if (round < 8 || round >= 16) begin
        reg_read(address, data);
        if (is_bucket(address)) begin
          if (data !== 64'd0)
            fail($sformatf("bucket entry %04h reads %016h after a core reset, expected zero", address, data));
        end else if (data !== 64'd0 && data !== value) begin
          fail($sformatf("%04h reads %016h after a write across a core reset, expected zero or %016h", address, data, value));
        end
        if (!is_bucket(address) && data !== 64'd0) begin
          int first;
          first = events.size();
          model_register_write(address, data, cycle, first);
          for (int index = first; index < events.size(); index++)
            events[index].acknowledged = cycle;
        end
      end
      check_drain_idle();
      small_tables();
      all_traffic(40, 1, 4, 10, 20);
      wait_quiet(3000);
    end
  endtask

  task automatic test_reset_reg();
    logic [63:0] data;
    int outcome;
    // deep stacks keep every engine loop full, so a table access waits longest for its issue slot
    build_catalog(TARGET_ALL, 4, 60, 3, 8, 8'hFF);
    all_ready(READY_ALWAYS, 100);
    all_traffic(100000, 3, 5, 5, 0);
    for (int round = 0; round < 40; round++) begin
      int kind;
      int delay;
      int pick;
      entry_t changed;
      int location;
      int slot;
      logic [15:0] address;
      kind = round / 8;
      delay = round % 8;
      pick = below(catalog.size());
      changed = random_entry(key_of(catalog[pick]), 40);
      location = -1;
      slot = 0;
      for (int way = 0; way < WAYS && location < 0; way++)
        for (int index = 0; index < 4; index++)
          if (soft_bucket[0][way * BUCKETS + int'(way_hash(way, key_of(catalog[pick])))][64 * index + 33 +: 30] == key_of(catalog[pick])) begin
            location = way * BUCKETS + int'(way_hash(way, key_of(catalog[pick])));
            slot = index;
          end
      if (location < 0)
        kind = 2;
      case (kind)

        // a bucket fill with one of its writes cut, then refilled from the first cycle after the reset
        0, 1: begin
          bucket_t value;
          int cut;
          value = soft_bucket[0][location];
          value[64 * slot +: 64] = changed;
          cut = round % 4;
          for (int index = 0; index < cut; index++)
            reg_write(bucket_address(TARGET_ALL, location / BUCKETS, location % BUCKETS, index), value[64 * index +: 64]);
          access_with_reset(1'b1, bucket_address(TARGET_ALL, location / BUCKETS, location % BUCKETS, cut), value[64 * cut +: 64],
                            delay, 1'b0, data, outcome);
          // the refill after a cut carries other data, so that a refill taken for the cut write shows
          if (outcome == ACCESS_DONE) begin
            for (int index = cut + 1; index < 4; index++)
              reg_write(bucket_address(TARGET_ALL, location / BUCKETS, location % BUCKETS, index), value[64 * index +: 64]);
          end else begin
            changed = random_entry(key_of(catalog[pick]), 40);
            value[64 * slot +: 64] = changed;
            write_bucket(TARGET_ALL, location / BUCKETS, location % BUCKETS, value);
          end
          for (int engine = 0; engine < ENGINES; engine++)
            soft_bucket[engine][location] = value;
          catalog[pick] = changed;
          for (int index = 0; index < 4; index++)
            check_read(bucket_address(below(5), location / BUCKETS, location % BUCKETS, index));
        end

        // a next-hop or stash write cut, then written again
        2, 3: begin
          if (kind == 2) begin
            address = next_hop_address(int'(next_hop_pool[below(next_hop_pool.size())]));
            data = random64();
          end else begin
            address = stash_address(TARGET_ALL, below(stash_depth));
            data = random_entry({20'(random32()), contexts[0]}, 0);
          end
          begin
            logic [63:0] ignored;
            access_with_reset(1'b1, address, data, delay, 1'b0, ignored, outcome);
          end
          if (outcome != ACCESS_DONE) begin
            data = kind == 2 ? random64() : random_entry({20'(random32()), contexts[0]}, 0);
            reg_write(address, data);
          end
          if (kind == 2)
            soft_next_hop[int'(address[10:0])] = data;
          else begin
            for (int engine = 0; engine < ENGINES; engine++)
              soft_stash[engine][int'(address[4:0])] = data;
            catalog_add(TARGET_ALL, data);
          end
          check_read(address);
        end

        // a read cut, then read again
        default: begin
          address = delay % 2 == 0 ? next_hop_address(int'(next_hop_pool[0])) : bucket_address(below(5), location / BUCKETS, location % BUCKETS, slot);
          access_with_reset(1'b0, address, 64'd0, delay, 1'b0, data, outcome);
          if (outcome == ACCESS_DONE && data !== model_read(address))
            fail($sformatf("read of %04h gave %016h before a register reset, expected %016h", address, data, model_read(address)));
          check_read(address);
        end
      endcase
    end

    // a reset that falls in the cycle that raises a bucket read, with every engine loop full, and the next
    // access queued so that it starts in the first cycle after the reset
    all_traffic(100000, 4, 5, 0, 0);
    wait_core(100);
    for (int round = 0; round < 24; round++) begin
      int pick;
      int kind;
      int location;
      int slot;
      int first;
      int second;
      logic [15:0] address;
      logic [63:0] ignored;
      pick = below(catalog.size());
      if (!place_of(0, key_of(catalog[pick]), kind, location, slot) || kind != KIND_BUCKET)
        continue;
      wait_reg(4);
      first = reg_post(1'b0, bucket_address(below(4), location / BUCKETS, location % BUCKETS, slot), '0);
      @(request_raised);
      reg_reset_in_cycle = 1;
      start_reg_reset(0.0);
      if (round % 2 == 0) begin
        address = next_hop_address(int'(next_hop_pool[below(next_hop_pool.size())]));
        data = random64();
        second = reg_post(1'b1, address, data);
        reg_collect(first, ignored, outcome);
        reg_collect(second, ignored, outcome);
        soft_next_hop[int'(address[10:0])] = data;
      end else begin
        address = next_hop_address(int'(next_hop_pool[below(next_hop_pool.size())]));
        second = reg_post(1'b0, address, '0);
        reg_collect(first, ignored, outcome);
        reg_collect(second, data, outcome);
        if (outcome == ACCESS_DONE && data !== model_read(address))
          fail($sformatf("read of %04h right after a register reset gave %016h, expected %016h", address, data, model_read(address)));
      end
      wait (reg_reset_given == reg_reset_asked);
      reg_reset_in_cycle = 0;
      check_read(address);
    end
    stop_traffic();
    wait_quiet(20000);
  endtask

  task automatic test_reset_both();
    logic [63:0] data;
    int outcome;
    small_tables();
    for (int round = 0; round < 6; round++) begin
      all_ready(READY_RANDOM, 70);
      all_traffic(1000, 1, 4, 10, 20);
      wait_core(30 + below(60));
      begin
        int ticket;
        logic [63:0] ignored;
        int ignored_outcome;
        ticket = reg_post(1'b1, next_hop_address(2000 + round), random64());
        wait_reg(below(6));
        pulse_both_resets();
        reg_collect(ticket, ignored, ignored_outcome);
      end
      wait (core_rst_n && reg_rst_n);
      reg_access(1'b0, next_hop_address(int'(next_hop_pool[0])), '0, data, outcome);
      if (data !== 64'd0)
        fail($sformatf("next-hop read right after both resets gave %016h, expected zero", data));
      wait_clear_end();
      stop_traffic();
      all_ready(READY_ALWAYS, 100);
      wait_quiet(3000);
      check_drain_idle();
      small_tables();
      all_traffic(40, 1, 4, 10, 20);
      wait_quiet(3000);
    end
  endtask

  // workload: random single-level lookups at full rate with a bucket-write burst

  task automatic test_workload();
    int lowest;
    int start_lowest;
    all_ready(READY_ALWAYS, 100);
    // a table of about 220 entries over 256 next hops gives every bank an
    // even share, where a small one can send a quarter of all lookups to
    // one bank, whose one read a cycle then bounds the rate
    build_catalog(TARGET_ALL, 32, 20, 4, 256, 8'hFF);
    for (int pipeline = 0; pipeline < 4; pipeline++)
      start_window_count[pipeline] = 0;
    start_window_armed = 1;
    all_traffic(100000, 1, 1, 5, 0);
    wait_core(300);
    $display("FIGURE peak_start_ns %0.1f", $realtime);
    for (int item = 0; item < 6; item++) begin
      entry_t entry;
      int pick;
      pick = below(catalog.size());
      for (int way = 0; way < WAYS; way++) begin
        int location;
        location = way * BUCKETS + int'(way_hash(way, key_of(catalog[pick])));
        if (soft_bucket[0][location] != '0)
          mark_dirty(KIND_BUCKET, TARGET_ALL, location);
      end
      entry = random_entry({20'(random32()), contexts[below(contexts.size())]}, 20);
      if (soft_insert(TARGET_ALL, entry))
        catalog_add(TARGET_ALL, entry);
      soft_flush();
    end
    wait_core(2000);
    $display("FIGURE peak_end_ns %0.1f", $realtime);

    // the per-bank backlogs take tens of thousands of cycles to spread over
    // the banks, so the sustained rate is measured after that
    wait_core(WORKLOAD_SETTLE_CYCLES);
    window_start = cycle + 10;
    window_end = window_start + WORKLOAD_WINDOW_CYCLES;
    for (int pipeline = 0; pipeline < 4; pipeline++)
      window_count[pipeline] = 0;
    wait_core(WORKLOAD_WINDOW_CYCLES + 20);
    lowest = 1000000;
    for (int pipeline = 0; pipeline < 4; pipeline++)
      if (window_count[pipeline] < lowest)
        lowest = window_count[pipeline];
    $display("workload: %0d %0d %0d %0d results in %0d cycles", window_count[0], window_count[1], window_count[2], window_count[3], WORKLOAD_WINDOW_CYCLES);
    $display("FIGURE levels_per_kcycle %0.1f", real'(lowest) * 1000.0 / real'(WORKLOAD_WINDOW_CYCLES));

    // rate from the first accepted descriptor
    if (start_window_armed || cycle < start_window_to)
      fail("the window from the first descriptor had not closed when the figures were taken");
    start_lowest = 1000000;
    for (int pipeline = 0; pipeline < 4; pipeline++)
      if (start_window_count[pipeline] < start_lowest)
        start_lowest = start_window_count[pipeline];
    $display("workload from cycle %0d: %0d %0d %0d %0d results in %0d cycles", start_window_from, start_window_count[0],
             start_window_count[1], start_window_count[2], start_window_count[3], WORKLOAD_SETTLE_CYCLES);
    $display("FIGURE start_levels_per_kcycle %0.2f", real'(start_lowest) * 1000.0 / real'(WORKLOAD_SETTLE_CYCLES));
    stop_traffic();
    wait_quiet(5000);
  endtask

  // clocks and watchdog
  initial begin
    real period;
    real high;
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.943;
    high = real'(int'(period * 500.0)) / 1000.0;
    forever begin
      #(period - high) core_clk = 1'b1;
      #(high) core_clk = 1'b0;
    end
  end

  initial begin
    #(1.3);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD_NS / 2.0) reg_clk = 1'b0;
      #(REG_PERIOD_NS / 2.0);
    end
  end

  initial begin
    #(2_000_000.0);
    fail("watchdog: the run did not finish in 2 ms of simulated time");
    $finish;
  end

  // each run in a process of its own
  bit run_started;
  bit test_done;

  initial begin
    wait (run_started);
    if (test_name == "single") begin
      test_single();
      test_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "latency") begin
      test_latency();
      test_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "multilevel") begin
      test_multilevel();
      test_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "deep") begin
      test_deep();
      test_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "stash") begin
      test_stash();
      test_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "backpressure") begin
      test_backpressure();
      test_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "nexthop") begin
      test_nexthop();
      test_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "ordering") begin
      test_ordering();
      test_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_core") begin
      test_reset_core();
      test_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_reg") begin
      test_reset_reg();
      test_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_both") begin
      test_reset_both();
      test_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (!(test_name inside {"single", "latency", "multilevel", "deep", "stash", "backpressure", "nexthop", "ordering", "reset_core", "reset_reg", "reset_both", "workload"})) begin
      fail({"unknown test ", test_name});
      test_done = 1;
    end
  end

  initial begin
    failures = 0;
    run_started = 0;
    test_done = 0;
    cycle = 0;
    reg_cycle = 0;
    core_clk = 1'b0;
    reg_clk = 1'b0;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    desc_valid = '0;
    res_ready = '0;
    for (int pipeline = 0; pipeline < 4; pipeline++) begin
      desc_data[pipeline] = '0;
      desc_queue[pipeline].delete();
      feed_left[pipeline] = 0;
      desc_idle_pct[pipeline] = 0;
      bank_mask[pipeline] = 8'hFF;
      next_tag[pipeline] = 0;
      ready_mode[pipeline] = READY_ALWAYS;
      ready_left[pipeline] = 0;
      ready_state[pipeline] = 0;
      in_flight_count[pipeline] = 0;
      accepted_count[pipeline] = 0;
      returned_count[pipeline] = 0;
      offered_now[pipeline] = 0;
      window_count[pipeline] = 0;
      start_window_count[pipeline] = 0;
    end
    for (int levels = 0; levels < 5; levels++) begin
      latency_max[levels] = 0;
      latency_min[levels] = 1000000;
    end
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    core_sync = 4'hF;
    reg_sync = 4'hF;
    core_in_reset = 0;
    core_was_in_reset = 0;
    core_judging = 0;
    clear_pending = 0;
    core_blocked = 0;
    reg_in_reset = 0;
    reg_was_in_reset = 0;
    reg_judging = 0;
    ack_before = 0;
    req_before = 0;
    measuring = 0;
    window_start = -1;
    window_end = -1;
    start_window_armed = 0;
    start_window_from = -1;
    start_window_to = -1;
    stash_depth = 16;
    slot_count = 0;
    core_reset_count = 0;
    core_pin_falls = 0;
    reg_reset_count = 0;
    reg_busy = 0;
    last_reset_change = 0;
    results_checked = 0;
    results_in_window = 0;
    results_not_latest = 0;
    ack_wait_max = 0;
    model_clear();
    soft_clear();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "single";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.943;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    void'(random32());
    $display("run %s, seed %0d, core_clk %0.3f ns, reg_clk %0.1f ns", test_name, seed, core_period_ns, REG_PERIOD_NS);


    start_run();
    run_started = 1;
    wait (test_done);
    wait_quiet(20000);
    $display("checked %0d results; accepted %0d %0d %0d %0d", results_checked,
             accepted_count[0], accepted_count[1], accepted_count[2], accepted_count[3]);
    $display("conflict groups: %0d steered onto the buckets of a real key", groups_steered);
    if (results_checked == 0)
      fail("no result was checked");
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", failures);
    $finish;
  end

endmodule
