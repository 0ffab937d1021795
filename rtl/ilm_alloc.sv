module ilm_alloc #(
  parameter int EGRESS_DEPTH = 6
) (
  input  logic         core_clk,
  input  logic         rst_n,

  input  logic [35:0]  head_valid,
  input  logic [31:0]  head_deep,
  input  logic [3:0]   miss_held,
  input  logic [255:0] head_row,
  input  logic [31:0]  next_nonempty,
  input  logic [31:0]  next_several,
  input  logic [3:0]   freed,
  input  logic [7:0]   bank_block,

  output logic [35:0]  select,
  output logic [7:0]   bank_read,
  output logic [63:0]  bank_row
);

  localparam int FORCE_AGE = 4;
  localparam int OVERRIDE_AGE = 12;
  localparam int FRAMES = 32;
  localparam int CREDIT_BITS = $clog2(EGRESS_DEPTH + 1);

  // row r of the wavefront in group g serves pipeline ROW_PIPE[g][r]. The
  // four orders form a Latin square that is not a plain rotation, so that
  // the turn of a pipeline without credit is spread over the other three
  // instead of falling to its successor.
  localparam int ROW_PIPE [4][4] = '{'{0, 1, 2, 3}, '{1, 3, 0, 2}, '{2, 0, 3, 1}, '{3, 2, 1, 0}};
  localparam int PIPE_ROW [4][4] = '{'{0, 1, 2, 3}, '{2, 0, 3, 1}, '{1, 3, 0, 2}, '{3, 2, 1, 0}};

  logic [FRAMES-1:0] frame;
  logic [FRAMES-1:0] frame_next;
  logic [FRAMES-1:0] frame_in;
  logic [FRAMES-1:0] frame_out;
  logic [3:0]        rotation;
  logic [3:0]        rotation_next;
  logic              group_start;
  logic [3:0]        miss_age [4];
  logic [3:0]        miss_age_now [4];
  logic [3:0]        miss_done_q;

  logic [CREDIT_BITS-1:0] credit [4];
  logic [CREDIT_BITS-1:0] credit_next [4];
  logic [3:0] credit_one;
  logic [3:0] credit_two;
  logic [3:0] started;
  logic [3:0] credit_ok;

  logic [7:0] want [4];
  logic [7:0] deep [4];
  logic [7:0] row [4][8];
  logic [3:0] miss_valid;
  logic [3:0] miss_waiting;
  logic [3:0] miss_override;
  logic [3:0] force_rotated;
  logic [3:0] lead_want;
  logic [3:0] force_miss;
  logic [3:0] row_ok_rotated;
  logic [7:0] column_ok_rotated;
  logic [7:0] nonempty_rotated [4];
  logic [7:0] several_rotated [4];
  logic [7:0] pop_rotated [4];
  logic [7:0] pop_rotated_next [4];
  logic [7:0] popped [4];
  logic [7:0] regrouped [4];
  logic [7:0] moved [4];
  logic [7:0] want_rotated [4];
  logic [7:0] held_rotated [4];
  logic [7:0] deep_rotated [4];
  logic [7:0] first_pass_next [4];
  logic [7:0] first_pass_q [4];
  logic [7:0] first_pass [4];
  logic [7:0] rotated_grant [4];
  logic [7:0] column_granted;
  logic [3:0] row_matched;
  logic [7:0] grant [4];
  logic [3:0] matched;
  logic [7:0] share [4];
  logic [3:0] shared;
  logic [7:0] share_pick [4];
  logic [3:0] miss_done;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      want[p] = head_valid[9*p +: 8];
      deep[p] = head_deep[8*p +: 8];
      miss_valid[p] = head_valid[9*p + 8];
      for (int b = 0; b < 8; b++) begin
        row[p][b] = head_row[64*p + 8*b +: 8];
      end
    end
  end

  // egress credits
  // each pipeline's credits are counted here, beside the wavefront, from
  // the freed pulses that the egress registers as results leave. A
  // completion started in the last cycle is taken off one cycle late, so
  // that the select only reaches the started flops.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      credit_next[p] = credit[p] - CREDIT_BITS'(started[p]) + CREDIT_BITS'(freed[p]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      started <= '0;
      credit_one <= '1;
      credit_two <= '1;
      for (int p = 0; p < 4; p++) begin
        credit[p] <= CREDIT_BITS'(EGRESS_DEPTH);
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        started[p] <= matched[p] | shared[p] | miss_done[p];
        credit[p] <= credit_next[p];
        credit_one[p] <= credit_next[p] != '0;
        credit_two[p] <= credit_next[p] >= CREDIT_BITS'(2);
      end
    end
  end

  assign credit_ok = (started & credit_two) | (~started & credit_one);

  // priority frames
  // frame f is a one-hot ring: the wavefront starts its diagonals at bank
  // f mod 8 and takes its row order from group f / 8, so the diagonal start
  // moves every cycle and the row order every eight cycles. The rotation
  // register holds f / 8 as one-hot, and the copies of the ring split its
  // fan-out between the request and the grant multiplexers.
  assign frame_next = {frame[FRAMES-2:0], frame[FRAMES-1]};

  always_comb begin
    group_start = 1'b0;
    for (int j = 0; j < 4; j++) begin
      rotation_next[j] = |frame_next[8*j +: 8];
      group_start = group_start | frame_next[8*j];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      frame <= FRAMES'(1);
      frame_in <= FRAMES'(1);
      frame_out <= FRAMES'(1);
      rotation <= 4'b0001;
    end else begin
      frame <= frame_next;
      frame_in <= frame_next;
      frame_out <= frame_next;
      rotation <= rotation_next;
    end
  end

  // list state in the rotated frame
  // the lists' next state is rotated into the next cycle's frame and
  // registered, so the wavefront reads its requests straight from flops.
  // The pops of the last cycle are kept rotated as well, moved by one
  // column. They cover every pipeline that could have joined a shared
  // read, whether it did or not (the row compare is left out), which can
  // only hide a one-entry list from the wavefront for a cycle.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int r = 0; r < 4; r++) begin
        nonempty_rotated[r] <= '0;
        several_rotated[r] <= '0;
        pop_rotated[r] <= '0;
      end
    end else begin
      for (int r = 0; r < 4; r++) begin
        for (int c = 0; c < 8; c++) begin
          logic nonempty;
          logic several;

          nonempty = 1'b0;
          several = 1'b0;
          for (int f = 0; f < FRAMES; f++) begin
            nonempty = nonempty | (frame_next[f] & next_nonempty[8*ROW_PIPE[f/8][r] + (c + f) % 8]);
            several = several | (frame_next[f] & next_several[8*ROW_PIPE[f/8][r] + (c + f) % 8]);
          end
          nonempty_rotated[r][c] <= nonempty;
          several_rotated[r][c] <= several;
        end
        pop_rotated[r] <= pop_rotated_next[r];
      end
    end
  end

  always_comb begin
    column_granted = rotated_grant[0] | rotated_grant[1] | rotated_grant[2] | rotated_grant[3];
    for (int r = 0; r < 4; r++) begin
      row_matched[r] = |rotated_grant[r];
    end

    for (int r = 0; r < 4; r++) begin
      popped[r] = rotated_grant[r] | (column_granted & held_rotated[r] & {8{row_ok_rotated[r] & ~row_matched[r]}});
    end

    // at a group start each row takes the row that served the same
    // pipeline in the last group
    for (int r = 0; r < 4; r++) begin
      regrouped[r] = '0;
      for (int j = 0; j < 4; j++) begin
        regrouped[r] = regrouped[r] | ({8{rotation[j]}} & popped[PIPE_ROW[j][ROW_PIPE[(j + 1) % 4][r]]]);
      end
      moved[r] = group_start ? regrouped[r] : popped[r];
      pop_rotated_next[r] = {moved[r][0], moved[r][7:1]};
    end

    for (int r = 0; r < 4; r++) begin
      want_rotated[r] = (pop_rotated[r] & several_rotated[r]) | (~pop_rotated[r] & nonempty_rotated[r]);
    end
  end

  // held lists, deep requests and bank blocks in the rotated frame
  // the held lists only mark the pipelines that may join a shared read, so
  // they are off the wavefront's path
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 8; c++) begin
        held_rotated[r][c] = 1'b0;
        deep_rotated[r][c] = 1'b0;
        for (int f = 0; f < FRAMES; f++) begin
          held_rotated[r][c] = held_rotated[r][c] | (frame_in[f] & want[ROW_PIPE[f/8][r]][(c + f) % 8]);
          deep_rotated[r][c] = deep_rotated[r][c] | (frame_next[f] & deep[ROW_PIPE[f/8][r]][(c + f) % 8]);
        end
      end
    end
    for (int c = 0; c < 8; c++) begin
      column_ok_rotated[c] = 1'b0;
      for (int f = 0; f < FRAMES; f++) begin
        column_ok_rotated[c] = column_ok_rotated[c] | (frame_in[f] & ~bank_block[(c + f) % 8]);
      end
    end
  end

  // wants on the leading diagonal of the next frame
  // they are one cycle old when used, which only shifts a forced miss
  // completion by a cycle, and they keep the force out of the first
  // diagonal of the second pass
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lead_want <= '0;
    end else begin
      for (int r = 0; r < 4; r++) begin
        logic wanted;

        wanted = 1'b0;
        for (int f = 0; f < FRAMES; f++) begin
          wanted = wanted | (frame_next[f] & want[ROW_PIPE[f/8][r]][(r + f) % 8]);
        end
        lead_want[r] <= wanted;
      end
    end
  end

  // miss completions
  // a waiting miss takes the pipeline's completion after FORCE_AGE cycles but
  // yields to the leading diagonal until OVERRIDE_AGE, so that neither a miss
  // nor a bank read can be held off for ever
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      miss_age_now[p] = miss_done_q[p] ? 4'd0 : miss_age[p];
      miss_waiting[p] = miss_held[p] & credit_ok[p] & (miss_age_now[p] >= 4'(FORCE_AGE));
      miss_override[p] = miss_age_now[p] >= 4'(OVERRIDE_AGE);
    end

    for (int r = 0; r < 4; r++) begin
      logic waiting;
      logic override;
      logic credit_row;

      waiting = 1'b0;
      override = 1'b0;
      credit_row = 1'b0;
      for (int j = 0; j < 4; j++) begin
        waiting = waiting | (rotation[j] & miss_waiting[ROW_PIPE[j][r]]);
        override = override | (rotation[j] & miss_override[ROW_PIPE[j][r]]);
        credit_row = credit_row | (rotation[j] & credit_ok[ROW_PIPE[j][r]]);
      end
      force_rotated[r] = waiting & (~lead_want[r] | override);
      row_ok_rotated[r] = credit_row & ~force_rotated[r];
    end

    for (int p = 0; p < 4; p++) begin
      force_miss[p] = 1'b0;
      for (int j = 0; j < 4; j++) begin
        force_miss[p] = force_miss[p] | (rotation[j] & force_rotated[PIPE_ROW[j][p]]);
      end
    end
  end

  // first pass, one cycle ahead
  // the first pass over the banks with two or more pending slots is built
  // in the cycle before its grants are used, in the next cycle's frame,
  // because two passes in series do not fit one cycle. A bank that held two
  // pending slots still holds one after the grant of the cycle between, so
  // only the pipeline's credit and the bank's block are checked when it is
  // used.
  always_comb begin
    logic [3:0] row_free;
    logic [7:0] column_free;

    row_free = '1;
    column_free = '1;
    for (int r = 0; r < 4; r++) begin
      first_pass_next[r] = '0;
    end

    for (int k = 0; k < 8; k++) begin
      for (int r = 0; r < 4; r++) begin
        logic [2:0] c;
        logic       taken;

        c = 3'(r + k);
        taken = deep_rotated[r][c] & row_free[r] & column_free[c];
        first_pass_next[r][c] = taken;
        row_free[r] = row_free[r] & ~taken;
        column_free[c] = column_free[c] & ~taken;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int r = 0; r < 4; r++) begin
        first_pass_q[r] <= '0;
      end
    end else begin
      for (int r = 0; r < 4; r++) begin
        first_pass_q[r] <= first_pass_next[r];
      end
    end
  end

  // second pass over the rows and columns left free
  always_comb begin
    logic [3:0] row_free;
    logic [7:0] column_free;

    for (int r = 0; r < 4; r++) begin
      first_pass[r] = first_pass_q[r] & column_ok_rotated & {8{row_ok_rotated[r]}};
      row_free[r] = row_ok_rotated[r] & ~|first_pass[r];
    end
    column_free = column_ok_rotated & ~(first_pass[0] | first_pass[1] | first_pass[2] | first_pass[3]);

    for (int r = 0; r < 4; r++) begin
      rotated_grant[r] = first_pass[r];
    end

    for (int k = 0; k < 8; k++) begin
      for (int r = 0; r < 4; r++) begin
        logic [2:0] c;
        logic       taken;

        c = 3'(r + k);
        taken = want_rotated[r][c] & row_free[r] & column_free[c];
        rotated_grant[r][c] = rotated_grant[r][c] | taken;
        row_free[r] = row_free[r] & ~taken;
        column_free[c] = column_free[c] & ~taken;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int b = 0; b < 8; b++) begin
        grant[p][b] = 1'b0;
        for (int f = 0; f < FRAMES; f++) begin
          grant[p][b] = grant[p][b] | (frame_out[f] & rotated_grant[PIPE_ROW[f/8][p]][(b - f % 8 + 8) % 8]);
        end
      end
    end
  end

  // shared reads for pipelines left unmatched
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      matched[q] = |grant[q];
      for (int b = 0; b < 8; b++) begin
        logic same;
        same = 1'b0;
        for (int p = 0; p < 4; p++) begin
          if (p != q) begin
            same = same | (grant[p][b] & (row[p][b] == row[q][b]));
          end
        end
        share[q][b] = same & want[q][b] & credit_ok[q] & ~force_miss[q] & ~matched[q];
      end
      shared[q] = |share[q];
    end
  end

  // one completion a pipeline, as a one-hot list select
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      logic taken;
      taken = 1'b0;
      for (int b = 0; b < 8; b++) begin
        share_pick[q][b] = share[q][b] & ~taken;
        taken = taken | share[q][b];
      end
      miss_done[q] = miss_valid[q] & credit_ok[q] & (force_miss[q] | (~matched[q] & ~shared[q]));
      select[9*q +: 8] = grant[q] | share_pick[q];
      select[9*q + 8] = miss_done[q];
    end
  end

  // bank addresses
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_read[b] = 1'b0;
      bank_row[8*b +: 8] = '0;
      for (int p = 0; p < 4; p++) begin
        bank_read[b] = bank_read[b] | grant[p][b];
        bank_row[8*b +: 8] = bank_row[8*b +: 8] | ({8{grant[p][b]}} & row[p][b]);
      end
    end
  end

  // miss ages
  // the age restarts from the registered completion, so that the late
  // completion only reaches a plain flop. A miss that completed in the last
  // cycle has no age, which lets the forced miss use the list's own flop.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      miss_done_q <= '0;
      for (int p = 0; p < 4; p++) begin
        miss_age[p] <= '0;
      end
    end else begin
      miss_done_q <= miss_done;
      for (int p = 0; p < 4; p++) begin
        if (!miss_valid[p]) begin
          miss_age[p] <= '0;
        end else if (miss_age_now[p] != 4'(OVERRIDE_AGE)) begin
          miss_age[p] <= miss_age_now[p] + 4'd1;
        end else begin
          miss_age[p] <= miss_age_now[p];
        end
      end
    end
  end

endmodule
