module ilm_alloc (
  input  logic         core_clk,
  input  logic         rst_n,

  input  logic [35:0]  head_valid,
  input  logic [255:0] head_row,
  input  logic [3:0]   credit_ok,
  input  logic [7:0]   bank_block,

  output logic [35:0]  select,
  output logic [7:0]   bank_read,
  output logic [63:0]  bank_row
);

  localparam int FORCE_AGE = 4;
  localparam int OVERRIDE_AGE = 12;

  logic [2:0] start;
  logic [3:0] miss_age [4];

  logic [7:0] want [4];
  logic [7:0] row [4][8];
  logic [3:0] miss_valid;
  logic [3:0] top_want;
  logic [3:0] force_miss;
  logic [7:0] request [4];
  logic [7:0] rotated [4];
  logic [7:0] rotated_grant [4];
  logic [7:0] grant [4];
  logic [3:0] matched;
  logic [7:0] share [4];
  logic [3:0] shared;
  logic [7:0] share_pick [4];
  logic [3:0] miss_done;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      want[p] = head_valid[9*p +: 8];
      miss_valid[p] = head_valid[9*p + 8];
      for (int b = 0; b < 8; b++) begin
        row[p][b] = head_row[64*p + 8*b +: 8];
      end
    end
  end

  // miss completions
  // a waiting miss takes the pipeline's completion after FORCE_AGE cycles but
  // yields to the leading diagonal until OVERRIDE_AGE, so that neither a miss
  // nor a bank read can be held off for ever
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      top_want[p] = want[p][3'd0 - 3'(2 * p) - start];
      force_miss[p] = miss_valid[p] & credit_ok[p] & (miss_age[p] >= 4'(FORCE_AGE)) & (~top_want[p] | (miss_age[p] >= 4'(OVERRIDE_AGE)));
      request[p] = want[p] & ~bank_block & {8{credit_ok[p] & ~force_miss[p]}};
    end
  end

  // wavefront over the rotated request matrix
  // pipeline p sits two diagonals after pipeline p-1, so that the four share
  // a contended bank evenly as the columns rotate
  always_comb begin
    logic [3:0] row_free;
    logic [7:0] column_free;

    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < 8; c++) begin
        rotated[p][c] = request[p][3'(c) - start];
      end
    end

    row_free = '1;
    column_free = '1;
    for (int p = 0; p < 4; p++) begin
      rotated_grant[p] = '0;
    end
    for (int k = 0; k < 8; k++) begin
      for (int p = 0; p < 4; p++) begin
        logic [2:0] c;
        c = 3'(k - 2 * p);
        rotated_grant[p][c] = rotated[p][c] & row_free[p] & column_free[c];
        row_free[p] = row_free[p] & ~rotated_grant[p][c];
        column_free[c] = column_free[c] & ~rotated_grant[p][c];
      end
    end

    for (int p = 0; p < 4; p++) begin
      for (int b = 0; b < 8; b++) begin
        grant[p][b] = rotated_grant[p][3'(b) + start];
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

  // rotation and miss ages
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      start <= '0;
      for (int p = 0; p < 4; p++) begin
        miss_age[p] <= '0;
      end
    end else begin
      start <= start + 3'd1;
      for (int p = 0; p < 4; p++) begin
        if (miss_done[p] || !miss_valid[p]) begin
          miss_age[p] <= '0;
        end else if (miss_age[p] != 4'(OVERRIDE_AGE)) begin
          miss_age[p] <= miss_age[p] + 4'd1;
        end
      end
    end
  end

endmodule
