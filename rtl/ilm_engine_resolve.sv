module ilm_engine_resolve #(
  parameter int SLOT_BITS = 5
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // E4 level and its winning entry
  input  logic                 lookup,
  input  logic                 read,
  input  logic                 hit,
  input  logic [63:0]          entry,
  input  logic [SLOT_BITS-1:0] slot,
  input  logic [79:0]          labels,
  input  logic [3:0]           bottom,
  input  logic [1:0]           level,

  // next level
  output logic                 recirculating,
  output logic                 recirculated_valid,
  output logic [SLOT_BITS-1:0] recirculated_slot,
  output logic [79:0]          recirculated_labels,
  output logic [3:0]           recirculated_bottom,
  output logic [1:0]           recirculated_level,
  output logic [9:0]           recirculated_context,

  // result
  output logic                 res_valid,
  output logic                 res_read,
  output logic [SLOT_BITS-1:0] res_slot,
  output logic [63:0]          res_data
);

  localparam logic [1:0] ACTION_POP = 2'd0;
  localparam logic [1:0] ACTION_SWAP = 2'd1;

  localparam logic [1:0] STATUS_HIT = 2'd0;
  localparam logic [1:0] STATUS_MISS = 2'd1;
  localparam logic [1:0] STATUS_DEEP = 2'd2;

  // action decode
  logic [1:0] action;
  logic       pop;
  logic       deep;
  logic       finish;

  assign action = entry[32:31];
  assign pop = hit & (action == ACTION_POP);
  assign deep = pop & ~bottom[0] & (level == 2'd3);
  assign recirculating = lookup & pop & ~bottom[0] & (level != 2'd3);
  assign finish = read | (lookup & ~recirculating);

  // result fields
  logic [1:0]  status;
  logic [2:0]  popped;
  logic [1:0]  final_action;
  logic [19:0] out_label;
  logic [10:0] index;

  always_comb begin
    status = STATUS_HIT;
    popped = {1'b0, level};
    final_action = action;
    out_label = labels[19:0];
    index = entry[10:0];
    if (!hit) begin
      status = STATUS_MISS;
      final_action = '0;
      out_label = '0;
      index = '0;
    end else if (deep) begin
      status = STATUS_DEEP;
      popped = 3'd4;
      final_action = '0;
      out_label = '0;
      index = '0;
    end else if (pop) begin
      popped = {1'b0, level} + 3'd1;
      out_label = '0;
    end else if (action == ACTION_SWAP) begin
      out_label = entry[30:11];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recirculated_valid <= 1'b0;
      res_valid <= 1'b0;
      res_read <= 1'b0;
    end else begin
      recirculated_valid <= recirculating;
      res_valid <= finish;
      res_read <= read;
    end
  end

  // the next level takes the context from the popped entry
  always_ff @(posedge clk) begin
    recirculated_slot <= slot;
    recirculated_labels <= {20'd0, labels[79:20]};
    recirculated_bottom <= {1'b0, bottom[3:1]};
    recirculated_level <= level + 2'd1;
    recirculated_context <= entry[20:11];
  end

  always_ff @(posedge clk) begin
    res_slot <= slot;
    if (read) begin
      res_data <= entry;
    end else begin
      res_data <= {26'd0, status, popped, final_action, out_label, index};
    end
  end

endmodule
