// Hit store and association of one candidate per cycle, from the stored hits to the first eight combinations.
module seg_assoc
  import dtt_pkg::*;
  import fit_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          bx_half,      // bx[11]
  input  logic [9:0]                    prune_tol,

  input  logic                          assoc_valid,
  input  hit_t                          assoc_hit,

  input  logic                          cand_valid,
  input  candidate_t                    cand,

  // twelve cycles after the candidate
  output logic                          job_valid,
  output candidate_t                    job_cand,
  output logic [N_LANE_FIT-1:0]         lane_valid,
  output combo_t [N_LANE_FIT-1:0]       lane_combo,
  output logic [3:0][3:0][12:0]         lane_y,       // [layer][option], x - 1024 bin
  output kept_hit_t [3:0][1:0]          lane_hit,     // [layer][hit]

  output logic                          evt_cap,      // a candidate lost a hit to the two-per-layer cap
  output logic                          evt_overflow, // a candidate had more than 8 combinations
  output logic                          evt_store     // a hit found its cell full
);

  // HIT INPUT
  logic hit_valid;
  hit_t hit;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      hit_valid <= 1'b0;
      hit       <= '0;
    end else begin
      hit_valid <= assoc_valid;
      hit       <= assoc_hit;
    end
  end

  // PLACE LOOKUP
  // A hit with S > DL(T) misses every deadline and is not stored. For a stored hit the
  // deadline S <= DL(T - k) holds exactly for k <= last, with slack = DL(T) - S and
  // last = slack + T[0] - slack[0], so the store keeps last instead of S.
  localparam int REC_W   = 21;   // {stamp, fine, last k}
  localparam int N_PLACE = 3;    // places per cell, as the bank sort below takes them

  logic [7:0]                 hit_cell;
  logic [11:0]                hit_deadline, hit_slack;
  logic [4:0]                 last_k;
  logic [N_PLACE-1:0][11:0]   place_stamp_now;
  logic [3:0][3:0][15:0][N_PLACE-1:0] valid;   // [layer][column mod 4][column / 4][place]
  logic [3:0][3:0][15:0][N_PLACE-1:0] written_half;   // stamp[11] of the hit in the place

  assign hit_cell     = {hit.layer, hit.column};
  assign hit_deadline = {hit.stamp[11:1], 1'b0} + 12'(DL_OFFSET);
  assign hit_slack    = hit_deadline - hit.start;
  assign last_k       = hit_slack[4:0] + 5'(hit.stamp[0]) - 5'(hit_slack[0]);

  // A stored hit blocks its place for this one while S - T <= STORE_LIVE. The two hits
  // ahead may still be written to the same cell, which the lookup cannot see, so whether
  // each of them would block is noted here too.
  typedef struct packed {
    logic [7:0]  cell_index;
    logic [11:0] stamp;
    logic [4:0]  fine;
    logic [3:0]  last;
  } store_hit_t;

  // x <= bound for a bound below 32, split at bit 4 so that no compare takes a carry chain
  function automatic logic at_most(input logic [11:0] x, input int bound);
    if (x[11:5] != '0) return 1'b0;
    if (x[4])          return bound >= 16 && x[3:0] <= 4'(bound - 16);
    return bound >= 16 || x[3:0] <= 4'(bound);
  endfunction

  // S - T <= STORE_LIVE is split at bit 5, so that the stamp read from the store meets no
  // carry chain. T either shares S[11:5] and lies at most STORE_LIVE below S, or its
  // T[11:5] is one less and its low bits lie above S[4:0] - STORE_LIVE mod 32.
  if (STORE_LIVE > 31) begin : g_live_width
    $error("the split live test needs STORE_LIVE below 32");
  end

  typedef struct packed {
    logic [6:0] high, high_less;   // S[11:5] and S[11:5] - 1
    logic [4:0] low, floor;        // S[4:0] and S[4:0] - STORE_LIVE mod 32
    logic       wrap;              // S[4:0] < STORE_LIVE
  } live_t;

  // a >= b of 5 bits, split at bit 4
  function automatic logic no_less(input logic [4:0] a, input logic [4:0] b);
    return (a[4] != b[4]) ? a[4] : a[3:0] >= b[3:0];
  endfunction

  function automatic logic blocks(input live_t live, input logic [11:0] stamp);
    logic above_floor;
    above_floor = no_less(stamp[4:0], live.floor);
    return stamp[11:5] == live.high && no_less(live.low, stamp[4:0]) && (live.wrap || above_floor)
           || live.wrap && stamp[11:5] == live.high_less && above_floor;
  endfunction

  live_t              live_now;
  logic [N_PLACE-1:0] valid_now, blocked_now;
  logic [1:0]         close_now;      // the hit one and two stages ahead blocks
  store_hit_t         in_hit, write_hit;

  always_comb begin
    live_now = '{high: hit.start[11:5], high_less: hit.start[11:5] - 7'd1, low: hit.start[4:0],
                 floor: hit.start[4:0] - 5'(STORE_LIVE), wrap: at_most(12'(hit.start[4:0]), STORE_LIVE - 1)};
    for (int p = 0; p < N_PLACE; p++) begin
      valid_now[p]   = valid[hit.layer][hit.column[1:0]][hit.column[5:2]][p];
      blocked_now[p] = blocks(live_now, place_stamp_now[p]);
    end
    close_now[0] = hit_cell == in_hit.cell_index && blocks(live_now, in_hit.stamp);
    close_now[1] = hit_cell == write_hit.cell_index && blocks(live_now, write_hit.stamp);
  end

  logic               in_store;
  logic [N_PLACE-1:0] in_valid, in_blocked;   // a place blocks when both are set
  logic [1:0]         in_close;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      in_store   <= 1'b0;
      in_hit     <= '0;
      in_valid   <= '0;
      in_blocked <= '0;
      in_close   <= '0;
    end else begin
      in_store   <= hit_valid && at_most(hit_slack, DL_OFFSET);
      in_hit     <= '{cell_index: hit_cell, stamp: hit.stamp, fine: hit.fine,
                      last: last_k[4] ? 4'd15 : last_k[3:0]};
      in_valid   <= valid_now;
      in_blocked <= blocked_now;
      in_close   <= close_now;
    end
  end

  // PLACE CHOICE
  // The hit takes the first place that is not blocked, and is turned away when there is
  // none. The write follows a cycle later, so that the choice does not drive the enables
  // of every place.
  logic [N_PLACE-1:0] live;
  logic [1:0]         place;
  logic               full;
  logic [1:0]         write_on, write_place [2];   // [0] the write of this cycle, [1] of the last one

  always_comb begin
    for (int p = 0; p < N_PLACE; p++)
      live[p] = in_valid[p] && in_blocked[p] || in_close[0] && write_on[0] && write_place[0] == 2'(p)
                || in_close[1] && write_on[1] && write_place[1] == 2'(p);
    place = 2'd0;
    for (int p = N_PLACE - 1; p >= 0; p--)
      if (!live[p]) place = 2'(p);
    full = &live;
  end

  // STALE PLACES
  // A place is emptied when bx enters again the half of the count in which its hit was
  // stamped, 2048 to 4096 crossings later, so that its 12-bit stamp never aliases into a
  // later window. No candidate reads a hit that old and none is blocked by it.
  logic half_seen, clear_on, clear_half;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      half_seen  <= 1'b0;
      clear_on   <= 1'b0;
      clear_half <= 1'b0;
    end else begin
      half_seen  <= bx_half;
      clear_on   <= bx_half != half_seen;
      clear_half <= bx_half;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_on       <= '0;
      write_place[0] <= '0;
      write_place[1] <= '0;
      write_hit      <= '0;
      valid          <= '0;
      written_half   <= '0;
      evt_store      <= 1'b0;
    end else begin
      write_on       <= {write_on[0], in_store && !full};
      write_place[0] <= place;
      write_place[1] <= write_place[0];
      write_hit      <= in_hit;
      evt_store      <= in_store && full;
      if (clear_on)
        for (int l = 0; l < 4; l++)
          for (int r = 0; r < 4; r++)
            for (int row = 0; row < 16; row++)
              for (int p = 0; p < N_PLACE; p++)
                if (written_half[l][r][row][p] == clear_half) valid[l][r][row][p] <= 1'b0;
      if (write_on[0]) begin
        valid[write_hit.cell_index[7:6]][write_hit.cell_index[1:0]][write_hit.cell_index[5:2]][write_place[0]] <= 1'b1;
        written_half[write_hit.cell_index[7:6]][write_hit.cell_index[1:0]][write_hit.cell_index[5:2]][write_place[0]] <= write_hit.stamp[11];
      end
    end
  end

  // The stamps of every place, for the choice above, with SECDED. They are read a cycle
  // ahead with the cell at the port and decoded into a register, so that the decoder
  // stays out of the lookup, and the write of that cycle is forwarded. A word that
  // cannot be corrected reads as the hit's own start, which blocks a valid place.
  logic [5:0] stamp_check;

  secded_enc #(.WIDTH(12)) u_stamp_enc (.data(write_hit.stamp), .check(stamp_check));

  for (genvar p = 0; p < N_PLACE; p++) begin : g_stamp
    logic        stamp_we, unusable;
    logic [17:0] code;
    logic [11:0] stamp, stamp_ahead;

    assign stamp_we = write_on[0] && write_place[0] == 2'(p);

    ram_lut #(.WIDTH(18), .DEPTH(256)) u_ram (
      .clk(clk), .we(stamp_we), .waddr(write_hit.cell_index), .wdata({stamp_check, write_hit.stamp}),
      .raddr({assoc_hit.layer, assoc_hit.column}), .rdata(code)
    );

    /* verilator lint_off PINCONNECTEMPTY */
    secded_dec #(.WIDTH(12)) u_dec (.code(code), .data(stamp), .corrected(), .uncorrectable(unusable));
    /* verilator lint_on PINCONNECTEMPTY */

    always_ff @(posedge clk)
      if (stamp_we && write_hit.cell_index == {assoc_hit.layer, assoc_hit.column}) stamp_ahead <= write_hit.stamp;
      else stamp_ahead <= unusable ? assoc_hit.start : stamp;

    assign place_stamp_now[p] = stamp_ahead;
  end

  // STORE BANKS, BY LAYER, COLUMN MOD 4 AND PLACE
  // Columns b - 2 to b + 1 fall in the four banks, one each.
  logic [3:0][5:0] bank_col;
  logic [3:0]      bank_use;
  logic [3:0][1:0] bank_delta;   // column - b + 2

  always_comb
    for (int r = 0; r < 4; r++) begin
      automatic logic [6:0] column;
      bank_delta[r] = 2'(r) - cand.bin[1:0] + 2'd2;
      column        = 7'(cand.bin) + 7'(bank_delta[r]) - 7'd2;
      bank_col[r]   = column[5:0];
      bank_use[r]   = !column[6];
    end

  // STAGE 0, BANK ROWS
  // The bank use, t0 and t0[11:4] + 1 are registered once per layer and the rows once
  // per place, so that the store read starts at registers with a small fan-out. The
  // copies are kept, because synthesis would otherwise merge them back into one register.
  logic                 c0_valid;
  candidate_t           c0;
  logic [3:0][3:0][N_PLACE-1:0][3:0] c0_row;   // [layer][bank][place]
  logic [3:0][3:0]      c0_use;     // [layer][bank]
  logic [3:0][11:0]     c0_t0;      // [layer]
  logic [3:0][7:0]      c0_t0_next; // [layer], t0[11:4] + 1
  logic [3:0][1:0]      c0_delta;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      c0_valid <= 1'b0;
      c0       <= '0;
      c0_delta <= '0;
    end else begin
      c0_valid <= cand_valid;
      c0       <= cand;
      c0_delta <= bank_delta;
    end
  end

  (* keep *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      c0_row     <= '0;
      c0_use     <= '0;
      c0_t0      <= '0;
      c0_t0_next <= {4{8'd1}};
    end else begin
      for (int l = 0; l < 4; l++) begin
        c0_use[l]     <= bank_use;
        c0_t0[l]      <= cand.t0;
        c0_t0_next[l] <= cand.t0[11:4] + 8'd1;
        for (int r = 0; r < 4; r++)
          for (int p = 0; p < N_PLACE; p++) c0_row[l][r][p] <= bank_col[r][5:2];
      end
    end
  end

  logic [3:0][3:0][N_PLACE-1:0][REC_W-1:0] record;

  for (genvar l = 0; l < 4; l++) begin : g_layer
    for (genvar r = 0; r < 4; r++) begin : g_bank
      for (genvar p = 0; p < N_PLACE; p++) begin : g_place
        ram_lut_tmr #(.WIDTH(REC_W), .DEPTH(16)) u_ram (
          .clk(clk), .we(write_on[0] && write_hit.cell_index[7:6] == 2'(l) && write_hit.cell_index[1:0] == 2'(r) && write_place[0] == 2'(p)),
          .waddr(write_hit.cell_index[5:2]), .wdata({write_hit.stamp, write_hit.fine, write_hit.last}),
          .raddr(c0_row[l][r][p]), .rdata(record[l][r][p])
        );
      end
    end
  end

  // DRIFT WINDOWS
  // A hit at drift d = 32 k + f reaches bin b - 1 or b for a left-right choice exactly
  // when d lies in a window that depends on the layer, the choice, the column offset and
  // one end of the slope span each. The windows reproduce the projection table for
  // association down to bin b - 1, so the store keeps no table entry.
  function automatic int window_end(input int layer, input int lr, input int delta, input int span,
                                    input bit upper);
    int w4, lever, reach, bound, value;

    w4    = (layer % 2 == 0) ? 2048 : 4096;
    lever = (3 - 2 * layer) * 317;
    reach = (((layer < 2) != (lr == 0)) != upper) ? (span - 1) * lever : (span - 2) * lever;
    if (lr != 0 && !upper) begin
      bound = 4096 * delta - w4 - reach - 64;
      value = -((-bound) >>> 2);
    end else if (lr != 0) begin
      bound = 4096 * (delta + 1) - w4 - reach + 64;
      value = ((bound - 1) >>> 2) + 1;
    end else if (!upper) begin
      bound = w4 + reach - 64 - 4096 * (delta + 1);
      value = (bound >>> 2) + 1;
    end else begin
      bound = w4 + reach + 64 - 4096 * delta;
      value = (bound >>> 2) + 1;
    end
    return (value < 0) ? 0 : (value > 512) ? 512 : value;
  endfunction

  // The end that reaches bin b - 1 takes offset b - c - 1.
  function automatic int window_low(input int layer, input int lr, input int offset, input int span);
    return window_end(layer, lr, (lr != 0) ? offset - 1 : offset, span, 1'b0);
  endfunction

  function automatic int window_limit(input int layer, input int lr, input int offset, input int span);
    return window_end(layer, lr, (lr != 0) ? offset : offset - 1, span, 1'b1);
  endfunction

  function automatic bit low_from_span_hi(input int layer, input int lr);
    return (layer < 2) == (lr != 0);
  endfunction

  // Of the four column offsets of a layer and choice, one window is always open, one is
  // always shut, one is bounded only from below and one only from above, each by one end
  // of the span. A place therefore needs one compare per choice, against the bound of its
  // bank's offset.
  localparam int SHUT = 0, OPEN = 1, FROM_LOW = 2, FROM_LIMIT = 3;

  function automatic int window_kind(input int layer, input int lr, input int delta);
    bit low_zero, limit_full, shut;

    low_zero   = 1'b1;
    limit_full = 1'b1;
    shut       = 1'b1;
    for (int e = 0; e < 4; e++) begin
      low_zero   = low_zero && window_low(layer, lr, 2 - delta, e) == 0;
      limit_full = limit_full && window_limit(layer, lr, 2 - delta, e) == 512;
      for (int f = 0; f < 4; f++)
        shut = shut && window_low(layer, lr, 2 - delta, e) >= window_limit(layer, lr, 2 - delta, f);
    end
    if (shut)                    return SHUT;
    if (low_zero && limit_full)  return OPEN;
    if (limit_full)              return FROM_LOW;
    if (low_zero)                return FROM_LIMIT;
    return -1;
  endfunction

  function automatic int bounded_delta(input int layer, input int lr, input int kind);
    int found = -1;
    for (int d = 0; d < 4; d++)
      if (window_kind(layer, lr, d) == kind) found = (found < 0) ? d : 4;
    return found;
  endfunction

  logic [1:0] kind_rom  [4][2][4];   // [layer][lr][column - b + 2]
  logic [9:0] low_rom   [4][2][4];   // [layer][lr][span end], at the offset bounded from below
  logic [9:0] limit_rom [4][2][4];   // at the offset bounded from above

  for (genvar l = 0; l < 4; l++) begin : g_rom_layer
    for (genvar lr = 0; lr < 2; lr++) begin : g_rom_lr
      localparam int LOW_DELTA   = bounded_delta(l, lr, FROM_LOW);
      localparam int LIMIT_DELTA = bounded_delta(l, lr, FROM_LIMIT);

      if (LOW_DELTA < 0 || LOW_DELTA > 3 || LIMIT_DELTA < 0 || LIMIT_DELTA > 3) begin : g_no_bound
        $error("window of layer %0d, choice %0d has no single bounded offset", l, lr);
      end
      for (genvar d = 0; d < 4; d++) begin : g_rom_delta
        if (window_kind(l, lr, d) < 0) begin : g_two_bounds
          $error("window of layer %0d, choice %0d, offset %0d has two bounds", l, lr, d);
        end
        assign kind_rom[l][lr][d] = 2'(window_kind(l, lr, d));
      end
      for (genvar e = 0; e < 4; e++) begin : g_rom_end
        assign low_rom[l][lr][e]   = 10'(window_low(l, lr, 2 - LOW_DELTA, e));
        assign limit_rom[l][lr][e] = 10'(window_limit(l, lr, 2 - LIMIT_DELTA, e));
      end
    end
  end

  // Per bank and choice, the bound and how the compare with it is used: a place is in the
  // window when (drift >= edge) ^ invert, or when invert alone without the compare.
  typedef struct packed {
    logic       compare;
    logic       invert;
    logic [9:0] edge_value;
  } rule_t;

  function automatic rule_t window_rule(input int layer, input int lr, input logic [1:0] delta,
                                        input logic [1:0] span_lo, input logic [1:0] span_hi);
    rule_t      rule;
    logic [1:0] low_end, limit_end;
    logic [1:0] kind;

    low_end   = low_from_span_hi(layer, lr) ? span_hi : span_lo;
    limit_end = low_from_span_hi(layer, lr) ? span_lo : span_hi;
    kind      = kind_rom[layer][lr][delta];
    rule.compare    = kind == 2'(FROM_LOW) || kind == 2'(FROM_LIMIT);
    rule.invert     = kind == 2'(OPEN) || kind == 2'(FROM_LIMIT);
    rule.edge_value = (kind == 2'(FROM_LIMIT)) ? limit_rom[layer][lr][limit_end] : low_rom[layer][lr][low_end];
    return rule;
  endfunction

  // STAGE 1, RECORDS AND DEADLINES
  typedef struct packed {
    logic       ok;       // valid, k in 0 to 15 and before the deadline
    logic [8:0] drift;
  } place_t;

  logic                         s1_valid;
  candidate_t                   s1;
  place_t [3:0][3:0][N_PLACE-1:0] s1_place;
  logic [3:0][3:0][1:0]         s1_delta;   // [layer copy][bank]
  rule_t [3:0][3:0][1:0]        s1_rule;    // [layer][bank][lr]

  // k = T - t0 lies in 0 to 15 exactly when T[11:4] equals t0[11:4] and T[3:0] >= t0[3:0],
  // or T[11:4] is one more and T[3:0] < t0[3:0]. The test is split this way, so that the
  // record read from the store meets no carry chain.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1       <= '0;
      s1_place <= '0;
    end else begin
      s1_valid <= c0_valid;
      s1       <= c0;
      for (int l = 0; l < 4; l++)
        for (int r = 0; r < 4; r++)
          for (int p = 0; p < N_PLACE; p++) begin
            automatic logic [11:0] stamp;
            automatic logic [4:0]  fine;
            automatic logic [3:0]  last, k;
            automatic logic        near;
            {stamp, fine, last} = record[l][r][p];
            k    = stamp[3:0] - c0_t0[l][3:0];
            near = (stamp[3:0] >= c0_t0[l][3:0]) ? stamp[11:4] == c0_t0[l][11:4] : stamp[11:4] == c0_t0_next[l];
            s1_place[l][r][p] <= '{ok: c0_use[l][r] && valid[l][r][c0_row[l][r][p]][p] && near && last >= k,
                                   drift: {k, fine}};
          end
    end
  end

  (* keep *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      s1_delta <= '0;
    end else begin
      for (int l = 0; l < 4; l++) s1_delta[l] <= c0_delta;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) s1_rule <= '0;
    else
      for (int l = 0; l < 4; l++)
        for (int r = 0; r < 4; r++)
          for (int c = 0; c < 2; c++) s1_rule[l][r][c] <= window_rule(l, c, c0_delta[r], c0.span_lo, c0.span_hi);
  end

  // STAGE 2, WINDOWS
  typedef struct packed {
    logic       late;     // not associated, sorts last
    logic [8:0] drift;
    logic [1:0] delta;
    logic [1:0] lr;       // bit 0 left, bit 1 right
  } entry_t;

  logic                             s2_valid;
  candidate_t                       s2;
  entry_t [3:0][3:0][N_PLACE-1:0]   s2_entry;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2       <= '0;
      s2_entry <= '0;
    end else begin
      s2_valid <= s1_valid;
      s2       <= s1;
      for (int l = 0; l < 4; l++)
        for (int r = 0; r < 4; r++)
          for (int p = 0; p < N_PLACE; p++) begin
            automatic place_t     item = s1_place[l][r][p];
            automatic logic [1:0] lr;
            for (int c = 0; c < 2; c++) begin
              automatic rule_t rule  = s1_rule[l][r][c];
              automatic logic  reach = {1'b0, item.drift} >= rule.edge_value;
              lr[c] = rule.compare ? reach ^ rule.invert : rule.invert;
            end
            s2_entry[l][r][p] <= '{late: !(item.ok && |lr), drift: item.drift, delta: s1_delta[l][r], lr: lr};
          end
    end
  end

  // STAGES 3 TO 5, TWO HITS PER LAYER IN ORDER OF STAMP, FINE TIME, COLUMN AND PLACE
  // Stamp and fine time order as the drift does, and the column as delta. The best two
  // of each bank are found first, then of each pair of banks, then of the layer. Every
  // step compares all its inputs at once and then selects. Within a bank the place
  // decides a tie, and across banks delta always does, so no key holds the place.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic ahead(input entry_t a, input entry_t b);
    return {a.late, a.drift, a.delta} < {b.late, b.drift, b.delta};
  endfunction

  // a in an earlier place of the same bank than b
  function automatic logic ahead_in_bank(input entry_t a, input entry_t b);
    return {a.late, a.drift} <= {b.late, b.drift};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  typedef entry_t [1:0] two_t;

  function automatic two_t best_two(input entry_t a, input entry_t b, input entry_t c);
    logic ab, ac, bc;
    ab = ahead_in_bank(a, b);
    ac = ahead_in_bank(a, c);
    bc = ahead_in_bank(b, c);
    if (ab && ac)       return {bc ? b : c, a};
    else if (!ab && bc) return {ac ? a : c, b};
    else                return {ab ? a : b, c};
  endfunction

  // best two of two pairs, each already in order
  function automatic two_t merge_two(input two_t a, input two_t b);
    logic first, a_second, b_second;
    first    = ahead(a[0], b[0]);
    a_second = ahead(a[1], b[0]);
    b_second = ahead(b[1], a[0]);
    if (first) return {a_second ? a[1] : b[0], a[0]};
    else       return {b_second ? b[1] : a[0], b[0]};
  endfunction

  function automatic logic many(input entry_t [3:0][N_PLACE-1:0] entries);
    int n = 0;
    for (int r = 0; r < 4; r++)
      for (int p = 0; p < N_PLACE; p++) n += int'(!entries[r][p].late);
    return n > 2;
  endfunction

  logic                 s3_valid, s4_valid;
  candidate_t           s3, s4;
  two_t [3:0][3:0]      s3_bank;    // [layer][bank]
  two_t [3:0][1:0]      s4_pair;
  logic [3:0]           s3_many;    // [layer], more than two hits in the window

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s3       <= '0;
      s4       <= '0;
      s3_bank  <= '0;
      s4_pair  <= '0;
      s3_many  <= '0;
      evt_cap  <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s3       <= s2;
      s4       <= s3;
      for (int l = 0; l < 4; l++) s3_many[l] <= s2_valid && many(s2_entry[l]);
      evt_cap  <= |s3_many;
      for (int l = 0; l < 4; l++) begin
        for (int r = 0; r < 4; r++) s3_bank[l][r] <= best_two(s2_entry[l][r][0], s2_entry[l][r][1], s2_entry[l][r][2]);
        for (int h = 0; h < 2; h++) s4_pair[l][h] <= merge_two(s3_bank[l][2 * h], s3_bank[l][2 * h + 1]);
      end
    end
  end

  // PRUNING BOUNDS
  // Pruning compares y2 - y1 with ceil(low / 2) and floor(high / 2) of the bounds on
  // 2 (x2 - x1). The slope terms take 4 values per layer distance and are tabulated.
  localparam int LAYER_H_U = 317;

  function automatic logic signed [13:0] half_term(input int span, input int offset, input int n,
                                                   input bit round_up);
    int value;

    value = (span - offset) * LAYER_H_U * n;
    return 14'(round_up ? -((-value) >>> 1) : value >>> 1);
  endfunction

  logic signed [13:0] half_lo_rom [1:3][4];
  logic signed [13:0] half_hi_rom [1:3][4];

  for (genvar n = 1; n <= 3; n++) begin : g_half_distance
    for (genvar e = 0; e < 4; e++) begin : g_half_end
      assign half_lo_rom[n][e] = half_term(e, 2, n, 1'b1);
      assign half_hi_rom[n][e] = half_term(e, 1, n, 1'b0);
    end
  end

  // STAGE 5, KEPT HITS, OPTIONS, POSITIONS AND PAIR WINDOWS
  // The last merge of the kept hits feeds the options directly. y = x - 1024 b, from
  // -2047 to 2559. A pair fits when y_b - high <= y_a <= y_b - low. Both ends are formed
  // here beside y_b, from the same column and drift, so that stage 6 only compares.
  // edge_low and edge_high are y_b - high and y_b - low at column offset 0 and drift 0.
  two_t [3:0]         kept;
  logic signed [13:0] edge_low  [1:3][1:3];   // [upper layer][distance]
  logic signed [13:0] edge_high [1:3][1:3];

  always_comb begin
    for (int l = 0; l < 4; l++) kept[l] = merge_two(s4_pair[l][0], s4_pair[l][1]);
    for (int b = 1; b < 4; b++)
      for (int n = 1; n < 4; n++) begin
        automatic logic signed [13:0] origin = 14'((b % 2 == 0) ? 512 - 2048 : 1024 - 2048);
        edge_low[b][n]  = origin - half_hi_rom[n][s4.span_hi] - 14'(prune_tol);
        edge_high[b][n] = origin - half_lo_rom[n][s4.span_lo] + 14'(prune_tol);
      end
  end

  logic                        s5_valid;
  candidate_t                  s5;
  logic [3:0][3:0]             s5_option;   // [layer][option]
  logic [3:0][3:0][12:0]       s5_y;
  logic signed [13:0]          s5_low  [1:3][1:3][4];   // [upper layer][distance][option]
  logic signed [13:0]          s5_high [1:3][1:3][4];
  kept_hit_t [3:0][1:0]        s5_hit;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      s5_valid  <= 1'b0;
      s5        <= '0;
      s5_option <= '0;
      s5_y      <= '0;
      s5_hit    <= '0;
      for (int b = 1; b < 4; b++)
        for (int n = 1; n < 4; n++)
          for (int ob = 0; ob < 4; ob++) begin
            s5_low[b][n][ob]  <= '0;
            s5_high[b][n][ob] <= '0;
          end
    end else begin
      s5_valid <= s4_valid;
      s5       <= s4;
      for (int l = 0; l < 4; l++)
        for (int h = 0; h < 2; h++) begin
          automatic logic signed [12:0] base = 13'(1024 * (int'(kept[l][h].delta) - 2) + ((l % 2 == 0) ? 512 : 1024));
          s5_hit[l][h] <= '{delta: kept[l][h].delta, drift: kept[l][h].drift};
          for (int lr = 0; lr < 2; lr++) begin
            s5_option[l][2 * h + lr] <= !kept[l][h].late && kept[l][h].lr[lr];
            s5_y[l][2 * h + lr]      <= (lr != 0) ? base + 13'(kept[l][h].drift) : base - 13'(kept[l][h].drift);
          end
        end
      for (int b = 1; b < 4; b++)
        for (int n = 1; n <= b; n++)
          for (int h = 0; h < 2; h++) begin
            automatic logic signed [13:0] low  = {edge_low[b][n][13:10] + 4'(kept[b][h].delta), edge_low[b][n][9:0]};
            automatic logic signed [13:0] high = {edge_high[b][n][13:10] + 4'(kept[b][h].delta), edge_high[b][n][9:0]};
            s5_low[b][n][2 * h]      <= low - 14'(kept[b][h].drift);
            s5_low[b][n][2 * h + 1]  <= low + 14'(kept[b][h].drift);
            s5_high[b][n][2 * h]     <= high - 14'(kept[b][h].drift);
            s5_high[b][n][2 * h + 1] <= high + 14'(kept[b][h].drift);
          end
    end
  end

  // STAGE 6, PRUNING
  // Besides the pair bits, each four-layer row (o0, o1) gets the options of layer 2 that
  // fit with o0 and o1, and the options of layer 3 that fit with o0 and o1, so that every
  // bit of the row is an AND of three.
  pair_fits_t  fits;

  always_comb
    for (int a = 0; a < 3; a++)
      for (int b = a + 1; b < 4; b++)
        for (int oa = 0; oa < 4; oa++)
          for (int ob = 0; ob < 4; ob++) begin
            automatic logic signed [13:0] y = 14'($signed(s5_y[a][oa]));
            fits[pair_of(a, b)][oa][ob] = s5_option[a][oa] && s5_option[b][ob]
                                          && y >= s5_low[b][b - a][ob] && s5_high[b][b - a][ob] >= y;
          end

  logic                  s6_valid;
  candidate_t            s6;
  pair_fits_t            s6_fits;
  logic [3:0][3:0][3:0]  s6_with2, s6_with3;   // [o0][o1][option of layer 2 or 3]

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      s6_valid <= 1'b0;
      s6       <= '0;
      s6_fits  <= '0;
      s6_with2 <= '0;
      s6_with3 <= '0;
    end else begin
      s6_valid <= s5_valid;
      s6       <= s5;
      s6_fits  <= fits;
      for (int o0 = 0; o0 < 4; o0++)
        for (int o1 = 0; o1 < 4; o1++)
          for (int o = 0; o < 4; o++) begin
            s6_with2[o0][o1][o] <= fits[0][o0][o1] && fits[1][o0][o] && fits[3][o1][o];
            s6_with3[o0][o1][o] <= fits[2][o0][o] && fits[4][o1][o];
          end
    end
  end

  // STAGE 7, COMBINATIONS AND ROW COUNTS
  // A row's count adds the counts of its nibbles, two by two. These sums of a few bits
  // are written as gates, because a carry chain for them costs a routed hop more.
  function automatic logic [4:0] add_small(input logic [4:0] a, input logic [4:0] b);
    logic [4:0] sum;
    logic       carry;
    carry = 1'b0;
    for (int i = 0; i < 5; i++) begin
      sum[i] = a[i] ^ b[i] ^ carry;
      carry  = a[i] & b[i] | carry & (a[i] ^ b[i]);
    end
    return sum;
  endfunction

  function automatic logic [2:0] ones4(input logic [3:0] bits);
    logic [2:0] count;
    count[0] = ^bits;
    count[1] = (bits[0] & bits[1]) ^ (bits[2] & bits[3]) ^ ((bits[0] ^ bits[1]) & (bits[2] ^ bits[3]));
    count[2] = &bits;
    return count;
  endfunction

  // The rows themselves are not carried on. Every row bit is an AND of an option of its
  // first free layer, one of its second and their pair bit, so stages 7 to 9 carry the
  // pair bits and the options that fit, and each lane forms its own row again in stage 10.
  typedef struct packed {
    pair_fits_t           fits;
    logic [3:0][3:0][3:0] with2, with3;
  } row_parts_t;

  logic                         s7_valid;
  candidate_t                   s7;
  row_parts_t                   s7_parts;
  logic [N_ROW-1:0][4:0]        s7_count;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      s7_valid <= 1'b0;
      s7       <= '0;
      s7_parts <= '0;
      s7_count <= '0;
    end else begin
      s7_valid <= s6_valid;
      s7       <= s6;
      s7_parts <= '{fits: s6_fits, with2: s6_with2, with3: s6_with3};
      for (int r = 0; r < N_ROW; r++) begin
        automatic logic [15:0] bits = row_bits(s6_fits, s6_with2, s6_with3, r);
        automatic logic [4:0]  low  = add_small(5'(ones4(bits[3:0])), 5'(ones4(bits[7:4])));
        automatic logic [4:0]  high = add_small(5'(ones4(bits[11:8])), 5'(ones4(bits[15:12])));
        s7_count[r] <= add_small(low, high);
      end
    end
  end

  // STAGE 8, COMBINATIONS BEFORE EACH ROW OF ITS GROUP OF EIGHT ROWS
  // Lanes only look at the first eight combinations, so the sums are kept to 4 bits and
  // 15 stands for 15 or more.
  function automatic logic [3:0] clip(input logic [7:0] count);
    return (count[7:4] != '0) ? 4'd15 : count[3:0];
  endfunction

  logic                         s8_valid;
  candidate_t                   s8;
  row_parts_t                   s8_parts;
  logic [N_ROW-1:0][3:0]        s8_before;   // within the row's group
  logic [3:0][3:0]              s8_group;    // combinations of each group

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      s8_valid  <= 1'b0;
      s8        <= '0;
      s8_parts  <= '0;
      s8_before <= '0;
      s8_group  <= '0;
    end else begin
      s8_valid <= s7_valid;
      s8       <= s7;
      s8_parts <= s7_parts;
      for (int g = 0; g < 4; g++) begin
        automatic logic [7:0] count [8];
        automatic logic [7:0] pair01, pair45, first4;
        for (int i = 0; i < 8; i++) count[i] = 8'(s7_count[8 * g + i]);
        pair01 = count[0] + count[1];
        pair45 = count[4] + count[5];
        first4 = pair01 + (count[2] + count[3]);
        s8_before[8 * g]     <= '0;
        s8_before[8 * g + 1] <= clip(count[0]);
        s8_before[8 * g + 2] <= clip(pair01);
        s8_before[8 * g + 3] <= clip(pair01 + count[2]);
        s8_before[8 * g + 4] <= clip(first4);
        s8_before[8 * g + 5] <= clip(first4 + count[4]);
        s8_before[8 * g + 6] <= clip(first4 + pair45);
        s8_before[8 * g + 7] <= clip(first4 + (pair45 + count[6]));
        s8_group[g]          <= clip(first4 + (pair45 + (count[6] + count[7])));
      end
    end
  end

  // STAGE 9, COMBINATIONS BEFORE EACH ROW
  // s9_above[r][j] tells whether more than j combinations lie before row r, which a sum of
  // clipped counts tells as well as the full one. The compares with the lane numbers are
  // split at bit 3, because synthesis puts a carry chain on every compare wider than 4 bits.
  logic [N_ROW:0][5:0] total_before;

  always_comb begin
    automatic logic [5:0] pair01 = 6'(s8_group[0]) + 6'(s8_group[1]);
    for (int i = 0; i < 8; i++) begin
      total_before[i]      = 6'(s8_before[i]);
      total_before[8 + i]  = 6'(s8_group[0]) + 6'(s8_before[8 + i]);
      total_before[16 + i] = pair01 + 6'(s8_before[16 + i]);
      total_before[24 + i] = pair01 + (6'(s8_group[2]) + 6'(s8_before[24 + i]));
    end
    total_before[N_ROW] = pair01 + (6'(s8_group[2]) + 6'(s8_group[3]));
  end

  logic                                s9_valid;
  candidate_t                          s9;
  row_parts_t                          s9_parts;
  logic [N_ROW:0][N_LANE_FIT-1:0]      s9_above;   // [row][lane]
  logic                                s9_over;    // more than 8 combinations

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      s9_valid <= 1'b0;
      s9       <= '0;
      s9_parts <= '0;
      s9_above <= '0;
      s9_over  <= 1'b0;
    end else begin
      s9_valid <= s8_valid;
      s9       <= s8;
      s9_parts <= s8_parts;
      s9_over  <= total_before[N_ROW][5:4] != '0 || total_before[N_ROW][3] && total_before[N_ROW][2:0] != '0;
      for (int r = 0; r <= N_ROW; r++)
        for (int j = 0; j < N_LANE_FIT; j++) s9_above[r][j] <= total_before[r][5:3] != '0 || total_before[r][2:0] > 3'(j);
    end
  end

  // STAGE 10, ROW OF EACH LANE
  // Lane j takes the row with at most j combinations before it and more than j through
  // it, and in it the set bit of rank j less the combinations before the row. That rank
  // counts the combinations since the last one that starts a row, and combination i
  // starts a row exactly when some row has i combinations before it.
  logic [N_ROW-1:0][3:0] row_first, row_second;   // options of the row's two free layers that fit
  logic [N_LANE_FIT-1:0] starts;

  always_comb begin
    for (int r = 0; r < N_ROW; r++) begin
      automatic int low = r % 4;
      if (r < 16) begin
        row_first[r]  = s9_parts.with2[r / 4][low];
        row_second[r] = s9_parts.with3[r / 4][low];
      end else if (r < 20) begin
        row_first[r]  = s9_parts.fits[0][low];
        row_second[r] = s9_parts.fits[1][low];
      end else if (r < 24) begin
        row_first[r]  = s9_parts.fits[0][low];
        row_second[r] = s9_parts.fits[2][low];
      end else if (r < 28) begin
        row_first[r]  = s9_parts.fits[1][low];
        row_second[r] = s9_parts.fits[2][low];
      end else begin
        row_first[r]  = s9_parts.fits[3][low];
        row_second[r] = s9_parts.fits[4][low];
      end
    end
    starts[0] = 1'b1;
    for (int i = 1; i < N_LANE_FIT; i++) begin
      starts[i] = 1'b0;
      for (int r = 0; r <= N_ROW; r++) starts[i] = starts[i] || s9_above[r][i - 1] && !s9_above[r][i];
    end
  end

  logic                           s10_valid;
  candidate_t                     s10;
  logic [N_LANE_FIT-1:0]          s10_on;
  logic [N_LANE_FIT-1:0][15:0]    s10_bits;
  logic [N_LANE_FIT-1:0][4:0]     s10_row;
  logic [N_LANE_FIT-1:0][2:0]     s10_rank;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      s10_valid    <= 1'b0;
      s10          <= '0;
      s10_on       <= '0;
      s10_bits     <= '0;
      s10_row      <= '0;
      s10_rank     <= '0;
      evt_overflow <= 1'b0;
    end else begin
      s10_valid    <= s9_valid;
      s10          <= s9;
      evt_overflow <= s9_valid && s9_over;
      for (int j = 0; j < N_LANE_FIT; j++) begin
        automatic logic [3:0]  first  = '0;
        automatic logic [3:0]  second = '0;
        automatic logic [4:0]  row    = '0;
        automatic logic [2:0]  rank   = '0;
        automatic logic        on     = 1'b0;
        automatic logic        set1   = 1'b0;
        automatic logic        set2   = 1'b0;
        automatic logic [3:0][3:0] pair;
        automatic logic [15:0] bits;
        for (int r = 0; r < N_ROW; r++)
          if (!s9_above[r][j] && s9_above[r + 1][j]) begin
            first  = first | row_first[r];
            second = second | row_second[r];
            row    = row | 5'(r);
            on     = 1'b1;
            set1   = set1 || r / 4 == 4;
            set2   = set2 || r / 4 == 5;
          end
        // the pair bits of the row's two free layers: 12 for set 1, 13 for set 2, 23 otherwise
        pair = set1 ? s9_parts.fits[3] : set2 ? s9_parts.fits[4] : s9_parts.fits[5];
        for (int ob = 0; ob < 4; ob++)
          for (int oc = 0; oc < 4; oc++) bits[4 * ob + oc] = first[ob] && second[oc] && pair[ob][oc];
        for (int i = 1; i <= j; i++) rank = starts[i] ? 3'd0 : rank + 3'd1;
        s10_on[j]   <= s9_valid && on;
        s10_bits[j] <= bits;
        s10_row[j]  <= row;
        s10_rank[j] <= rank;
      end
    end
  end

  // STAGE 11, COMBINATION OF EACH LANE
  // The set bit of the lane's rank lies in the last nibble with at most rank set bits
  // below it. Every nibble picks its bit for the rank left over at the same time, and the
  // nibble found selects one of the four picks, so that no count runs through the row.
  function automatic logic [1:0] nth_of_nibble(input logic [3:0] bits, input logic [1:0] rank);
    logic [1:0] index, seen;
    index = '0;
    seen  = '0;
    for (int b = 0; b < 4; b++) begin
      if (bits[b] && seen == rank) index = 2'(b);
      seen = seen + 2'(bits[b]);
    end
    return index;
  endfunction

  function automatic logic [3:0] nth_bit(input logic [15:0] bits, input logic [2:0] rank);
    logic [2:0][2:0] count;
    logic [3:0][3:0] prior;     // set bits in the nibbles below
    logic [3:1]      reached;   // at most rank set bits below the nibble
    logic [3:0][1:0] pick;
    logic [1:0]      nibble;
    for (int h = 0; h < 3; h++) count[h] = ones4(bits[4 * h +: 4]);
    prior[0] = '0;
    prior[1] = 4'(count[0]);
    prior[2] = 4'(add_small(5'(count[0]), 5'(count[1])));
    prior[3] = 4'(add_small(5'(prior[2]), 5'(count[2])));
    for (int h = 1; h < 4; h++) reached[h] = !prior[h][3] && prior[h][2:0] <= rank;
    for (int h = 0; h < 4; h++) pick[h] = nth_of_nibble(bits[4 * h +: 4], rank[1:0] - prior[h][1:0]);
    // reached is a thermometer, so the nibble is the count of its upper three bits
    nibble = {reached[2], reached[1] ^ reached[2] ^ reached[3]};
    return {nibble, pick[nibble]};
  endfunction

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      job_valid  <= 1'b0;
      job_cand   <= '0;
      lane_valid <= '0;
      lane_combo <= '0;
    end else begin
      job_valid <= s10_valid;
      job_cand  <= s10;
      for (int j = 0; j < N_LANE_FIT; j++) begin
        lane_valid[j] <= s10_on[j];
        lane_combo[j] <= combo_decode({s10_row[j], nth_bit(s10_bits[j], s10_rank[j])});
      end
    end
  end

  // POSITIONS AND KEPT HITS OF THE JOB
  seg_delay #(.W($bits(lane_y)), .D(6)) u_y_delay (.clk(clk), .d(s5_y), .q(lane_y));
  seg_delay #(.W($bits(lane_hit)), .D(6)) u_hit_delay (.clk(clk), .d(s5_hit), .q(lane_hit));

endmodule
