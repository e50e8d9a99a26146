// Segment finder of one superlayer: peak search, association, eight fit lanes and the segment stage.
module seg_sl
  import dtt_pkg::*;
  import fit_pkg::*;
  import dtt_constants_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  parameter int SL = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic                       clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]                 rst_tmr,      // the unit holds no protected state
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                       rst,
  input  logic [11:0]                bx,
  input  logic                       ph,
  input  cfg_t                       cfg,

  input  logic [N_WAY-1:0]      scan_valid,   // one scan word per way
  input  scan_word_t [N_WAY-1:0] scan,

  input  logic                       assoc_valid,
  input  hit_t                       assoc_hit,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [111:0]               assoc_entry,  // the drift windows replace the table entry
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                       seg_valid,    // candidate 2 i + rank of the group scanned from s, in cycle s + 29 + 2 i + rank
  output segment_t                   seg,

  output logic [7:0]                 evt,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                 ecc_inject    // no EBR in this unit
  /* verilator lint_on UNUSEDSIGNAL */
);

  // PEAKS
  logic       cand_valid;
  candidate_t cand;
  logic       evt_extra, evt_stray;

  seg_peak u_peak (
    .clk        (clk),
    .rst        (rst),
    .bx         (bx),
    .ph         (ph),
    .threshold  (cfg.threshold),
    .scan_valid (scan_valid),
    .scan       (scan),
    .cand_valid (cand_valid),
    .cand       (cand),
    .evt_extra  (evt_extra),
    .evt_stray  (evt_stray)
  );

  // ASSOCIATION
  logic                          job_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  candidate_t                    job_cand;     // slope, span and count end with association
  /* verilator lint_on UNUSEDSIGNAL */
  logic [N_LANE_FIT-1:0]         lane_valid;
  combo_t [N_LANE_FIT-1:0]       lane_combo;
  logic [3:0][3:0][12:0]         lane_y;
  kept_hit_t [3:0][1:0]          lane_hit;
  logic                          evt_cap, evt_overflow, evt_store;

  seg_assoc u_assoc (
    .clk          (clk),
    .rst          (rst),
    .bx_half      (bx[11]),
    .prune_tol    (cfg.prune_tol),
    .assoc_valid  (assoc_valid),
    .assoc_hit    (assoc_hit),
    .cand_valid   (cand_valid),
    .cand         (cand),
    .job_valid    (job_valid),
    .job_cand     (job_cand),
    .lane_valid   (lane_valid),
    .lane_combo   (lane_combo),
    .lane_y       (lane_y),
    .lane_hit     (lane_hit),
    .evt_cap      (evt_cap),
    .evt_overflow (evt_overflow),
    .evt_store    (evt_store)
  );

  // FIT LANES
  logic [N_LANE_FIT-1:0]   fit_valid, fit_full;
  combo_t                  fit_combo [N_LANE_FIT];
  logic [15:0]             fit_chi2 [N_LANE_FIT];

  for (genvar j = 0; j < N_LANE_FIT; j++) begin : g_lane
    seg_fit_lane u_lane (
      .clk       (clk),
      .rst       (rst),
      .in_valid  (lane_valid[j]),
      .in_combo  (lane_combo[j]),
      .in_y      (lane_y),
      .out_valid (fit_valid[j]),
      .out_combo (fit_combo[j]),
      .out_full  (fit_full[j]),
      .out_chi2  (fit_chi2[j])
    );
  end

  // JOB CONTEXT OF THE SEGMENT STAGE
  // The positions y = x - 1024 b of every option wait beside the lanes with the bin, so
  // that the kept combination selects its positions after the lanes rather than among them.
  logic                  head_valid;
  logic [11:0]           head_t0;
  logic                  head_rank;
  kept_hit_t [3:0][1:0]  head_hit;
  logic [5:0]            wait_bin;
  logic [3:0][3:0][12:0] option_y;   // [layer][option]

  seg_delay #(.W(14), .D(7)) u_head_delay (
    .clk (clk),
    .d   ({job_valid, job_cand.t0, job_cand.rank}),
    .q   ({head_valid, head_t0, head_rank})
  );
  seg_delay #(.W($bits(lane_hit)), .D(7)) u_hit_delay (.clk(clk), .d(lane_hit), .q(head_hit));
  seg_delay #(.W(6 + $bits(lane_y)), .D(6)) u_y_delay (.clk(clk), .d({job_cand.bin, lane_y}), .q({wait_bin, option_y}));

  // SELECTION
  // The lanes hold the combinations in order, and every lane ahead of another has at
  // least its hits. A lane wins when it beats every lane after it and no lane before it
  // beats it: it passes, and a later lane fails, has fewer hits or a chi2 not below it.
  function automatic logic [2:0] hits_of(input logic [2:0] set);
    return (set == 3'd0) ? 3'd4 : 3'd3;
  endfunction

  logic [N_LANE_FIT-1:0] pass;
  logic [N_LANE_FIT-1:0] win_d;
  combo_t                win_combo_d;

  always_comb begin
    for (int j = 0; j < N_LANE_FIT; j++) pass[j] = fit_valid[j] && cfg.chi2_cut >= fit_chi2[j];
    for (int j = 0; j < N_LANE_FIT; j++) begin
      win_d[j] = pass[j];
      for (int n = 0; n < N_LANE_FIT; n++) begin
        if (n < j)
          win_d[j] = win_d[j] && !(pass[n] && (fit_full[n] && !fit_full[j] || fit_chi2[j] >= fit_chi2[n]));
        else if (n > j)
          win_d[j] = win_d[j] && (!pass[n] || fit_full[j] && !fit_full[n] || fit_chi2[n] >= fit_chi2[j]);
      end
    end
    win_combo_d = '0;
    for (int j = 0; j < N_LANE_FIT; j++)
      if (win_d[j]) win_combo_d = win_combo_d | fit_combo[j];
  end

  // The winner's combination is registered with the decision, so that only a table or
  // a 4:1 select sits in front of each multiplier. The coefficients of each layer and
  // sum read their own kept copy of the set, because synthesis otherwise derives the
  // table bits from one another in a chain of LUTs. At most one lane wins. Without a
  // winner the products carry no meaning, because the segment is not sent.
  logic [N_LANE_FIT-1:0] win;
  combo_t                win_combo;
  logic [3:0][1:0][2:0]  win_set;   // [layer][A or B]
  logic [15:0]           pick_chi2 [N_LANE_FIT];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) win <= '0;
    else     win <= win_d;
  end

  always_ff @(posedge clk) begin
    win_combo <= win_combo_d;
    for (int j = 0; j < N_LANE_FIT; j++) pick_chi2[j] <= fit_chi2[j];
  end

  (* keep *)
  always_ff @(posedge clk)
    for (int l = 0; l < 4; l++)
      for (int c = 0; c < 2; c++) win_set[l][c] <= win_combo_d.set;

  // PRODUCTS OF THE KEPT COMBINATION
  // The multipliers take y rather than x = 1024 b + y. The weights of x_ref add up to
  // 2^16 or 2^16 - 1 for every set and those of the slope to 0, so the bin only adds
  // 1024 b times that sum, which enters the sum with the rounding half. Each product
  // stays below 2^28 in magnitude, the sums below 2^33.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic int weight_sum(input logic signed [19:0] weights [5][4], input int set);
    int sum = 0;
    for (int l = 0; l < 4; l++) sum += int'(weights[set][l]);
    return sum;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar set = 0; set < 5; set++) begin : g_weights
    if (weight_sum(FIT_A, set) != 65536 && weight_sum(FIT_A, set) != 65535) begin : g_sum_a
      $error("x_ref weights of set %0d add up to %0d", set, weight_sum(FIT_A, set));
    end
    if (weight_sum(FIT_B, set) != 0) begin : g_sum_b
      $error("slope weights of set %0d add up to %0d", set, weight_sum(FIT_B, set));
    end
  end

  combo_t             kept_combo;
  logic [15:0]        kept_chi2;
  logic               kept_valid;
  logic [5:0]         kept_bin;
  logic [35:0]        kept_offset;   // rounding half and 1024 b times the weight sum
  logic signed [33:0] product_a [4];
  logic signed [33:0] product_b [4];
  logic [3:0][12:0]   operand_y;
  logic [3:0][17:0]   operand_a, operand_b;

  always_comb
    for (int l = 0; l < 4; l++) begin
      operand_y[l] = option_y[l][win_combo.option[l]];
      operand_a[l] = 18'(FIT_A[(win_set[l][0] > 3'd4) ? 3'd0 : win_set[l][0]][l]);
      operand_b[l] = 18'(FIT_B[(win_set[l][1] > 3'd4) ? 3'd0 : win_set[l][1]][l]);
    end

  always_ff @(posedge clk) begin
    automatic logic [15:0] chi2  = '0;
    automatic logic        short = 1'b0;
    for (int j = 0; j < N_LANE_FIT; j++)
      if (win[j]) chi2 = chi2 | pick_chi2[j];
    for (int set = 0; set < 5; set++)
      if (weight_sum(FIT_A, set) == 65535 && win_combo.set == 3'(set)) short = 1'b1;
    kept_combo  <= win_combo;
    kept_chi2   <= chi2;
    kept_bin    <= wait_bin;
    kept_offset <= {4'd0, wait_bin, 26'd32768} - (short ? {20'd0, wait_bin, 10'd0} : 36'd0);
    for (int l = 0; l < 4; l++) begin
      product_a[l] <= 34'($signed(operand_a[l]) * $signed(operand_y[l]));
      product_b[l] <= 34'($signed(operand_b[l]) * $signed(operand_y[l]));
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) kept_valid <= 1'b0;
    else     kept_valid <= |win;
  end

  // POSITION, SLOPE AND HIT IDENTITIES
  // The offset is added with the first pair of products, as a carry-save step, so that
  // the sums take two carry chains. Both hits of a layer get their identity, and
  // the kept one is chosen after the adders.
  logic signed [35:0] sum_a, sum_b;
  logic signed [19:0] x_ref_wide, tan_wide;
  hit_id_t [3:0]      kept_id;

  function automatic logic signed [35:0] round_pair(input logic signed [33:0] first, input logic signed [33:0] second,
                                                    input logic [35:0] offset);
    logic [35:0] a, b, bits;
    logic [34:0] carry;
    a     = 36'(first);
    b     = 36'(second);
    bits  = a ^ b ^ offset;
    carry = 35'((a & b) | (a & offset) | (b & offset));
    return bits + {carry, 1'b0};
  endfunction

  always_comb begin
    sum_a = round_pair(product_a[0], product_a[1], kept_offset) + (36'(product_a[2]) + 36'(product_a[3]));
    sum_b = round_pair(product_b[0], product_b[1], 36'd32768) + (36'(product_b[2]) + 36'(product_b[3]));
    x_ref_wide = 20'(sum_a >>> 16);
    tan_wide   = 20'(sum_b >>> 16);
    for (int l = 0; l < 4; l++) begin
      automatic hit_id_t [1:0] both;
      for (int h = 0; h < 2; h++)
        both[h] = '{valid: 1'b1, column: kept_bin + 6'(head_hit[l][h].delta) - 6'd2,
                    stamp: head_t0[5:0] + 6'(head_hit[l][h].drift[8:5]), fine: head_hit[l][h].drift[4:0]};
      kept_id[l] = missing_layer(kept_combo.set, 2'(l)) ? '0 : both[kept_combo.option[l][1]];
    end
  end

  // OUTPUT
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] match_window;   // matching is done in the correlator
  /* verilator lint_on UNUSEDSIGNAL */

  assign match_window = cfg.match_window;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      seg_valid <= 1'b0;
      seg       <= '0;
      evt       <= '0;
    end else begin
      seg_valid <= kept_valid && head_valid;
      if (kept_valid) begin
        seg.t0    <= head_t0;
        seg.rank  <= head_rank;
        seg.hits  <= hits_of(kept_combo.set);
        // saturation by the bits above the field, to keep compares off the sums
        seg.x_ref <= x_ref_wide[19] ? 16'd0 : (x_ref_wide[18:16] != '0) ? 16'hffff : x_ref_wide[15:0];
        seg.tan   <= (tan_wide[19:10] == '0 || tan_wide[19:10] == '1) ? tan_wide[10:0]
                     : tan_wide[19] ? 11'h400 : 11'h3ff;
        seg.chi2  <= kept_chi2;
        seg.id    <= kept_id;
      end
      evt[0] <= evt_extra;
      evt[1] <= evt_overflow;
      evt[2] <= evt_cap;
      evt[3] <= kept_valid && head_valid;
      evt[4] <= 1'b0;
      evt[5] <= 1'b0;
      evt[6] <= evt_store;
      evt[7] <= evt_stray;
    end
  end

endmodule
