`timescale 1ns/1ps
// Unit testbench of the segment finder: hand-made and random planes and hits on both superlayers.
module seg_sl_tb;
  import dtt_pkg::*;
  import fit_pkg::*;

  localparam int MAX_GROUP = 40;
  localparam int MAX_ITEM  = 128;
  localparam int CAND_AT   = 9;     // candidate 0 enters association, cycles after the scan start
  localparam int SEG_AT    = 29;    // result of candidate 0
  localparam int CHECK_AT  = 40;    // the group is checked

  // CASE DATA
  string        case_file;
  int           n_group;
  string        group_name   [MAX_GROUP];
  int           group_t0g    [MAX_GROUP];
  cfg_t         group_cfg    [MAX_GROUP];
  int           plane        [MAX_GROUP][2][4][64];
  int           n_hit        [MAX_GROUP];
  hit_t         hit_list     [MAX_GROUP][MAX_ITEM];
  int           hit_start    [MAX_GROUP][MAX_ITEM];   // S before the wrap to 12 bits
  logic [111:0] entry_list   [MAX_GROUP][MAX_ITEM];
  int           n_cand       [MAX_GROUP];
  candidate_t   cand_list    [MAX_GROUP][4];
  int           n_seg        [MAX_GROUP];
  segment_t     seg_list     [MAX_GROUP][4];
  int           extra_exp    [MAX_GROUP];
  int           overflow_exp [MAX_GROUP];
  int           cap_exp      [MAX_GROUP];
  int           store_exp    [MAX_GROUP];
  int           stray_exp    [MAX_GROUP];
  int           group_check  [MAX_GROUP];
  int           reset_at     [MAX_GROUP];   // crossing at which a mid-run reset ends, 0 for none

  task automatic load_cases();
    int           fd, code, a, b, c, d, e, f, g;
    string        kind, name;
    logic [111:0] entry;
    logic [17:0]  id [4];

    fd = $fopen(case_file, "r");
    if (fd == 0) $fatal(1, "cannot open %s", case_file);
    n_group = 0;
    while (!$feof(fd)) begin
      code = $fscanf(fd, "%s", kind);
      if (code != 1) break;
      if (n_group >= MAX_GROUP) $fatal(1, "more than %0d groups", MAX_GROUP);
      case (kind)
        "group": begin
          code = $fscanf(fd, "%s %d %d %d %d", name, a, b, c, d);
          if (code != 5) $fatal(1, "bad group record");
          group_name[n_group]   = name;
          group_t0g[n_group]    = a;
          group_cfg[n_group]    = '{threshold: 3'(b), chi2_cut: 16'(c), prune_tol: 10'(d), match_window: 12'd0};
          n_hit[n_group]        = 0;
          n_cand[n_group]       = 0;
          n_seg[n_group]        = 0;
          extra_exp[n_group]    = 0;
          overflow_exp[n_group] = -1;
          cap_exp[n_group]      = -1;
          store_exp[n_group]    = -1;
          stray_exp[n_group]    = -1;
          group_check[n_group]  = 1;
          reset_at[n_group]     = 0;
          for (int i = 0; i < 2; i++)
            for (int s = 0; s < 4; s++)
              for (int x = 0; x < 64; x++) plane[n_group][i][s][x] = 0;
        end
        "bin": begin
          code = $fscanf(fd, "%d %d %d %d", a, b, c, d);
          if (code != 4) $fatal(1, "bad bin record");
          plane[n_group][a][b][c] = d;
        end
        "hit": begin
          code = $fscanf(fd, "%d %d %d %d %d %h", a, b, c, d, e, entry);
          if (code != 6 || n_hit[n_group] >= MAX_ITEM) $fatal(1, "bad hit record");
          hit_list[n_group][n_hit[n_group]] = '{layer: 2'(a), column: 6'(b), stamp: 12'(c), fine: 5'(d), start: 12'(e)};
          hit_start[n_group][n_hit[n_group]] = e;
          entry_list[n_group][n_hit[n_group]] = entry;
          n_hit[n_group]++;
        end
        "cand": begin
          code = $fscanf(fd, "%d %d %d %d %d %d %d", a, b, c, d, e, f, g);
          if (code != 7 || n_cand[n_group] >= 4) $fatal(1, "bad cand record");
          cand_list[n_group][n_cand[n_group]] = '{t0: 12'(group_t0g[n_group] + a), rank: 1'(b), bin: 6'(c),
                                                  slope: 2'(d), span_lo: 2'(e), span_hi: 2'(f), count: 3'(g)};
          n_cand[n_group]++;
        end
        "extra": begin
          code = $fscanf(fd, "%d %d", a, b);
          if (code != 2) $fatal(1, "bad extra record");
          extra_exp[n_group] += b;
        end
        "seg": begin
          code = $fscanf(fd, "%d %d %d %d %d %d %h %h %h %h", a, b, c, d, e, f, id[0], id[1], id[2], id[3]);
          if (code != 10 || n_seg[n_group] >= 4) $fatal(1, "bad seg record");
          seg_list[n_group][n_seg[n_group]].t0    = 12'(a);
          seg_list[n_group][n_seg[n_group]].rank  = 1'(b);
          seg_list[n_group][n_seg[n_group]].hits  = 3'(c);
          seg_list[n_group][n_seg[n_group]].x_ref = 16'(d);
          seg_list[n_group][n_seg[n_group]].tan   = 11'(e);
          seg_list[n_group][n_seg[n_group]].chi2  = 16'(f);
          for (int l = 0; l < 4; l++) seg_list[n_group][n_seg[n_group]].id[l] = id[l];
          n_seg[n_group]++;
        end
        "overflow": begin
          code = $fscanf(fd, "%d", a);
          overflow_exp[n_group] = a;
        end
        "cap": begin
          code = $fscanf(fd, "%d", a);
          cap_exp[n_group] = a;
        end
        "store": begin
          code = $fscanf(fd, "%d", a);
          store_exp[n_group] = a;
        end
        "stray": begin
          code = $fscanf(fd, "%d", a);
          stray_exp[n_group] = a;
        end
        "reset": begin
          code = $fscanf(fd, "%d", a);
          reset_at[n_group] = a;
        end
        "nocheck": group_check[n_group] = 0;
        "end": begin
          if (overflow_exp[n_group] < 0 || cap_exp[n_group] < 0 || store_exp[n_group] < 0 || stray_exp[n_group] < 0)
            $fatal(1, "group %s lacks an event count", group_name[n_group]);
          n_group++;
        end
        default: $fatal(1, "unknown record %s", kind);
      endcase
    end
    $fclose(fd);
    if (n_group == 0) $fatal(1, "no groups in %s", case_file);
  endtask

  // CLOCK, CROSSING COUNT AND RESET
  logic        clk = 0;
  logic        rst, start_rst = 1, mid_rst = 0;
  logic [2:0]  rst_tmr;
  logic [11:0] bx = 12'd990;
  logic        ph = 0;
  longint      crossing = 990;   // bx without the wrap, for the schedule

  always #6.25 clk = ~clk;

  // A mid-run reset covers the three crossings before reset_at, so that a hit
  // due at reset_at is driven in the first cycle after it.
  always @(negedge clk) begin
    mid_rst <= 1'b0;
    for (int grp = 0; grp < n_group; grp++)
      if (reset_at[grp] != 0 && crossing >= reset_at[grp] - 3 && crossing < reset_at[grp]) mid_rst <= 1'b1;
  end

  assign rst     = start_rst || mid_rst;
  assign rst_tmr = {3{rst}};

  always_ff @(posedge clk) begin
    ph <= !ph;
    if (ph) begin
      bx       <= bx + 12'd1;
      crossing <= crossing + 1;
    end
  end

  function automatic longint now();
    return 2 * crossing + longint'(ph);
  endfunction

  function automatic longint scan_start(input int grp);
    return 2 * (longint'(group_t0g[grp]) + SCAN_BX_OFFSET);
  endfunction

  // STIMULUS
  cfg_t                       cfg;
  logic [N_WAY-1:0]      scan_valid;
  scan_word_t [N_WAY-1:0] scan;
  logic                       assoc_valid;
  hit_t                       assoc_hit;
  logic [111:0]               assoc_entry;

  int hit_group = 0, hit_next = 0;

  function automatic logic [63:0] word_flags(input int grp, input int pg, input int layer);
    logic [63:0] flags = '0;

    for (int i = 0; i < 2; i++)
      for (int s = 0; s < 4; s++)
        for (int p = 0; p < 8; p++)
          flags[32 * i + 8 * s + p] = plane[grp][i][s][8 * pg + p] > layer;
    return flags;
  endfunction

  always @(negedge clk) begin
    scan_valid  <= '0;
    scan        <= '0;
    assoc_valid <= 1'b0;

    // configuration, ahead of the group's scan
    for (int grp = 0; grp < n_group; grp++)
      if (crossing == longint'(group_t0g[grp] + 26)) cfg <= group_cfg[grp];

    // hits in file order, one per cycle, from their release cycle 2 (S + 6) on
    if (hit_group < n_group && !start_rst) begin
      while (hit_group < n_group && hit_next >= n_hit[hit_group]) begin
        hit_group++;
        hit_next = 0;
      end
      if (hit_group < n_group && now() >= 2 * (longint'(hit_start[hit_group][hit_next]) + 6)) begin
        assoc_valid <= 1'b1;
        assoc_hit   <= hit_list[hit_group][hit_next];
        assoc_entry <= entry_list[hit_group][hit_next];
        hit_next++;
      end
    end

    // scan words: pg 2k and 2k + 1 of all layers in cycle s + 3 + k
    for (int grp = 0; grp < n_group; grp++) begin
      if (stray_exp[grp] != 0 && now() == scan_start(grp) + 20) begin
        scan_valid[3]    <= 1'b1;
        scan[3].group_t0 <= 12'(group_t0g[grp]);
        scan[3].flags    <= '1;
      end
      for (int k = 0; k < 4; k++) begin
        if (now() == scan_start(grp) + 3 + k) begin
          for (int pg = 2 * k; pg < 2 * k + 2; pg++) begin
            for (int layer = 0; layer < 4; layer++) begin
              automatic int g = (group_t0g[grp] / 2) % 32;
              automatic int w = 8 * ((k + g) % 2) + (4 * (pg % 2) + layer + 2 * g + 3 * k) % 8;
              scan_valid[w]    <= 1'b1;
              scan[w].group_t0 <= 12'(group_t0g[grp]);
              scan[w].pg       <= 3'(pg);
              scan[w].layer    <= 2'(layer);
              scan[w].flags    <= word_flags(grp, pg, layer);
            end
          end
        end
      end
    end
  end

  // UNITS UNDER TEST, ONE PER SUPERLAYER
  logic [1:0]      seg_valid;
  segment_t        seg [2];
  logic [1:0][7:0] evt;

  for (genvar sl = 0; sl < 2; sl++) begin : g_sl
    seg_sl #(.SL(sl)) u_dut (
      .clk         (clk),
      .rst_tmr     (rst_tmr),
      .rst         (rst),
      .bx          (bx),
      .ph          (ph),
      .cfg         (cfg),
      .scan_valid  (scan_valid),
      .scan        (scan),
      .assoc_valid (assoc_valid),
      .assoc_hit   (assoc_hit),
      .assoc_entry (assoc_entry),
      .seg_valid   (seg_valid[sl]),
      .seg         (seg[sl]),
      .evt         (evt[sl]),
      .ecc_inject  (2'b00)
    );
  end

  // CHECKS
  int         errors = 0;
  int         got_cand  [2][MAX_GROUP];
  int         got_seg   [2][MAX_GROUP];
  int         got_extra [2][MAX_GROUP];
  int         got_over  [2][MAX_GROUP];
  int         got_cap   [2][MAX_GROUP];
  int         checked   [2][MAX_GROUP];
  int         got_total [2][8];
  candidate_t cand_seen [2][MAX_GROUP][4];
  segment_t   seg_seen  [2][MAX_GROUP][4];

  function automatic int group_of_t0(input logic [11:0] t0);
    for (int grp = 0; grp < n_group; grp++)
      if (t0 == 12'(group_t0g[grp]) || t0 == 12'(group_t0g[grp] + 1)) return grp;
    return -1;
  endfunction

  // Events belong to the group whose scan started last.
  function automatic int group_now();
    automatic int found = -1;
    for (int grp = 0; grp < n_group; grp++)
      if (now() >= scan_start(grp)) found = grp;
    return found;
  endfunction

  function automatic string seg_text(input segment_t s);
    return $sformatf("t0 %0d rank %0d hits %0d x_ref %0d tan %0d chi2 %0d id %05h %05h %05h %05h",
                     s.t0, s.rank, s.hits, s.x_ref, $signed(s.tan), s.chi2, s.id[0], s.id[1], s.id[2], s.id[3]);
  endfunction

  function automatic string cand_text(input candidate_t c);
    return $sformatf("t0 %0d rank %0d bin %0d slope %0d span %0d..%0d count %0d",
                     c.t0, c.rank, c.bin, c.slope, c.span_lo, c.span_hi, c.count);
  endfunction

  // Candidate idx = 2 i + rank must enter association in cycle s + 9 + idx, and its
  // segment must leave in cycle s + 29 + idx.
  task automatic take(input int sl, input logic is_seg, input logic [11:0] t0, input logic rank, input string text);
    automatic int     grp = group_of_t0(t0);
    automatic int     idx, due;
    if (grp >= 0 && group_check[grp] == 0) return;
    if (grp < 0) begin
      $display("ERROR sl %0d: %s outside every group: %s", sl, is_seg ? "segment" : "candidate", text);
      errors++;
      return;
    end
    idx = 2 * int'(t0 - 12'(group_t0g[grp])) + int'(rank);
    due = (is_seg ? SEG_AT : CAND_AT) + idx;
    if (now() - scan_start(grp) != longint'(due)) begin
      $display("ERROR sl %0d group %s: %s %s in cycle s + %0d, expected s + %0d", sl, group_name[grp],
               is_seg ? "segment" : "candidate", text, now() - scan_start(grp), due);
      errors++;
    end
  endtask

  always @(negedge clk) begin
    if (!rst) begin
      for (int sl = 0; sl < 2; sl++) begin
        automatic logic       cv = sl == 0 ? g_sl[0].u_dut.u_peak.cand_valid : g_sl[1].u_dut.u_peak.cand_valid;
        automatic candidate_t cd = sl == 0 ? g_sl[0].u_dut.u_peak.cand : g_sl[1].u_dut.u_peak.cand;
        automatic int         grp;
        if (cv) begin
          take(sl, 1'b0, cd.t0, cd.rank, cand_text(cd));
          grp = group_of_t0(cd.t0);
          if (grp >= 0 && got_cand[sl][grp] < 4) cand_seen[sl][grp][got_cand[sl][grp]] = cd;
          if (grp >= 0) got_cand[sl][grp]++;
        end
        if (seg_valid[sl]) begin
          take(sl, 1'b1, seg[sl].t0, seg[sl].rank, seg_text(seg[sl]));
          grp = group_of_t0(seg[sl].t0);
          if (grp >= 0 && got_seg[sl][grp] < 4) seg_seen[sl][grp][got_seg[sl][grp]] = seg[sl];
          if (grp >= 0) got_seg[sl][grp]++;
        end
        for (int bit_index = 0; bit_index < 8; bit_index++)
          if (evt[sl][bit_index]) got_total[sl][bit_index]++;
        grp = group_now();
        if (grp >= 0) begin
          if (evt[sl][0]) got_extra[sl][grp]++;
          if (evt[sl][1]) got_over[sl][grp]++;
          if (evt[sl][2]) got_cap[sl][grp]++;
        end
        if (evt[sl][3] != seg_valid[sl]) begin
          $display("ERROR sl %0d: segment event %0d with seg_valid %0d", sl, evt[sl][3], seg_valid[sl]);
          errors++;
        end
      end
    end
    for (int grp = 0; grp < n_group; grp++)
      if (now() == scan_start(grp) + CHECK_AT && group_check[grp] != 0)
        for (int sl = 0; sl < 2; sl++) check_group(sl, grp);
  end

  task automatic check_group(input int sl, input int grp);
    int group_errors = 0;

    checked[sl][grp] = 1;
    if (got_cand[sl][grp] != n_cand[grp]) begin
      $display("ERROR sl %0d group %s: %0d candidates, expected %0d", sl, group_name[grp], got_cand[sl][grp], n_cand[grp]);
      group_errors++;
    end
    for (int n = 0; n < n_cand[grp] && n < got_cand[sl][grp]; n++) begin
      if (cand_seen[sl][grp][n] != cand_list[grp][n]) begin
        $display("ERROR sl %0d group %s: candidate %s, expected %s", sl, group_name[grp],
                 cand_text(cand_seen[sl][grp][n]), cand_text(cand_list[grp][n]));
        group_errors++;
      end
    end
    if (got_seg[sl][grp] != n_seg[grp]) begin
      $display("ERROR sl %0d group %s: %0d segments, expected %0d", sl, group_name[grp], got_seg[sl][grp], n_seg[grp]);
      group_errors++;
    end
    for (int n = 0; n < n_seg[grp] && n < got_seg[sl][grp]; n++) begin
      if (seg_seen[sl][grp][n] != seg_list[grp][n]) begin
        $display("ERROR sl %0d group %s: segment %s", sl, group_name[grp], seg_text(seg_seen[sl][grp][n]));
        $display("      expected                  %s", seg_text(seg_list[grp][n]));
        group_errors++;
      end
    end
    if (got_over[sl][grp] != overflow_exp[grp] || got_cap[sl][grp] != cap_exp[grp]) begin
      $display("ERROR sl %0d group %s: %0d combination-overflow and %0d cap events, expected %0d and %0d", sl,
               group_name[grp], got_over[sl][grp], got_cap[sl][grp], overflow_exp[grp], cap_exp[grp]);
      group_errors++;
    end
    $display("%s sl %0d group %-9s t0g %0d: %0d candidates, %0d segments", group_errors == 0 ? "PASS" : "FAIL",
             sl, group_name[grp], group_t0g[grp], got_cand[sl][grp], got_seg[sl][grp]);
    errors += group_errors;
  endtask

  // HAND-COMPUTED TRACK
  // x = 20661, 20740, 20850, 20899 in layers 0 to 3 gives e1 = -30, e2 = 92,
  // Q = 5 * 900 + 8464 = 12964, chi2 = (12964 * 6554) >> 17 = 648,
  // x_ref = (16384 * 83150 + 2^15) >> 16 = 20788 and
  // tan = (31755 * 238 + 10585 * 110 + 2^15) >> 16 = 133.
  int hand_seen = 0;

  always @(negedge clk) begin
    if (!rst && seg_valid[0] && seg[0].t0 == 12'(1024 + 128 + 1)) begin
      hand_seen++;
      if (seg[0].hits != 3'd4 || seg[0].chi2 != 16'd648 || seg[0].x_ref != 16'd20788 || $signed(seg[0].tan) != 11'sd133) begin
        $display("ERROR hand-computed track: %s", seg_text(seg[0]));
        errors++;
      end else begin
        $display("PASS hand-computed track: chi2 648, x_ref 20788, tan 133");
      end
    end
  end

  // RUN
  initial begin
    if (!$value$plusargs("cases=%s", case_file)) case_file = "tests/cases/seg_unit.txt";
    load_cases();
    cfg = group_cfg[0];
    for (int sl = 0; sl < 2; sl++) begin
      for (int grp = 0; grp < MAX_GROUP; grp++) begin
        got_cand[sl][grp]  = 0;
        got_seg[sl][grp]   = 0;
        got_extra[sl][grp] = 0;
        got_over[sl][grp]  = 0;
        got_cap[sl][grp]   = 0;
        checked[sl][grp]   = 0;
      end
      for (int bit_index = 0; bit_index < 8; bit_index++) got_total[sl][bit_index] = 0;
    end
    repeat (6) @(posedge clk);
    start_rst <= 1'b0;
    wait (crossing == longint'(group_t0g[n_group - 1] + 80));
    if (hit_group < n_group) begin
      $display("ERROR: hits of group %s were never driven", group_name[hit_group]);
      errors++;
    end
    if (hand_seen != 1) begin
      $display("ERROR: the hand-computed track left %0d times", hand_seen);
      errors++;
    end
    for (int sl = 0; sl < 2; sl++) begin
      automatic int want_store = 0, want_stray = 0;
      for (int grp = 0; grp < n_group; grp++) begin
        if (checked[sl][grp] == 0 && group_check[grp] != 0) begin
          $display("ERROR sl %0d group %s: never checked", sl, group_name[grp]);
          errors++;
        end
        // Extra peaks leave one pulse per cycle and may drain after the check.
        if (group_check[grp] != 0 && got_extra[sl][grp] != extra_exp[grp]) begin
          $display("ERROR sl %0d group %s: %0d extra-peak events, expected %0d", sl, group_name[grp],
                   got_extra[sl][grp], extra_exp[grp]);
          errors++;
        end
        want_store += store_exp[grp];
        want_stray += stray_exp[grp];
      end
      if (got_total[sl][6] != want_store || got_total[sl][7] != want_stray) begin
        $display("ERROR sl %0d: events store %0d stray %0d, expected %0d %0d", sl,
                 got_total[sl][6], got_total[sl][7], want_store, want_stray);
        errors++;
      end else begin
        $display("PASS sl %0d: events store %0d stray %0d", sl, want_store, want_stray);
      end
    end
    if (errors == 0) $display("seg_sl_tb PASSED");
    else $display("seg_sl_tb FAILED with %0d errors", errors);
    $finish;
  end

endmodule
