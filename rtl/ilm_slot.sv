module ilm_slot #(
  parameter int SLOTS = 24,
  parameter int SLOT_BITS = 5
) (
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  input  logic                 handoff,
  input  logic [13:0]          handoff_tag,
  output logic                 slot_free,
  output logic [SLOT_BITS-1:0] slot_number,

  input  logic                 res_valid,
  input  logic                 res_read,
  input  logic [SLOT_BITS-1:0] res_slot,
  input  logic [37:0]          res_data,

  output logic [8:0]           head_valid,
  output logic [7:0]           head_deep,
  output logic                 miss_held,
  output logic [63:0]          head_row,
  output logic [7:0]           next_nonempty,
  output logic [7:0]           next_several,
  input  logic [8:0]           select,

  output logic                 out_valid,
  output logic [51:0]          out_data,
  output logic [2:0]           out_bank,
  output logic                 out_read,

  input  logic                 drain_mark,
  output logic                 drained
);

  localparam int LISTS = 9;
  localparam int MISS_LIST = 8;
  localparam int COUNT_BITS = SLOT_BITS + 1;

  // slot storage
  logic [13:0]          tag_mem [SLOTS];
  logic [37:0]          result_mem [SLOTS];
  logic [SLOT_BITS-1:0] next_mem [SLOTS];
  logic [SLOTS-1:0]     busy;
  logic [SLOTS-1:0]     marked;

  // per-bank lists and the miss list
  logic [COUNT_BITS-1:0] count [LISTS];
  logic [LISTS-1:0]      at_least_one;
  logic [LISTS-1:0]      at_least_two;
  logic [LISTS-1:0]      at_least_three;
  logic [SLOT_BITS-1:0]  first [LISTS];
  logic [SLOT_BITS-1:0]  second [LISTS];
  logic [SLOT_BITS-1:0]  third [LISTS];
  logic [7:0]            first_row [LISTS];
  logic [7:0]            second_row [LISTS];
  logic [7:0]            third_row [LISTS];
  logic [SLOT_BITS-1:0]  tail [LISTS];
  logic [LISTS-1:0]      pop;

  logic [COUNT_BITS-1:0] count_next [LISTS];
  logic [SLOT_BITS-1:0]  first_next [LISTS];
  logic [SLOT_BITS-1:0]  second_next [LISTS];
  logic [SLOT_BITS-1:0]  third_next [LISTS];
  logic [7:0]            first_row_next [LISTS];
  logic [7:0]            second_row_next [LISTS];
  logic [7:0]            third_row_next [LISTS];

  logic                 res_write;
  logic [3:0]           res_list;
  logic                 res_tail_valid;
  logic [SLOT_BITS-1:0] res_tail;
  logic [7:0]           res_row;
  logic [SLOT_BITS-1:0] popped_third;
  logic [SLOT_BITS-1:0] fourth;
  logic [7:0]           fourth_row;
  logic                 handoff_q;
  logic [SLOT_BITS-1:0] handoff_slot_q;
  logic [13:0]          handoff_tag_q;
  logic [SLOTS-1:0]     take_mask;
  logic [SLOTS-1:0]     offer_mask;
  logic [SLOTS-1:0]     unavailable;
  logic [SLOTS-1:0]     free_mask;
  logic [SLOTS-1:0]     busy_next;
  logic [SLOTS-1:0]     marked_next;
  logic                 free_any;
  logic [SLOT_BITS-1:0] free_first;

  logic                 c1_valid;
  logic [SLOT_BITS-1:0] c1_slot;
  logic                 chosen_valid;
  logic [SLOT_BITS-1:0] chosen_slot;
  logic [2:0]           chosen_bank;
  logic                 chosen_read;
  logic [SLOT_BITS-1:0] out_slot;
  logic [51:0]          slot_data;

  // engine result, registered as it enters the top
  logic                 res_valid_q;
  logic                 res_read_q;
  logic [SLOT_BITS-1:0] res_slot_q;
  logic [37:0]          res_data_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      res_valid_q <= 1'b0;
    end else begin
      res_valid_q <= res_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    res_read_q <= res_read;
    res_slot_q <= res_slot;
    res_data_q <= res_data;
  end

  // list entry of the result
  assign res_write = res_valid_q & ~res_read_q;
  assign res_list = (res_data_q[37:36] == 2'd0) ? {1'b0, res_data_q[2:0]} : 4'(MISS_LIST);
  assign res_row = res_data_q[10:3];

  // hand-off, registered as it enters the slots
  // the slot is taken and its tag written one cycle after the hand-off, so
  // that the hand-off, which waits for the engine and the ports, only
  // reaches flops here; its engine result comes back five cycles later
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      handoff_q <= 1'b0;
    end else begin
      handoff_q <= handoff;
    end
  end

  always_ff @(posedge core_clk) begin
    handoff_slot_q <= slot_number;
    handoff_tag_q <= handoff_tag;
  end

  // allocation of free slots
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      take_mask[s] = handoff_q & (handoff_slot_q == SLOT_BITS'(s));
      offer_mask[s] = slot_free & (slot_number == SLOT_BITS'(s));
      free_mask[s] = out_valid & (out_slot == SLOT_BITS'(s));
    end
    busy_next = (busy | take_mask) & ~free_mask;
    marked_next = (drain_mark ? busy | take_mask : marked) & ~free_mask;
  end

  // the next free slot skips the one on offer whether or not it is taken,
  // so that the hand-off stays out of the search. A slot offered and not
  // taken is found again one cycle later.
  always_comb begin
    unavailable = (busy | take_mask | offer_mask) & ~free_mask;
    free_any = 1'b0;
    free_first = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (!unavailable[i]) begin
        free_any = 1'b1;
        free_first = SLOT_BITS'(i);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      busy <= '0;
      marked <= '0;
      slot_free <= 1'b0;
      slot_number <= '0;
      drained <= 1'b1;
    end else begin
      busy <= busy_next;
      marked <= marked_next;
      slot_free <= free_any;
      slot_number <= free_first;
      drained <= ~|marked_next;
    end
  end

  // tag and result fields
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic        tag_clk;
    logic        result_clk;
    logic [13:0] tag;
    logic [37:0] result;

    ilm_clock_gate u_tag_gate (
      .clk         (core_clk),
      .enable      (take_mask[s] | ~rst_n),
      .test_enable (test_mode),
      .gated_clk   (tag_clk)
    );

    ilm_clock_gate u_result_gate (
      .clk         (core_clk),
      .enable      ((res_write & (res_slot_q == SLOT_BITS'(s))) | ~rst_n),
      .test_enable (test_mode),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag <= handoff_tag_q;
    end

    always_ff @(posedge result_clk) begin
      result <= res_data_q;
    end

    assign tag_mem[s] = tag;
    assign result_mem[s] = result;
  end

  // append to the tail of a list
  always_comb begin
    res_tail_valid = 1'b0;
    res_tail = '0;
    for (int l = 0; l < LISTS; l++) begin
      if (res_list == 4'(l)) begin
        res_tail_valid = at_least_one[l];
        res_tail = tail[l];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (res_write && res_tail_valid && res_tail == SLOT_BITS'(s)) begin
        next_mem[s] <= res_slot_q;
      end
    end
  end

  // fourth entry of the list popped in this cycle
  always_comb begin
    popped_third = '0;
    for (int l = 0; l < LISTS; l++) begin
      popped_third = popped_third | ({SLOT_BITS{pop[l]}} & third[l]);
    end
  end

  // reads of the slot arrays are and-or selects, because a slot number
  // can index past the last slot when SLOTS is not a power of two
  always_comb begin
    fourth = '0;
    for (int s = 0; s < SLOTS; s++) begin
      fourth = fourth | ({SLOT_BITS{popped_third == SLOT_BITS'(s)}} & next_mem[s]);
    end
    fourth_row = '0;
    for (int s = 0; s < SLOTS; s++) begin
      fourth_row = fourth_row | ({8{fourth == SLOT_BITS'(s)}} & result_mem[s][10:3]);
    end
  end

  // list update
  // a list granted in one cycle is popped at the end of the next, so the
  // allocator is offered the second entry of a list with a pop under way
  always_comb begin
    for (int l = 0; l < LISTS; l++) begin
      logic                  append;
      logic [COUNT_BITS-1:0] left;

      append = res_write && res_list == 4'(l);
      left = count[l] - COUNT_BITS'(pop[l]);
      count_next[l] = left + COUNT_BITS'(append);

      first_next[l] = first[l];
      first_row_next[l] = first_row[l];
      second_next[l] = second[l];
      second_row_next[l] = second_row[l];
      third_next[l] = third[l];
      third_row_next[l] = third_row[l];

      if (left >= COUNT_BITS'(1)) begin
        if (pop[l]) begin
          first_next[l] = second[l];
          first_row_next[l] = second_row[l];
        end
      end else if (append) begin
        first_next[l] = res_slot_q;
        first_row_next[l] = res_row;
      end

      if (left >= COUNT_BITS'(2)) begin
        if (pop[l]) begin
          second_next[l] = third[l];
          second_row_next[l] = third_row[l];
        end
      end else if (append && left == COUNT_BITS'(1)) begin
        second_next[l] = res_slot_q;
        second_row_next[l] = res_row;
      end

      if (left >= COUNT_BITS'(3)) begin
        if (pop[l]) begin
          third_next[l] = fourth;
          third_row_next[l] = fourth_row;
        end
      end else if (append && left == COUNT_BITS'(2)) begin
        third_next[l] = res_slot_q;
        third_row_next[l] = res_row;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int l = 0; l < LISTS; l++) begin
        count[l] <= '0;
      end
      at_least_one <= '0;
      at_least_two <= '0;
      at_least_three <= '0;
      pop <= '0;
    end else begin
      for (int l = 0; l < LISTS; l++) begin
        count[l] <= count_next[l];
        at_least_one[l] <= count_next[l] >= COUNT_BITS'(1);
        at_least_two[l] <= count_next[l] >= COUNT_BITS'(2);
        at_least_three[l] <= count_next[l] >= COUNT_BITS'(3);
      end
      pop <= select;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int l = 0; l < LISTS; l++) begin
      first[l] <= first_next[l];
      first_row[l] <= first_row_next[l];
      second[l] <= second_next[l];
      second_row[l] <= second_row_next[l];
      third[l] <= third_next[l];
      third_row[l] <= third_row_next[l];
      if (res_write && res_list == 4'(l)) begin
        tail[l] <= res_slot_q;
      end
    end
  end

  // entries offered to the allocator
  assign miss_held = at_least_one[MISS_LIST];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      next_nonempty[b] = count_next[b] >= COUNT_BITS'(1);
      next_several[b] = count_next[b] >= COUNT_BITS'(2);
    end
  end

  always_comb begin
    for (int l = 0; l < LISTS; l++) begin
      head_valid[l] = pop[l] ? at_least_two[l] : at_least_one[l];
    end
    for (int b = 0; b < 8; b++) begin
      head_deep[b] = pop[b] ? at_least_three[b] : at_least_two[b];
      head_row[8*b +: 8] = pop[b] ? second_row[b] : first_row[b];
    end
  end

  // completion, three stages to the egress buffer
  // a list granted in the last cycle has its chosen slot at the head now,
  // so the slot is taken from the pop flops and the heads instead of
  // registering the select. The stage after it waits for the next-hop read
  // data, which are registered beside the banks.
  always_comb begin
    c1_valid = |pop;
    c1_slot = '0;
    for (int l = 0; l < LISTS; l++) begin
      c1_slot = c1_slot | ({SLOT_BITS{pop[l]}} & first[l]);
    end
    slot_data = '0;
    for (int s = 0; s < SLOTS; s++) begin
      slot_data = slot_data | ({52{chosen_slot == SLOT_BITS'(s)}} & {tag_mem[s], result_mem[s]});
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      chosen_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      chosen_valid <= c1_valid;
      out_valid <= chosen_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    logic [2:0] bank;

    bank = '0;
    for (int b = 0; b < 8; b++) begin
      bank = bank | ({3{pop[b]}} & 3'(b));
    end

    chosen_slot <= c1_slot;
    chosen_bank <= bank;
    chosen_read <= ~pop[MISS_LIST];
    out_slot <= chosen_slot;
    out_bank <= chosen_bank;
    out_read <= chosen_read;
    out_data <= slot_data;
  end

  // an engine result must land in a slot that is held; the check waits
  // for the first reset, since the state before it is arbitrary
  logic check_armed = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      check_armed <= 1'b1;
  end

  always_ff @(posedge core_clk) begin
    if (check_armed && rst_n && res_write) begin
      assert (busy[res_slot_q])
        else $error("engine result for slot %0d, which is free", res_slot_q);
    end
  end

endmodule
