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
  logic [N_LANE_FIT-1:0]   fit_valid;
  combo_t                  fit_combo [N_LANE_FIT];
  logic [15:0]             fit_chi2 [N_LANE_FIT];
  logic [3:0][16:0]        fit_x [N_LANE_FIT];

  for (genvar j = 0; j < N_LANE_FIT; j++) begin : g_lane
    seg_fit_lane u_lane (
      .clk       (clk),
      .rst       (rst),
      .in_valid  (lane_valid[j]),
      .in_combo  (lane_combo[j]),
      .in_y      (lane_y),
      .in_bin    (job_cand.bin),
      .out_valid (fit_valid[j]),
      .out_combo (fit_combo[j]),
      .out_chi2  (fit_chi2[j]),
      .out_x     (fit_x[j])
    );
  end

  // JOB CONTEXT OF THE SEGMENT STAGE
  logic                 head_valid;
  logic [11:0]          head_t0;
  logic                 head_rank;
  logic [5:0]           head_bin;
  kept_hit_t [3:0][1:0] head_hit;

  seg_delay #(.W(20), .D(7)) u_head_delay (
    .clk (clk),
    .d   ({job_valid, job_cand.t0, job_cand.rank, job_cand.bin}),
    .q   ({head_valid, head_t0, head_rank, head_bin})
  );
  seg_delay #(.W($bits(lane_hit)), .D(7)) u_hit_delay (.clk(clk), .d(lane_hit), .q(head_hit));

  // SELECTION
  // The lanes hold the combinations in order, and every lane ahead of another has at
  // least its hits. A lane wins when it beats every lane after it and no lane before it
  // beats it: it passes, and a later lane fails, has fewer hits or a chi2 not below it.
  function automatic logic [2:0] hits_of(input logic [2:0] set);
    return (set == 3'd0) ? 3'd4 : 3'd3;
  endfunction

  logic [N_LANE_FIT-1:0] pass;
  logic [N_LANE_FIT-1:0] win_d;

  always_comb begin
    for (int j = 0; j < N_LANE_FIT; j++) pass[j] = fit_valid[j] && cfg.chi2_cut >= fit_chi2[j];
    for (int j = 0; j < N_LANE_FIT; j++) begin
      win_d[j] = pass[j];
      for (int n = 0; n < N_LANE_FIT; n++) begin
        if (n < j)
          win_d[j] = win_d[j] && !(pass[n] && (fit_combo[n].set == 3'd0 && fit_combo[j].set != 3'd0
                                               || fit_chi2[j] >= fit_chi2[n]));
        else if (n > j)
          win_d[j] = win_d[j] && (!pass[n] || fit_combo[j].set == 3'd0 && fit_combo[n].set != 3'd0
                                  || fit_chi2[n] >= fit_chi2[j]);
      end
    end
  end

  logic [N_LANE_FIT-1:0] win;
  combo_t                pick_combo [N_LANE_FIT];
  logic [15:0]           pick_chi2 [N_LANE_FIT];
  logic [3:0][16:0]      pick_x [N_LANE_FIT];
  logic [3:0][17:0]      pick_coef_a [N_LANE_FIT];   // FIT_A and FIT_B of the lane's set
  logic [3:0][17:0]      pick_coef_b [N_LANE_FIT];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) win <= '0;
    else     win <= win_d;
  end

  // The coefficients are looked up here, to keep the table off the multiplier input.
  always_ff @(posedge clk)
    for (int j = 0; j < N_LANE_FIT; j++) begin
      pick_combo[j] <= fit_combo[j];
      pick_chi2[j]  <= fit_chi2[j];
      pick_x[j]     <= fit_x[j];
      for (int l = 0; l < 4; l++) begin
        pick_coef_a[j][l] <= 18'(FIT_A[(fit_combo[j].set > 3'd4) ? 3'd0 : fit_combo[j].set][l]);
        pick_coef_b[j][l] <= 18'(FIT_B[(fit_combo[j].set > 3'd4) ? 3'd0 : fit_combo[j].set][l]);
      end
    end

  // PRODUCTS OF THE KEPT COMBINATION
  // Each product stays below 2^33 in magnitude, the sums below 2^35.
  combo_t             kept_combo;
  logic [15:0]        kept_chi2;
  logic               kept_valid;
  logic signed [33:0] product_a [4];
  logic signed [33:0] product_b [4];

  always_ff @(posedge clk) begin
    automatic combo_t           combo  = '0;
    automatic logic [15:0]      chi2   = '0;
    automatic logic [3:0][16:0] x      = '0;
    automatic logic [3:0][17:0] coef_a = '0;
    automatic logic [3:0][17:0] coef_b = '0;
    for (int j = 0; j < N_LANE_FIT; j++)
      if (win[j]) begin
        combo  = combo | pick_combo[j];
        chi2   = chi2 | pick_chi2[j];
        x      = x | pick_x[j];
        coef_a = coef_a | pick_coef_a[j];
        coef_b = coef_b | pick_coef_b[j];
      end
    kept_combo <= combo;
    kept_chi2  <= chi2;
    for (int l = 0; l < 4; l++) begin
      product_a[l] <= 34'($signed(coef_a[l]) * $signed({1'b0, x[l]}));
      product_b[l] <= 34'($signed(coef_b[l]) * $signed({1'b0, x[l]}));
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) kept_valid <= 1'b0;
    else     kept_valid <= |win;
  end

  // POSITION, SLOPE AND HIT IDENTITIES
  logic signed [35:0] sum_a, sum_b;
  logic signed [19:0] x_ref_wide, tan_wide;
  hit_id_t [3:0]      kept_id;

  always_comb begin
    sum_a = (36'(product_a[0]) + 36'(product_a[1])) + (36'(product_a[2]) + 36'(product_a[3]));
    sum_b = (36'(product_b[0]) + 36'(product_b[1])) + (36'(product_b[2]) + 36'(product_b[3]));
    x_ref_wide = 20'((sum_a + 36'sd32768) >>> 16);
    tan_wide   = 20'((sum_b + 36'sd32768) >>> 16);
    for (int l = 0; l < 4; l++) begin
      automatic kept_hit_t  hit    = head_hit[l][kept_combo.option[l][1]];
      automatic logic [5:0] column = head_bin + 6'(hit.delta) - 6'd2;
      automatic logic [5:0] stamp  = head_t0[5:0] + 6'(hit.drift[8:5]);
      kept_id[l] = missing_layer(kept_combo.set, 2'(l)) ? '0
                   : '{valid: 1'b1, column: column, stamp: stamp, fine: hit.drift[4:0]};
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
