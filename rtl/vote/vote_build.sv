// Word builder: one vote word per cycle of the job's slot groups, oldest first, closed groups skipped.
module vote_build
  import dtt_pkg::*;
  import vote_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // JOB
  input  logic         load,
  input  vote_job_t    job_in,
  input  logic [12:0]  margin_in,      // n + 1 - 55 - 2 base for a job loaded in cycle n
  input  logic [8:0]   closed_in,      // the groups closed at that margin
  input  logic [8:0]   pending_in,     // the job's slot groups
  input  logic         single_in,      // exactly one of them
  input  logic [113:0] entry_in,       // {bad, fixed, entry}, read in the first step only
  output logic         busy,
  output logic         ending,         // one step left, so the builder may take a job in this cycle

  // WORD, two cycles after its step
  output logic         vote_valid,
  output vote_t        vote,

  output logic [4:0]   skipped         // steps dropped at the cutoff, one cycle late
);

  // JOB STATE
  vote_job_t    job;
  logic [8:0]   pending;
  logic         half;
  logic         first;
  logic         two_pg;
  logic         bad;
  logic [111:0] entry_q;
  logic [111:0] entry;
  logic [2:0]   pg_low;
  logic [2:0]   pg_high;
  logic [1:0][7:0][1:0] offset;   // per position group (low, high) and bin

  assign entry = first ? entry_in[111:0] : entry_q;

  // CUTOFF
  // A step in cycle n hands its word over in n + 2, so group g is closed when
  // n + 2 > 2 (base + 2 g) + 57, that is 4 g < n - 55 - 2 base. The margin n - 55 - 2 base is
  // kept for the next cycle, so that the closed groups come from a register. They always form a
  // run from group 0 up.
  logic [12:0] margin;
  logic [12:0] margin_next;
  logic [8:0]  closed;

  assign margin_next = margin + 13'd1;

  always_ff @(posedge clk) begin
    margin <= load ? margin_in : margin_next;
    closed <= load ? closed_in : closed_groups(margin_next);
  end

  // STEP
  // The open groups are the pending ones above the closed run. The low position group of the
  // lowest pending group is done when half is set, and its high one is due unless that group has
  // closed.
  logic [8:0] open;
  logic [8:0] pick;
  logic [3:0] group;
  logic       high;
  logic       split;          // this step leaves the high position group of its group to come
  logic       step;
  logic       one_open;
  logic       two_open;
  logic [8:0] pending_next;
  logic [3:0] closed_count;

  always_comb begin
    logic [3:0] open_count;

    open       = pending & ~closed;
    pick       = open & (~open + 9'd1);
    group      = '0;
    for (int g = 0; g < 9; g++)
      if (pick[g]) group = 4'(g);
    open_count = '0;
    closed_count = '0;
    for (int g = 0; g < 9; g++) begin
      open_count   = open_count + 4'(open[g]);
      closed_count = closed_count + 4'(pending[g] && closed[g]);
    end
    one_open = open_count == 4'd1;
    two_open = open_count == 4'd2;

    high         = half && (pending & closed) == '0;
    split        = two_pg && !high;
    step         = busy && open != '0;
    pending_next = split ? open : open & ~pick;
  end

  // Skipped steps, counted from registers in the next cycle
  logic [3:0] skip_groups;
  logic       skip_half;
  logic       skip_two;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      skip_groups <= '0;
      skip_half   <= 1'b0;
    end else begin
      skip_groups <= busy ? closed_count : 4'd0;
      skip_half   <= busy && half && (pending & closed) != '0;
    end

  always_ff @(posedge clk) skip_two <= two_pg;

  assign skipped = (skip_two ? {skip_groups, 1'b0} : {1'b0, skip_groups}) - 5'(skip_half);

  logic [2:0] load_pg_low;
  logic [2:0] load_pg_high;

  // Offset of bin 8 pg + p from the column: 0 none, 1 column - 1, 2 column, 3 column + 1
  function automatic logic [7:0][1:0] bin_offsets(input logic [2:0] pg, input logic [5:0] column);
    logic [7:0][1:0] result;

    for (int p = 0; p < 8; p++) begin
      logic signed [7:0] rel;

      rel       = signed'(8'({pg, 3'(p)})) - signed'(8'(column));
      result[p] = (rel >= -8'sd1 && rel <= 8'sd1) ? 2'(rel + 8'sd2) : 2'd0;
    end
    return result;
  endfunction

  always_comb begin
    load_pg_low  = 3'((job_in.column == 6'd0 ? 6'd0 : job_in.column - 6'd1) >> 3);
    load_pg_high = 3'((job_in.column == 6'd63 ? 6'd63 : job_in.column + 6'd1) >> 3);
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      busy   <= 1'b0;
      first  <= 1'b0;
      ending <= 1'b0;
    end else if (load) begin
      busy   <= 1'b1;
      first  <= 1'b1;
      ending <= single_in && load_pg_low == load_pg_high;
    end else if (busy) begin
      busy   <= step && (split || !one_open);
      first  <= 1'b0;
      ending <= step && (split ? one_open : !two_pg && two_open);
    end

  always_ff @(posedge clk)
    if (load) begin
      job     <= job_in;
      pending <= pending_in;
      half    <= 1'b0;
      pg_low  <= load_pg_low;
      pg_high <= load_pg_high;
      offset  <= '{bin_offsets(load_pg_high, job_in.column), bin_offsets(load_pg_low, job_in.column)};
      two_pg  <= load_pg_low != load_pg_high;
    end else if (busy) begin
      pending <= pending_next;
      half    <= step && split;
      if (first) begin
        entry_q <= entry;
        bad     <= entry_in[113];
      end
    end

  // STAGE 1, DRIFT CROSSINGS AGAINST THE TABLE'S MOVE POINTS
  logic            s1_valid;
  logic [1:0]      s1_on;
  logic [1:0][7:0] s1_lo_moved;
  logic [1:0][7:0] s1_hi_moved;
  logic [7:0][1:0] s1_lo0;
  logic [7:0][1:0] s1_hi0;
  logic [5:0]      s1_group;      // t0g[6:1]
  logic [2:0]      s1_pg;
  logic [1:0]      s1_layer;
  logic [7:0][1:0] s1_offset;     // per bin p: 0 none, 1 column - 1, 2 column, 3 column + 1

  // A job whose entry is uncorrectable steps as usual but hands over no word.
  always_ff @(posedge clk or posedge rst)
    if (rst) s1_valid <= 1'b0;
    else     s1_valid <= step && !(first ? entry_in[113] : bad);

  always_ff @(posedge clk)
    if (step) begin
      logic [2:0] pg;

      pg = high ? pg_high : pg_low;
      for (int i = 0; i < 2; i++) begin
        logic [3:0] k;

        k        = 4'((job.even ? 5'd16 : 5'd15) - {group, 1'b0} - 5'(i));
        s1_on[i] <= job.x[2 * group + i];
        for (int p = 0; p < 8; p++) begin
          s1_lo_moved[i][p] <= {1'b0, k} >= entry[14 * p + 2 +: 5];
          s1_hi_moved[i][p] <= {1'b0, k} >= entry[14 * p + 9 +: 5];
        end
      end
      for (int p = 0; p < 8; p++) begin
        s1_lo0[p] <= entry[14 * p +: 2];
        s1_hi0[p] <= entry[14 * p + 7 +: 2];
      end
      s1_offset <= offset[high];
      s1_group <= job.base[6:1] + 6'(group);
      s1_pg    <= pg;
      s1_layer <= job.layer;
    end

  // STAGE 2, MASK, WAY AND ADDRESS
  logic [63:0] mask;
  logic [4:0]  g5;
  logic [2:0]  way_low;

  always_comb begin
    for (int i = 0; i < 2; i++)
      for (int s = 0; s < 4; s++) begin
        logic [2:0] reach;    // column - 1, column, column + 1

        for (int r = 0; r < 3; r++) begin
          reach[r] = 1'b0;
          for (int lr = 0; lr < 2; lr++) begin
            logic signed [2:0] lo;
            logic signed [2:0] hi;
            logic signed [2:0] move;

            move = (lr == 1) ? 3'sd1 : -3'sd1;
            lo = 3'(signed'(s1_lo0[4 * lr + s])) + (s1_lo_moved[i][4 * lr + s] ? move : 3'sd0);
            hi = 3'(signed'(s1_hi0[4 * lr + s])) + (s1_hi_moved[i][4 * lr + s] ? move : 3'sd0);
            if (lo <= signed'(3'(r - 1)) && signed'(3'(r - 1)) <= hi) reach[r] = 1'b1;
          end
        end
        for (int p = 0; p < 8; p++)
          mask[32 * i + 8 * s + p] = s1_on[i] && s1_offset[p] != 2'd0 && reach[s1_offset[p] - 2'd1];
      end

    g5      = s1_group[4:0];
    way_low = 3'({s1_pg[0], 2'b00}) + 3'(s1_layer) + {g5[1:0], 1'b0} + {s1_pg[2:1], 1'b0} + 3'(s1_pg[2:1]);
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) vote_valid <= 1'b0;
    else     vote_valid <= s1_valid && mask != '0;

  always_ff @(posedge clk)
    if (s1_valid) begin
      vote.way  <= {s1_pg[1] ^ g5[0], way_low};
      vote.addr <= {g5, s1_pg[2]};
      vote.turn <= s1_group[5];
      vote.mask <= mask;
    end

  wire unused = ^{entry_in[112], job.column};

endmodule
