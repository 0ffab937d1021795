package ilm_tb_pkg;

  localparam int ENGINES = 4;
  localparam int WAYS = 4;
  localparam int BUCKETS = 256;
  localparam int NEXT_HOPS = 2048;
  localparam int STASH_LIMIT = 32;

  // actions and status codes
  localparam logic [1:0] ACTION_POP = 2'd0;
  localparam logic [1:0] ACTION_SWAP = 2'd1;
  localparam logic [1:0] ACTION_FORWARD = 2'd2;
  localparam logic [1:0] ACTION_RESERVED = 2'd3;

  localparam logic [1:0] STATUS_HIT = 2'd0;
  localparam logic [1:0] STATUS_MISS = 2'd1;
  localparam logic [1:0] STATUS_DEEP = 2'd2;

  // register map
  localparam logic [15:0] ADDRESS_NEXT_HOP = 16'h8000;
  localparam logic [15:0] ADDRESS_STASH = 16'h9000;
  localparam logic [15:0] ADDRESS_CONFIG = 16'hF000;
  localparam logic [15:0] ADDRESS_DRAIN = 16'hF001;
  localparam int TARGET_ALL = 4;

  // table event kinds
  localparam int KIND_BUCKET = 0;
  localparam int KIND_STASH = 1;
  localparam int KIND_NEXT_HOP = 2;

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  typedef logic [63:0] entry_t;
  typedef logic [255:0] bucket_t;

  // result fields below the tag, in port order
  typedef struct packed {
    logic [1:0]  status;
    logic [2:0]  popped;
    logic [1:0]  action;
    logic [19:0] out_label;
    logic [10:0] next_hop_index;
    logic [59:0] next_hop;
  } result_t;

  // row bit i of way w is the parity of the key bits under MASKS[w][i]
  localparam logic [29:0] MASKS [WAYS][8] = '{
    '{30'h110e0410, 30'h04102468, 30'h0048214a, 30'h200c7020, 30'h04c08114, 30'h01289880, 30'h03021281, 30'h080b4050},
    '{30'h08042470, 30'h17210004, 30'h0440410b, 30'h00a6080c, 30'h11008209, 30'h20818840, 30'h10101087, 30'h021820a8},
    '{30'h14601440, 30'h00990122, 30'h004a0c81, 30'h044e8008, 30'h08886090, 30'h20501220, 30'h1200c904, 30'h038808a0},
    '{30'h03840440, 30'h00b00b01, 30'h01496008, 30'h19120180, 30'h04150490, 30'h00c28012, 30'h08201225, 30'h30804920}
  };

  function automatic logic [7:0] way_hash(int way, logic [29:0] key);
    logic [7:0] row;
    for (int index = 0; index < 8; index++)
      row[index] = ^(key & MASKS[way][index]);
    return row;
  endfunction

  function automatic entry_t make_entry(logic [19:0] label, logic [9:0] key_context, logic [1:0] action,
                                        logic [19:0] out_label, logic [10:0] next_hop_index);
    return {1'b1, label, key_context, action, out_label, next_hop_index};
  endfunction

  function automatic logic [29:0] key_of(entry_t entry);
    return entry[62:33];
  endfunction

  function automatic logic [31:0] stack_entry(logic [19:0] label, logic bottom, logic [2:0] traffic_class, logic [7:0] ttl);
    return {label, traffic_class, bottom, ttl};
  endfunction

  function automatic logic [15:0] bucket_address(int target, int way, int bucket, int slot);
    return 16'((target << 12) | (way << 10) | (bucket << 2) | slot);
  endfunction

  function automatic logic [15:0] stash_address(int target, int slot);
    return 16'(ADDRESS_STASH | (target << 8) | slot);
  endfunction

  function automatic logic [15:0] next_hop_address(int index);
    return 16'(ADDRESS_NEXT_HOP | index);
  endfunction

  // levels looked up for a checked result
  function automatic int levels_of(result_t result);
    if (result.status == STATUS_DEEP)
      return 4;
    if (result.status == STATUS_HIT && result.action == ACTION_POP)
      return int'(result.popped);
    return int'(result.popped) + 1;
  endfunction

  function automatic string result_text(result_t result);
    return $sformatf("status %0d popped %0d action %0d out_label %05h index %03h next_hop %015h",
                     result.status, result.popped, result.action, result.out_label,
                     result.next_hop_index, result.next_hop);
  endfunction

endpackage
