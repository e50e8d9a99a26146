// Superlayer matching, primitive construction and ranking for one crossing.
module corr_match
  import dtt_pkg::*;
(
  input  logic           clk,
  input  logic           ph,
  input  logic [11:0]    match_window,

  input  segment_t [1:0] seg,             // rank 0 in phase 1, rank 1 in phase 0
  input  logic [1:0]     present [2],     // [sl][rank], crossing bx - 46, phase 0

  output primitive_t     prim0,           // crossing bx - 46, phase 1
  output primitive_t     prim1,
  output logic [1:0]     valid,
  output logic [1:0]     match_count,     // phase 0
  output logic [1:0]     beyond_count
);

  localparam int ZSEP_PRED = 5730;   // superlayer separation in u
  localparam int ZSEP_TAN  = 5856;   // 2^16 * 512 / 5730

  // SEGMENT PRODUCTS
  // (tan0 + tan1) * 5730 and (x1 - x0) * 5856 are formed from products of
  // single segments, so each segment goes to the multipliers in the cycle it
  // arrives and rank 1 needs no stage before them. The rank of the arrival is
  // !ph, and both superlayers arrive together.
  logic [2:0]         hits_q    [2][2];
  logic [15:0]        x_ref_q   [2][2];
  logic [10:0]        tan_q     [2][2];
  logic [15:0]        chi2_q    [2][2];
  logic signed [24:0] tan_part  [2][2];
  logic [28:0]        x_part    [2][2];

  always_ff @(posedge clk)
    for (int sl = 0; sl < 2; sl++) begin
      hits_q[sl][!ph]   <= seg[sl].hits;
      x_ref_q[sl][!ph]  <= seg[sl].x_ref;
      tan_q[sl][!ph]    <= seg[sl].tan;
      chi2_q[sl][!ph]   <= seg[sl].chi2;
      tan_part[sl][!ph] <= 25'(signed'(seg[sl].tan) * 25'(ZSEP_PRED));
      x_part[sl][!ph]   <= 29'(seg[sl].x_ref * 29'(ZSEP_TAN));
    end

  // PAIR TERMS, phase 1
  // Pair p = 2 a + b joins superlayer-0 rank a and superlayer-1 rank b.
  logic signed [24:0] pred_prod [4];
  logic signed [30:0] tan_prod  [4];
  logic signed [17:0] diff_q    [4];

  always_comb
    for (int p = 0; p < 4; p++) begin
      pred_prod[p] = tan_part[0][p / 2] + tan_part[1][p % 2];
      tan_prod[p]  = signed'({2'b00, x_part[1][p % 2]}) - signed'({2'b00, x_part[0][p / 2]});
      diff_q[p]    = signed'({2'b00, x_ref_q[1][p % 2]}) - signed'({2'b00, x_ref_q[0][p / 2]});
    end

  // MATCH WINDOW
  // The residual fits in 18 bits. Only residuals within one 4096 step of zero
  // can be inside the 12-bit window, so each edge is a 12-bit carry.
  logic [3:0] fits;

  always_comb
    for (int p = 0; p < 4; p++) begin
      logic signed [17:0] residual;
      logic        small_pos;
      logic        small_neg;
      logic        below_high;
      logic        above_low;
      logic [11:0] sum_unused;
      logic [11:0] diff_unused;

      residual  = diff_q[p] - 18'(pred_prod[p] >>> 10);
      small_pos = residual[17:12] == '0;
      small_neg = residual[17:12] == '1;
      {above_low, sum_unused}   = {1'b0, residual[11:0]} + {1'b0, match_window};
      {below_high, diff_unused} = {1'b0, match_window} - {1'b0, residual[11:0]};
      fits[p] = (small_pos && !below_high) || (small_neg && above_low);
    end

  // RANKING
  // A segment has 3 or 4 hits, so a pair (6 to 8) always ranks before a
  // single segment and only pairs 0 and 3, pairs 1 and 2 and the six pairs of
  // single segments are compared. Equal keys go to the lower candidate.
  logic [3:0]  pair_high;              // superlayer 0 has the larger chi2
  logic [19:0] pair_key [4];           // {~hit count, larger chi2}
  logic [18:0] single_key [4];         // {~hits, chi2}, candidates 4 to 7
  logic [7:0]  ahead_of;               // pairs 0-3 and 1-2, then singles 4-5 4-6 4-7 5-6 5-7 6-7

  // The carry of {b, 1} + {~a, 1} is set when a <= b, one chain per compare.
  function automatic logic pair_ahead(input logic [19:0] a, input logic [19:0] b);
    logic [20:0] sum_unused;
    logic        carry;

    {carry, sum_unused} = {1'b0, b, 1'b1} + {1'b0, ~a, 1'b1};
    return carry;
  endfunction

  function automatic logic single_ahead(input logic [18:0] a, input logic [18:0] b);
    logic [19:0] sum_unused;
    logic        carry;

    {carry, sum_unused} = {1'b0, b, 1'b1} + {1'b0, ~a, 1'b1};
    return carry;
  endfunction

  function automatic logic chi2_above(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] sum_unused;
    logic        carry;

    {carry, sum_unused} = {1'b0, b, 1'b1} + {1'b0, ~a, 1'b1};
    return !carry;
  endfunction

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [15:0] chi2_a;
      logic [15:0] chi2_b;

      chi2_a       = chi2_q[0][p / 2];
      chi2_b       = chi2_q[1][p % 2];
      pair_high[p] = chi2_above(chi2_a, chi2_b);
      pair_key[p]  = {~(4'(hits_q[0][p / 2]) + 4'(hits_q[1][p % 2])), pair_high[p] ? chi2_a : chi2_b};
    end
    for (int r = 0; r < 2; r++) begin
      single_key[r]     = {~hits_q[0][r], chi2_q[0][r]};
      single_key[2 + r] = {~hits_q[1][r], chi2_q[1][r]};
    end

    ahead_of[0] = pair_ahead(pair_key[0], pair_key[3]);
    ahead_of[1] = pair_ahead(pair_key[1], pair_key[2]);
    ahead_of[2] = single_ahead(single_key[0], single_key[1]);
    ahead_of[3] = single_ahead(single_key[0], single_key[2]);
    ahead_of[4] = single_ahead(single_key[0], single_key[3]);
    ahead_of[5] = single_ahead(single_key[1], single_key[2]);
    ahead_of[6] = single_ahead(single_key[1], single_key[3]);
    ahead_of[7] = single_ahead(single_key[2], single_key[3]);
  end

  // CANDIDATE FIELDS
  function automatic logic [7:0] chi2_field(input logic [11:0] chi2_high);   // chi2[15:4]
    return chi2_high[11:8] != '0 ? 8'hff : chi2_high[7:0];
  endfunction

  function automatic logic [10:0] tan_saturate(input logic signed [30:0] product);
    logic signed [14:0] value;

    value = 15'((product + 31'sd32768) >>> 16);
    if (value[14:10] == '0 || value[14:10] == '1) return value[10:0];
    return value[14] ? 11'h400 : 11'h3ff;
  endfunction

  // Candidates 0 to 3 are the pairs, 4 and 5 superlayer 0 alone, 6 and 7
  // superlayer 1 alone.
  primitive_t candidate [8];

  always_comb
    for (int p = 0; p < 4; p++) begin
      logic [11:0] chi2_high;

      chi2_high = pair_high[p] ? chi2_q[0][p / 2][15:4] : chi2_q[1][p % 2][15:4];
      candidate[p] = '{sl_mask: 2'b11, hits_m1: hits_q[0][p / 2] + hits_q[1][p % 2] - 3'd1,
                       position: 16'((17'(x_ref_q[0][p / 2]) + 17'(x_ref_q[1][p % 2])) >> 1),
                       tan: tan_saturate(tan_prod[p]), chi2: chi2_field(chi2_high)};
      candidate[4 + p] = '{sl_mask: p < 2 ? 2'b01 : 2'b10, hits_m1: hits_q[p / 2][p % 2] - 3'd1,
                           position: x_ref_q[p / 2][p % 2], tan: tan_q[p / 2][p % 2],
                           chi2: chi2_field(chi2_q[p / 2][p % 2][15:4])};
    end

  // Everything that does not depend on the ghost flags is registered at the
  // end of phase 1, when rank 0 of the next crossing overwrites its copies.
  logic [3:0]  fits_r;
  logic [7:0]  ahead_r;
  primitive_t  candidate_r [8];

  always_ff @(posedge clk)
    if (ph) begin
      fits_r      <= fits;
      ahead_r     <= ahead_of;
      candidate_r <= candidate;
    end

  // GREEDY ASSIGNMENT, phase 0
  // Superlayer-0 segments go in rank order and take the first free
  // superlayer-1 segment that fits.
  logic [3:0] pair_used;
  logic [1:0] taken;

  always_comb begin
    pair_used = '0;
    taken     = '0;
    for (int a = 0; a < 2; a++)
      if (present[0][a])
        for (int b = 0; b < 2; b++)
          if (present[1][b] && !taken[b] && fits_r[2 * a + b] && pair_used[2 * a +: 2] == '0) begin
            pair_used[2 * a + b] = 1'b1;
            taken[b] = 1'b1;
          end
  end

  // Candidates that share a segment never exist together.
  logic [7:0] exists;

  always_comb begin
    exists[3:0] = pair_used;
    exists[4]   = present[0][0] && pair_used[1:0] == '0;
    exists[5]   = present[0][1] && pair_used[3:2] == '0;
    exists[6]   = present[1][0] && !taken[0];
    exists[7]   = present[1][1] && !taken[1];
  end

  // BEST TWO
  logic [7:0] first;
  logic [7:0] second;
  logic [1:0] pair_count;
  logic [2:0] total;

  always_comb begin
    logic [1:0] ahead [8];
    logic [1:0] single_wins [4];

    pair_count = 2'($countones(exists[3:0]));
    total      = 3'($countones(exists));

    ahead[0] = {1'b0, exists[3] && !ahead_r[0]};
    ahead[3] = {1'b0, exists[0] && ahead_r[0]};
    ahead[1] = {1'b0, exists[2] && !ahead_r[1]};
    ahead[2] = {1'b0, exists[1] && ahead_r[1]};

    // singles ahead of each single
    single_wins[0] = 2'(exists[5] && !ahead_r[2]) + 2'(exists[6] && !ahead_r[3]) + 2'(exists[7] && !ahead_r[4]);
    single_wins[1] = 2'(exists[4] && ahead_r[2]) + 2'(exists[6] && !ahead_r[5]) + 2'(exists[7] && !ahead_r[6]);
    single_wins[2] = 2'(exists[4] && ahead_r[3]) + 2'(exists[5] && ahead_r[5]) + 2'(exists[7] && !ahead_r[7]);
    single_wins[3] = 2'(exists[4] && ahead_r[4]) + 2'(exists[5] && ahead_r[6]) + 2'(exists[6] && ahead_r[7]);
    for (int s = 0; s < 4; s++) ahead[4 + s] = pair_count + single_wins[s];

    for (int i = 0; i < 8; i++) begin
      first[i]  = exists[i] && ahead[i] == 2'd0;
      second[i] = exists[i] && ahead[i] == 2'd1;
    end
  end

  // The choice is registered and the primitives are selected in phase 1, the
  // cycle of frame_valid, which takes the multiplexer out of the longest path.
  // The candidates are rewritten only at the end of that cycle.
  logic [7:0] first_r;
  logic [7:0] second_r;

  always_ff @(posedge clk)
    if (!ph) begin
      first_r  <= first;
      second_r <= second;
    end

  always_comb begin
    prim0 = '0;
    prim1 = '0;
    for (int i = 0; i < 8; i++) begin
      if (first_r[i])  prim0 |= candidate_r[i];
      if (second_r[i]) prim1 |= candidate_r[i];
    end
  end

  assign valid        = {|second_r, |first_r};
  assign match_count  = 2'($countones(pair_used));
  assign beyond_count = total > 3'd2 ? 2'(total - 3'd2) : 2'd0;

endmodule
