// Word builder: one vote word per cycle of the job's slot groups, oldest first, closed groups skipped.
module vote_build
  import dtt_pkg::*;
  import vote_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic [12:0]  cycle,          // {bx, ph}

  // JOB
  input  logic         load,
  input  vote_job_t    job_in,
  input  logic [113:0] entry_in,       // {bad, fixed, entry}, read in the first step only
  output logic         busy,
  output logic         ending,         // one step left, so the builder may take a job in this cycle

  // WORD, two cycles after its step
  output logic         vote_valid,
  output vote_t        vote,

  output logic [4:0]   skipped
);

  // JOB STATE
  vote_job_t    job;
  logic [8:0]   pending;
  logic         half;
  logic         first;
  logic [111:0] entry_q;
  logic [111:0] entry;
  logic         entry_bad;
  logic [2:0]   pg_low;
  logic [2:0]   pg_high;

  assign entry     = first ? entry_in[111:0] : entry_q;
  assign entry_bad = first && entry_in[113];

  // CUTOFF
  // A step in cycle n hands its word over in n + 2, so group g is closed when
  // n + 2 > 2 (base + 2 g) + 57, that is 4 g < n - 55 - 2 base. The margin n - 55 - 2 base is
  // kept for the next cycle, so that the closed groups come from a register.
  logic [12:0] margin;
  logic [12:0] margin_next;
  logic [8:0]  closed;
  logic [8:0]  closed_next;

  function automatic logic [8:0] closed_groups(input logic [12:0] m);
    logic [5:0]  m_sat;
    logic [8:0]  result;

    if (m[12])              m_sat = '0;
    else if (m[11:6] != '0) m_sat = '1;
    else                    m_sat = m[5:0];
    for (int g = 0; g < 9; g++) result[g] = m_sat > 6'(4 * g);
    return result;
  endfunction

  always_comb begin
    margin_next = load ? cycle + 13'd1 - 13'd55 - {job_in.base, 1'b0} : margin + 13'd1;
    closed_next = closed_groups(margin_next);
  end

  always_ff @(posedge clk) begin
    margin <= margin_next;
    closed <= closed_next;
  end

  // STEP
  logic [8:0] lowest_pending;
  logic [8:0] open;
  logic [8:0] pick;
  logic [3:0] group;
  logic       two_pg;
  logic       high;
  logic       step;
  logic       last;
  logic [8:0] pending_next;
  logic [4:0] skip_count;

  assign two_pg = pg_low != pg_high;
  assign open   = pending & ~closed;

  always_comb begin
    lowest_pending = pending & (~pending + 9'd1);
    pick           = open & (~open + 9'd1);
    group          = '0;
    for (int g = 0; g < 9; g++)
      if (pick[g]) group = 4'(g);

    skip_count = '0;
    for (int g = 0; g < 9; g++)
      if (pending[g] && closed[g]) skip_count = skip_count + (two_pg ? 5'd2 : 5'd1);
    if (half && (lowest_pending & closed) != '0) skip_count = skip_count - 5'd1;

    high = half && pick == lowest_pending;
    step = busy && open != '0 && !entry_bad;
    if (two_pg && !high) pending_next = open;
    else                 pending_next = open & ~pick;
    last = !step || pending_next == '0;
  end

  assign skipped = busy && !entry_bad ? skip_count : 5'd0;


  function automatic logic single(input logic [8:0] groups);
    return groups != '0 && (groups & (groups - 9'd1)) == '0;
  endfunction

  logic [8:0] load_pending;
  logic [2:0] load_pg_low;
  logic [2:0] load_pg_high;

  always_comb begin
    for (int g = 0; g < 9; g++) load_pending[g] = job_in.x[2 * g] | job_in.x[2 * g + 1];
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
      ending <= single(load_pending) && load_pg_low == load_pg_high;
    end else if (busy) begin
      busy   <= !last;
      first  <= 1'b0;
      ending <= !last && single(pending_next) && (!two_pg || (step && two_pg && !high));
    end

  always_ff @(posedge clk)
    if (load) begin
      job     <= job_in;
      pending <= load_pending;
      half    <= 1'b0;
      pg_low  <= load_pg_low;
      pg_high <= load_pg_high;
    end else if (busy) begin
      pending <= pending_next;
      half    <= step && two_pg && !high;
      if (first) entry_q <= entry;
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

  always_ff @(posedge clk or posedge rst)
    if (rst) s1_valid <= 1'b0;
    else     s1_valid <= step;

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
        logic signed [7:0] rel;

        s1_lo0[p] <= entry[14 * p +: 2];
        s1_hi0[p] <= entry[14 * p + 7 +: 2];
        rel = signed'(8'({pg, 3'(p)})) - signed'(8'(job.column));
        s1_offset[p] <= (rel >= -8'sd1 && rel <= 8'sd1) ? 2'(rel + 8'sd2) : 2'd0;
      end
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

  wire unused = entry_in[112];

endmodule
