// Streaming peak search over a slot group of two slots, keeping the first two peaks of each slot in position order.
module seg_peak
  import dtt_pkg::*;
  import fit_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic [11:0]                bx,
  input  logic                       ph,
  input  logic [2:0]                 threshold,

  input  logic [N_WAY-1:0]      scan_valid,
  input  scan_word_t [N_WAY-1:0] scan,

  output logic                       cand_valid,   // candidate 2 i + rank in cycle s + 9 + 2 i + rank
  output candidate_t                 cand,

  output logic                       evt_extra,    // one pulse per peak beyond two in a slot
  output logic                       evt_stray
);

  // EXPECTED WORDS OF THE NEXT CYCLE
  // Scan cycle k of group t0g delivers its words in cycle 2 t0g + 63 + k, so every cycle
  // expects exactly one (t0g, k). The word of pg 2k + pg0 and layer l is on way
  // 8 ((k + G) mod 2) + ((4 pg0 + l + r) mod 8), with r = (2 G + 3 k) mod 8.
  localparam int FIRST_WORD = 2 * SCAN_BX_OFFSET + 3;

  typedef struct packed {
    logic [11:0] t0g;
    logic [1:0]  step;
  } tag_t;

  logic [12:0] cycle_next;
  logic [2:0]  turn_next;
  logic        half_next;
  tag_t        tag_next;

  assign cycle_next = {bx, ph} + 13'd1 - 13'(FIRST_WORD);
  assign tag_next   = '{t0g: {cycle_next[12:2], 1'b0}, step: cycle_next[1:0]};
  assign turn_next  = {cycle_next[3:2], 1'b0} + {cycle_next[1:0], 1'b0} + {1'b0, cycle_next[1:0]};
  assign half_next  = cycle_next[0] ^ cycle_next[2];

  // Every way compares its word with its own copy of the expected header, so that the
  // header register is not one flip-flop per bit routed to all sixteen ways.
  typedef struct packed {
    logic        on;
    logic [11:0] t0g;
    logic [2:0]  pg;
    logic [1:0]  layer;
  } expect_t;

  tag_t                    tag_in;
  expect_t [N_WAY-1:0]     expect_word;
  logic [3:0]              low_first;   // merged word m holds pg 2k, and m + 4 holds pg 2k + 1

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      tag_in    <= '0;
      low_first <= '0;
    end else begin
      tag_in <= tag_next;
      for (int m = 0; m < 4; m++) low_first[m] <= 3'(m) - turn_next < 3'd4;
    end
  end

  (* keep *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst) expect_word <= '0;
    else
      for (int w = 0; w < N_WAY; w++) begin
        automatic logic [2:0] j = 3'(w) - turn_next;
        expect_word[w] <= '{on: 1'(w / 8) == half_next, t0g: tag_next.t0g, pg: {tag_next.step, j[2]}, layer: j[1:0]};
      end
  end

  // ACCEPTED WORDS
  // The dropped words are registered per way and ORed behind the register.
  logic [N_WAY-1:0] take, stray;

  always_comb
    for (int w = 0; w < N_WAY; w++)
      take[w] = scan_valid[w] && expect_word[w].on
                && {scan[w].group_t0, scan[w].pg, scan[w].layer} == {expect_word[w].t0g, expect_word[w].pg, expect_word[w].layer};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) stray <= '0;
    else     stray <= scan_valid & ~take;
  end

  assign evt_stray = |stray;

  // LAYER COUNTS
  // Only one half of the ways carries words in a cycle, so ways m and m + 8 are merged
  // with an AND-OR. Of merged words m and m + 4 exactly one belongs to each position group.
  logic [7:0][63:0]          merged;
  logic [1:0][3:0][63:0]     layer_word;   // [position group in cycle][any layer order]
  logic [1:0][3:0][15:0][2:0] count_in;    // [slot][slope][position in cycle]

  always_comb begin
    for (int m = 0; m < 8; m++)
      merged[m] = ({64{take[m]}} & scan[m].flags) | ({64{take[m + 8]}} & scan[m + 8].flags);
    for (int m = 0; m < 4; m++) begin
      layer_word[0][m] = low_first[m] ? merged[m] : merged[m + 4];
      layer_word[1][m] = low_first[m] ? merged[m + 4] : merged[m];
    end
    for (int i = 0; i < 2; i++)
      for (int s = 0; s < 4; s++)
        for (int x = 0; x < 16; x++)
          count_in[i][s][x] = 3'(layer_word[x / 8][0][32 * i + 8 * s + x % 8]) + 3'(layer_word[x / 8][1][32 * i + 8 * s + x % 8])
                              + 3'(layer_word[x / 8][2][32 * i + 8 * s + x % 8]) + 3'(layer_word[x / 8][3][32 * i + 8 * s + x % 8]);
  end

  // COUNT WINDOW
  // The two last positions of the previous cycle stay for the neighbours of position -1,
  // and are zero at the first cycle of a group.
  logic [1:0][3:0][15:0][2:0] count_cur;
  logic [1:0][3:0][1:0][2:0]  count_prev;
  tag_t                       tag_cur;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      count_cur  <= '0;
      count_prev <= '0;
      tag_cur    <= '0;
    end else begin
      count_cur <= count_in;
      tag_cur   <= tag_in;
      for (int i = 0; i < 2; i++)
        for (int s = 0; s < 4; s++)
          count_prev[i][s] <= (tag_in.step == 2'd0) ? '0 : count_cur[i][s][15:14];
    end
  end

  // PEAK TEST
  // Window place q holds position q - 2 of the cycle. Places 1 to 16 are tested in every
  // cycle, and place 17 (position 15) only in the last cycle of a group, where its later
  // neighbour lies outside the plane. Otherwise it is tested as position -1 a cycle later.
  logic [1:0][3:0][18:0][2:0] window;
  logic [2:0]                 level;   // threshold, at least 1

  assign level = (threshold == 3'd0) ? 3'd1 : threshold;

  always_comb
    for (int i = 0; i < 2; i++)
      for (int s = 0; s < 4; s++) begin
        window[i][s][0] = count_prev[i][s][0];
        window[i][s][1] = count_prev[i][s][1];
        for (int x = 0; x < 16; x++) window[i][s][x + 2] = count_cur[i][s][x];
        window[i][s][18] = '0;
      end

  // Every neighbour relation is one comparison: a bin must be above each later
  // neighbour, and each earlier neighbour must not be above it. Slope s and place q
  // take the later neighbours (s, q + 1) and (s + 1, q - 1 to q + 1).
  logic [1:0][3:0][18:0]      above_next;   // [slot][slope][place], window above the next place
  logic [1:0][2:0][18:0][2:0] above_rise;   // [slot][slope][place][d], above (s + 1, q + d - 1)

  always_comb
    for (int i = 0; i < 2; i++) begin
      for (int s = 0; s < 4; s++)
        for (int q = 0; q < 19; q++) above_next[i][s][q] = (q < 18) && window[i][s][q] > window[i][s][q + 1];
      for (int s = 0; s < 3; s++)
        for (int q = 0; q < 19; q++)
          for (int d = 0; d < 3; d++)
            above_rise[i][s][q][d] = (q + d >= 1 && q + d <= 19) && window[i][s][q] > window[i][s + 1][(q + d + 18) % 19];
    end

  logic [1:0][2:0][18:0]      same;         // slopes s and s + 1 have equal counts

  always_comb
    for (int i = 0; i < 2; i++)
      for (int s = 0; s < 3; s++)
        for (int q = 0; q < 19; q++) same[i][s][q] = window[i][s][q] == window[i][s + 1][q];

  // A place holds at most two peaks, because a peak is above the slope after it and the
  // slope before it is never above it, so no two peaks of a place are adjacent slopes. Of
  // two peaks the lower is at slope 0 or 1 and the upper at slope 2 or 3. Each place
  // passes on both as items, so that the pick below only selects.
  typedef struct packed {
    logic [1:0] slope;
    logic [1:0] low;
    logic [2:0] count;
  } peak_t;

  typedef struct packed {
    logic  any;
    logic  two;
    peak_t lower;   // the lowest peak of the place
    peak_t upper;   // the upper one when there are two
  } place_t;

  place_t [1:0][16:0] place_d;   // [slot][place - 1]

  always_comb
    for (int i = 0; i < 2; i++)
      for (int q = 1; q <= 17; q++) begin
        automatic logic [3:0]      ok;
        automatic logic [3:0][1:0] lo;
        automatic logic [1:0]      first_slope, upper_slope;
        for (int s = 0; s < 4; s++) begin
          ok[s] = window[i][s][q] >= level && (q < 17 || tag_cur.step == 2'd3);
          ok[s] = ok[s] && above_next[i][s][q] && !above_next[i][s][q - 1];
          for (int d = 0; d < 3; d++) begin
            if (s < 3) ok[s] = ok[s] && above_rise[i][s][q][d];
            // (s - 1, q + 1 - d) has this bin as its neighbour d
            if (s > 0) ok[s] = ok[s] && !above_rise[i][s - 1][q + 1 - d][d];
          end
          // the plateau reaches down through equal counts, and never up past a peak
          lo[s] = 2'(s);
          for (int t = s - 1; t >= 0; t--)
            if (lo[s] == 2'(t + 1) && same[i][t][q]) lo[s] = 2'(t);
        end
        first_slope = ok[0] ? 2'd0 : ok[1] ? 2'd1 : ok[2] ? 2'd2 : 2'd3;
        upper_slope = ok[3] ? 2'd3 : 2'd2;
        place_d[i][q - 1] = '{any: |ok, two: (ok[0] || ok[1]) && (ok[2] || ok[3]),
                              lower: '{slope: first_slope, low: lo[first_slope], count: window[i][first_slope][q]},
                              upper: '{slope: upper_slope, low: lo[upper_slope], count: window[i][upper_slope][q]}};
      end

  place_t [1:0][16:0] place;
  tag_t               tag_peak;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      place    <= '0;
      tag_peak <= '0;
    end else begin
      place    <= place_d;
      tag_peak <= tag_cur;
    end
  end

  // FIRST TWO PEAKS OF EACH SLOT
  // The places are in position order. The first peak is the lower one of the first place
  // with a peak, and the second is the upper one of that place or the lower one of the
  // next place with a peak. The slot's running pair comes first.
  typedef struct packed {
    logic       valid;
    logic [5:0] bin;
    logic [1:0] slope;
    logic [1:0] low;
    logic [2:0] count;
  } item_t;

  item_t [1:0][1:0] running, final_pair;

  for (genvar i = 0; i < 2; i++) begin : g_first
    logic [16:0] none_before, one_before;   // no peak, or exactly one, in the places before
    logic [16:0] take_first, take_upper, take_second;
    item_t       first, second;
    logic        keep;

    always_comb begin
      automatic logic none = 1'b1, one = 1'b0;
      for (int q = 0; q < 17; q++) begin
        none_before[q] = none;
        one_before[q]  = one;
        one  = none && place[i][q].any && !place[i][q].two || one && !place[i][q].any;
        none = none && !place[i][q].any;
      end
      for (int q = 0; q < 17; q++) begin
        take_first[q]  = place[i][q].any && none_before[q];
        take_upper[q]  = place[i][q].two && none_before[q];
        take_second[q] = place[i][q].any && one_before[q];
      end
      first  = '0;
      second = '0;
      for (int q = 0; q < 17; q++) begin
        automatic logic [5:0] bin = {tag_peak.step, 4'd0} + 6'(q) - 6'd1;
        automatic item_t lower = '{valid: 1'b1, bin: bin, slope: place[i][q].lower.slope,
                                   low: place[i][q].lower.low, count: place[i][q].lower.count};
        automatic item_t upper = '{valid: 1'b1, bin: bin, slope: place[i][q].upper.slope,
                                   low: place[i][q].upper.low, count: place[i][q].upper.count};
        if (take_first[q])  first  = first | lower;
        if (take_upper[q])  second = second | upper;
        if (take_second[q]) second = second | lower;
      end
    end

    assign keep = running[i][0].valid && tag_peak.step != 2'd0;

    assign final_pair[i][0] = keep ? running[i][0] : first;
    assign final_pair[i][1] = keep ? (running[i][1].valid ? running[i][1] : first) : second;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      running    <= '0;
    end else begin
      running    <= final_pair;
    end
  end

  // CANDIDATE OUTPUT
  // The pair of each slot is final in the last cycle of the group, and the four
  // candidates leave one per cycle, which ends exactly when the next group's are final.
  logic           last_step;
  item_t [3:0]    hold;
  logic [11:0]    hold_t0g;
  logic [1:0]     hold_index;

  assign last_step = tag_peak.step == 2'd3;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      hold       <= '0;
      hold_t0g   <= '0;
      hold_index <= '0;
    end else begin
      hold_index <= hold_index + 2'd1;
      hold       <= {item_t'(0), hold[3:1]};
      if (last_step) begin
        hold       <= {final_pair[1][1], final_pair[1][0], final_pair[0][1], final_pair[0][0]};
        hold_t0g   <= tag_peak.t0g;
        hold_index <= 2'd0;
      end
    end
  end

  always_comb begin
    cand_valid   = hold[0].valid;
    cand.t0      = hold_t0g + 12'(hold_index[1]);
    cand.rank    = hold_index[0];
    cand.bin     = hold[0].bin;
    cand.slope   = hold[0].slope;
    cand.span_lo = hold[0].low;
    cand.span_hi = hold[0].slope;
    cand.count   = hold[0].count;
  end

  // EXTRA PEAKS
  // The peaks are counted behind the candidate path, a stage per step. Extra peaks leave
  // as single pulses, one per cycle. The backlog saturates, which only a group with more
  // than 255 extra peaks would reach.
  logic [1:0][6:0] found;
  logic [1:0][7:0] peak_total;
  logic [1:0]      step_found;
  logic [1:0][7:0] slot_extra;
  logic [1:0]      total_done;
  logic [7:0]      group_extra, backlog;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      found       <= '0;
      step_found  <= '0;
      peak_total  <= '0;
      slot_extra  <= '0;
      total_done  <= '0;
      group_extra <= '0;
      backlog     <= '0;
      evt_extra   <= 1'b0;
    end else begin
      automatic logic [8:0] next = 9'(backlog) + 9'(group_extra) - 9'(backlog != 8'd0);
      for (int i = 0; i < 2; i++) begin
        automatic logic [16:0] any, two;
        for (int q = 0; q < 17; q++) begin
          any[q] = place[i][q].any;
          two[q] = place[i][q].two;
        end
        found[i]      <= 7'($countones(any)) + 7'($countones(two));
        peak_total[i] <= ((step_found == 2'd0) ? 8'd0 : peak_total[i]) + 8'(found[i]);
        slot_extra[i] <= (total_done[0] && (peak_total[i][7:2] != '0 || peak_total[i][1:0] == 2'd3)) ? peak_total[i] - 8'd2 : 8'd0;
      end
      step_found  <= tag_peak.step;
      total_done  <= {total_done[0], step_found == 2'd3};
      group_extra <= total_done[1] ? slot_extra[0] + slot_extra[1] : 8'd0;
      backlog     <= next[8] ? 8'd255 : next[7:0];
      evt_extra   <= backlog != 8'd0;
    end
  end

endmodule
