// Expansion lane: turns the new k bits of a hit into histogram vote words, oldest slot group first.
module vote_expand
  import dtt_pkg::*;
  import vote_pkg::*;
(
  input  logic       clk,
  input  logic [2:0] rst_tmr,
  input  logic       rst,

  // JOBS
  input  logic       job_push,
  input  vote_job_t  job_in,
  output logic       job_full,
  output logic [3:0] job_count,

  // VOTE PORT
  output logic       vote_valid,
  output vote_t      vote,
  input  logic       vote_ready,

  output logic       issued,
  output logic       dropped
);

  localparam int OUT_DEPTH = 8;

  // JOB QUEUE
  vote_job_t job_head;
  logic      job_empty;
  logic      job_pop;
  logic      job_lost;

  vote_fifo #(.WIDTH($bits(vote_job_t)), .DEPTH(8)) u_jobs (
    .clk       (clk),
    .rst       (rst),
    .push      (job_push),
    .push_data (job_in),
    .pop       (job_pop),
    .head      (job_head),
    .empty     (job_empty),
    .full      (job_full),
    .count     (job_count),
    .lost      (job_lost)
  );

  // SEQUENCER, one (slot group, position group) per cycle
  vote_job_t   job;
  logic        busy;
  logic [9:0]  group;
  logic [9:0]  group_last;
  logic [3:0]  pg_low;
  logic [3:0]  pg_high;
  logic        pg_second;
  logic        step;
  logic        last_step;
  logic        credit;
  logic [3:0]  out_count;
  logic        l1_valid;
  logic        l2_valid;

  logic [3:0]  k_high;
  logic [3:0]  k_low;
  logic [11:0] t0_first;
  logic [11:0] t0_last;
  logic [5:0]  col_low;
  logic [5:0]  col_high;

  always_comb begin
    k_high = '0;
    k_low  = '0;
    for (int k = 0; k < 16; k++)
      if (job_head.kmask[k]) k_high = 4'(k);
    for (int k = 15; k >= 0; k--)
      if (job_head.kmask[k]) k_low = 4'(k);
    t0_first = job_head.stamp - 12'(k_high);
    t0_last  = job_head.stamp - 12'(k_low);
    col_low  = (job_head.column == 6'd0)  ? 6'd0  : job_head.column - 6'd1;
    col_high = (job_head.column == 6'd63) ? 6'd63 : job_head.column + 6'd1;
  end

  // Credit is registered, to keep the sum off step and its wide fan-out. The count takes every
  // word of stage 2 as pushed, so a word with an empty mask can hold the lane for one cycle.
  logic [4:0] in_flight_next;

  assign in_flight_next = 5'(out_count) + 5'(l2_valid) - 5'(vote_ready && vote_valid)
                          + 5'(l1_valid) + 5'(step);

  always_ff @(posedge clk or posedge rst)
    if (rst) credit <= 1'b1;
    else     credit <= in_flight_next < 5'(OUT_DEPTH);

  assign step      = busy && credit;
  assign last_step = group == group_last && (pg_second || pg_low == pg_high);
  assign job_pop   = !job_empty && (!busy || (step && last_step));

  // The walk state is triplicated, because an upset group or group_last would otherwise
  // walk up to 1024 slot groups and fill the histogram with wrong votes.
  logic [29:0] walk_d;
  logic [29:0] walk_q;
  logic        walk_mismatch;

  always_comb begin
    walk_d = walk_q;
    if (job_pop) begin
      walk_d = {1'b1, 1'b0, col_low[5:2], col_high[5:2], t0_first[11:2], t0_last[11:2]};
    end else if (step) begin
      if (last_step)
        walk_d[29] = 1'b0;
      if (!pg_second && pg_low != pg_high) begin
        walk_d[28] = 1'b1;
      end else begin
        walk_d[28]    = 1'b0;
        walk_d[19:10] = group + 10'd1;
      end
    end
  end

  tmr_reg #(.WIDTH(30)) u_walk (
    .clk      (clk),
    .rst      (rst_tmr),
    .en       (1'b1),
    .d        (walk_d),
    .q        (walk_q),
    .mismatch (walk_mismatch)
  );

  assign {busy, pg_second, pg_low, pg_high, group, group_last} = walk_q;

  always_ff @(posedge clk)
    if (job_pop) job <= job_head;

  // STAGE 1, DRIFT CROSSING AND BIN RANGES PER SLOT
  logic [1:0]            l1_layer;
  logic [5:0]            l1_column;
  logic [11:0]           l1_stamp;
  logic [15:0]           l1_kmask;
  logic [111:0]          l1_entry;
  logic [9:0]            l1_group;
  logic [3:0]            l1_pg;

  always_ff @(posedge clk or posedge rst)
    if (rst) l1_valid <= 1'b0;
    else     l1_valid <= step;

  always_ff @(posedge clk)
    if (step) begin
      l1_layer  <= job.layer;
      l1_column <= job.column;
      l1_stamp  <= job.stamp;
      l1_kmask  <= job.kmask;
      l1_entry  <= job.entry;
      l1_group  <= group;
      l1_pg     <= pg_second ? pg_high : pg_low;
    end

  logic [3:0]                   k_on;
  logic [3:0][7:0][2:0]         lo;      // signed, per slot i and pair 4 lr + s
  logic [3:0][7:0][2:0]         hi;
  logic [3:0][2:0]              rel;     // bin 4 pg + q minus column, clamped to -2 .. 2

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [11:0] k;

      k = l1_stamp - {l1_group, 2'(i)};
      k_on[i] = k < 12'd16 && l1_kmask[k[3:0]];
      for (int p = 0; p < 8; p++) begin
        logic [13:0] field;
        logic signed [2:0] move;

        field = l1_entry[14 * p +: 14];
        move  = (p >= 4) ? 3'sd1 : -3'sd1;
        lo[i][p] = 3'(signed'(field[1:0]))  + ((k[4:0] >= field[6:2])  ? move : 3'sd0);
        hi[i][p] = 3'(signed'(field[8:7]))  + ((k[4:0] >= field[13:9]) ? move : 3'sd0);
      end
    end

    for (int q = 0; q < 4; q++) begin
      logic signed [7:0] diff;

      diff = signed'(8'({l1_pg, 2'(q)})) - signed'(8'(l1_column));
      if (diff < -8'sd2)     rel[q] = -3'sd2;
      else if (diff > 8'sd2) rel[q] = 3'sd2;
      else                   rel[q] = diff[2:0];
    end
  end

  // STAGE 2, MASK AND WORD
  logic                  l2_layer0;
  logic                  l2_layer1;
  logic [9:0]            l2_group;
  logic [3:0]            l2_pg;
  logic [3:0]            l2_k_on;
  logic [3:0][7:0][2:0]  l2_lo;
  logic [3:0][7:0][2:0]  l2_hi;
  logic [3:0][2:0]       l2_rel;

  always_ff @(posedge clk or posedge rst)
    if (rst) l2_valid <= 1'b0;
    else     l2_valid <= l1_valid;

  always_ff @(posedge clk)
    if (l1_valid) begin
      l2_layer0 <= l1_layer[0];
      l2_layer1 <= l1_layer[1];
      l2_group  <= l1_group;
      l2_pg     <= l1_pg;
      l2_k_on   <= k_on;
      l2_lo     <= lo;
      l2_hi     <= hi;
      l2_rel    <= rel;
    end

  vote_t       word;
  logic [63:0] mask;
  logic [6:0]  way_sum;

  always_comb begin
    for (int i = 0; i < 4; i++)
      for (int s = 0; s < 4; s++)
        for (int q = 0; q < 4; q++) begin
          logic hit_left;
          logic hit_right;

          hit_left  = signed'(l2_lo[i][s]) <= signed'(l2_rel[q])
                      && signed'(l2_rel[q]) <= signed'(l2_hi[i][s]);
          hit_right = signed'(l2_lo[i][4 + s]) <= signed'(l2_rel[q])
                      && signed'(l2_rel[q]) <= signed'(l2_hi[i][4 + s]);
          mask[16 * i + 4 * s + q] = l2_k_on[i] && (hit_left || hit_right);
        end

    // m = (G + 5 pg + 3 l[0]) mod 12
    way_sum = 7'(l2_group[3:0]) + {1'b0, l2_pg, 2'b00} + 7'(l2_pg) + (l2_layer0 ? 7'd3 : 7'd0);
    if (way_sum >= 7'd48) way_sum = way_sum - 7'd48;
    if (way_sum >= 7'd24) way_sum = way_sum - 7'd24;
    if (way_sum >= 7'd12) way_sum = way_sum - 7'd12;

    word.way  = {way_sum[3:0], l2_layer1};
    word.addr = {l2_group[3:0], l2_pg, l2_layer0};
    word.turn = l2_group[4];
    word.mask = mask;
  end

  // OUTPUT QUEUE
  logic       out_push;
  logic       out_empty;
  logic       out_full;
  logic [3:0] out_fill;

  assign out_push = l2_valid && mask != '0;

  vote_fifo #(.WIDTH($bits(vote_t)), .DEPTH(OUT_DEPTH)) u_out (
    .clk       (clk),
    .rst       (rst),
    .push      (out_push),
    .push_data (word),
    .pop       (vote_ready),
    .head      (vote),
    .empty     (out_empty),
    .full      (out_full),
    .count     (out_fill),
    .lost      (dropped)
  );

  assign out_count  = out_fill;
  assign vote_valid = !out_empty && !rst;
  assign issued     = vote_valid && vote_ready;

  wire unused = ^{job_lost, out_full, walk_mismatch, t0_first[1:0], t0_last[1:0], col_low[1:0], col_high[1:0],
                 l2_group[9:5]};

endmodule
