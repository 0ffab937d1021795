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

  function automatic logic [7:0] way_hash(int way, logic [29:0] key);
    logic [59:0] doubled;
    logic [29:0] rotated;
    doubled = {key, key} << ((7 * way) % 30);
    rotated = doubled[59:30];
    return rotated[7:0] ^ rotated[15:8] ^ rotated[23:16] ^ {2'b00, rotated[29:24]};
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
