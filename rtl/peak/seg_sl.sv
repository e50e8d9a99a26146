// Segment finder of one superlayer: peak search, association and eight fit lanes.
module seg_sl
  import dtt_pkg::*;
  import fit_pkg::*;
  import dtt_constants_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  parameter int SL         = 0,
  /* verilator lint_on UNUSEDPARAM */
  parameter int SCAN_DELAY = 3     // cycles from the scan start to the first scan words
) (
  input  logic                   clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]             rst_tmr,      // the unit holds no protected state
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   rst,
  input  logic [11:0]            bx,
  input  logic                   ph,
  input  cfg_t                   cfg,

  input  logic [N_WAY-1:0]       scan_valid,   // one scan word per way
  input  scan_word_t [N_WAY-1:0] scan,

  input  logic                   assoc_valid,
  input  hit_t                   assoc_hit,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [111:0]           assoc_entry,  // the drift windows replace the table entry
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                   seg_valid,
  output segment_t               seg,
  output logic                   group_done,    // pulse after the last segment of a slot group
  output logic [11:0]            group_t0,

  output logic [7:0]             evt,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]             ecc_inject    // no EBR in this unit
  /* verilator lint_on UNUSEDSIGNAL */
);

  // SCHEDULE, IN CYCLES AFTER THE SCAN START
  localparam int CAND_CYCLE = SCAN_DELAY + 16;        // candidate 0 leaves the peak finder
  localparam int JOB_CYCLE  = CAND_CYCLE + 10;        // job 0 loaded into lane 0
  localparam int SEG_CYCLE  = JOB_CYCLE + 19;         // segment of lane 0 on seg
  localparam int DONE_CYCLE = SEG_CYCLE + N_LANE_FIT; // group_done
  // A hit is last read by association when candidate 7 enters it. Association delays
  // hits and candidates alike, so its input stage leaves this bound unchanged.
  localparam int RETAIN     = SCAN_BX_OFFSET + (CAND_CYCLE + 8) / 2 + 1;

  // PEAKS
  logic       cand_valid;
  candidate_t cand;
  logic       evt_extra, evt_stray;

  seg_peak #(.SCAN_DELAY(SCAN_DELAY)) u_peak (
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
  logic       job_valid;
  logic [2:0] job_lane;
  lane_job_t  job;
  kept_hit_t [3:0] job_second;
  logic       evt_drop, evt_store;

  seg_assoc #(.RETAIN(RETAIN)) u_assoc (
    .clk          (clk),
    .rst          (rst),
    .bx           (bx),
    .prune_tol    (cfg.prune_tol),
    .assoc_valid  (assoc_valid),
    .assoc_hit    (assoc_hit),
    .cand_valid   (cand_valid),
    .cand         (cand),
    .job_valid    (job_valid),
    .job_lane     (job_lane),
    .job          (job),
    .job_second   (job_second),
    .evt_drop     (evt_drop),
    .evt_overflow (evt_store)
  );

  // FIT LANES
  logic [N_LANE_FIT-1:0] lane_overflow, lane_soon, lane_group;
  lane_result_t          lane_result [N_LANE_FIT];

  for (genvar j = 0; j < N_LANE_FIT; j++) begin : g_lane
    seg_fit_lane u_lane (
      .clk          (clk),
      .rst          (rst),
      .chi2_cut     (cfg.chi2_cut),
      .load         (job_valid && job_lane == 3'(j)),
      .job          (job),
      .job_second   (job_second),
      .result_soon  (lane_soon[j]),
      .result_group (lane_group[j]),
      .result       (lane_result[j]),
      .evt_overflow (lane_overflow[j])
    );
  end

  // KEPT HITS OF EVERY JOB
  // Entry {t0[2], lane} is read in the cycle in which the lane announces its result.
  // The job of the same lane two groups later writes it a cycle after that.
  typedef struct packed {
    logic [11:0]     t0;
    logic            rank;
    logic [5:0]      bin;
    kept_hit_t [3:0] hit_first;
  } job_head_t;

  job_head_t       head_store [16];
  kept_hit_t [3:0] second_store [16];
  job_head_t       kept_head;
  kept_hit_t [3:0] kept_second;
  logic [3:0]      soon_entry, second_entry;
  logic            second_valid;

  always_ff @(posedge clk)
    if (job_valid)
      head_store[{job.t0[2], job_lane}] <= '{t0: job.t0, rank: job.rank, bin: job.bin, hit_first: job.hit_first};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      second_valid <= 1'b0;
      second_entry <= '0;
    end else begin
      second_valid <= job_valid;
      second_entry <= {job.t0[2], job_lane};
    end
  end

  always_ff @(posedge clk)
    if (second_valid) second_store[second_entry] <= job_second;

  always_comb begin
    soon_entry = '0;
    for (int j = 0; j < N_LANE_FIT; j++)
      if (lane_soon[j]) soon_entry = {lane_group[j], 3'(j)};
  end

  always_ff @(posedge clk) begin
    kept_head   <= head_store[soon_entry];
    kept_second <= second_store[soon_entry];
  end

  // KEPT COMBINATION
  // Lane j finishes j cycles after lane 0, so one stage serves all lanes.
  lane_result_t kept;
  logic         kept_valid;

  always_comb begin
    kept = '0;
    for (int j = 0; j < N_LANE_FIT; j++) kept = kept | lane_result[j];
  end

  assign kept_valid = kept.valid;

  // POSITIONS OF THE KEPT COMBINATION
  // The four positions of every layer are formed from the kept hits while the lane
  // results are combined, so that the options only select one of them.
  logic [3:0][3:0][16:0] option_x;   // [layer][option]

  always_comb begin
    for (int l = 0; l < 4; l++)
      for (int o = 0; o < 4; o++) begin
        // The wire sits at 1024 c + 512 in even layers and at 1024 (c + 1) in odd ones,
        // with c = bin + delta - 1 from 0 to 63.
        automatic kept_hit_t   hit         = o[1] ? kept_second[l] : kept_head.hit_first[l];
        automatic logic [6:0]  next_column = 7'(kept_head.bin) + 7'(hit.delta);
        automatic logic [5:0]  column      = 6'(next_column - 7'd1);
        automatic logic [16:0] wire_x      = (l % 2 == 0) ? {1'b0, column, 1'b1, 9'd0} : {next_column, 10'd0};
        option_x[l][o] = o[0] ? wire_x + 17'(hit.drift) : wire_x - 17'(hit.drift);
      end
  end

  logic                  place_valid;
  logic [2:0]            place_set;
  logic [3:0][17:0]      place_coef_a, place_coef_b;   // FIT_A and FIT_B of the set
  logic [11:0]           place_t0;
  logic                  place_rank;
  logic [2:0]            place_hits;
  logic [15:0]           place_chi2;
  logic [3:0][16:0]      place_x;
  logic [5:0]            place_bin;
  kept_hit_t [3:0]       place_hit;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      place_valid <= 1'b0;
      place_set   <= '0;
      place_coef_a <= '0;
      place_coef_b <= '0;
      place_t0    <= '0;
      place_rank  <= '0;
      place_hits  <= '0;
      place_chi2  <= '0;
      place_x     <= '0;
      place_bin   <= '0;
      place_hit   <= '0;
    end else begin
      place_valid <= kept_valid;
      place_set   <= kept.combo.set;
      // The coefficients are looked up here, to keep the table off the multiplier input.
      for (int l = 0; l < 4; l++) begin
        place_coef_a[l] <= 18'(FIT_A[kept.combo.set][l]);
        place_coef_b[l] <= 18'(FIT_B[kept.combo.set][l]);
      end
      place_t0    <= kept_head.t0;
      place_rank  <= kept_head.rank;
      place_hits  <= kept.hits;
      place_chi2  <= kept.chi2;
      place_bin   <= kept_head.bin;
      for (int l = 0; l < 4; l++) begin
        place_hit[l] <= kept.combo.option[l][1] ? kept_second[l] : kept_head.hit_first[l];
        place_x[l]   <= missing_layer(kept.combo.set, 2'(l)) ? '0 : option_x[l][kept.combo.option[l]];
      end
    end
  end

  // POSITION AND SLOPE
  // Each product stays below 2^33 in magnitude, the sums below 2^35.
  logic signed [33:0]      product_a [4];
  logic signed [33:0]      product_b [4];
  logic                    product_valid;
  logic [2:0]              product_set;
  logic [11:0]             product_t0;
  logic                    product_rank;
  logic [2:0]              product_hits;
  logic [15:0]             product_chi2;
  logic [5:0]              product_bin;
  kept_hit_t [3:0]         product_hit;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0]             match_window;   // matching is done in the correlator
  /* verilator lint_on UNUSEDSIGNAL */

  assign match_window = cfg.match_window;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      product_a[l] <= 34'($signed(place_coef_a[l]) * $signed({1'b0, place_x[l]}));
      product_b[l] <= 34'($signed(place_coef_b[l]) * $signed({1'b0, place_x[l]}));
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      product_valid <= 1'b0;
      product_set   <= '0;
      product_t0    <= '0;
      product_rank  <= '0;
      product_hits  <= '0;
      product_chi2  <= '0;
      product_bin   <= '0;
      product_hit   <= '0;
    end else begin
      product_valid <= place_valid;
      product_set   <= place_set;
      product_t0    <= place_t0;
      product_rank  <= place_rank;
      product_hits  <= place_hits;
      product_chi2  <= place_chi2;
      product_bin   <= place_bin;
      product_hit   <= place_hit;
    end
  end

  logic signed [35:0] sum_a, sum_b;
  logic signed [19:0] x_ref_wide, tan_wide;
  hit_id_t [3:0]      product_id;

  always_comb begin
    sum_a = (36'(product_a[0]) + 36'(product_a[1])) + (36'(product_a[2]) + 36'(product_a[3]));
    sum_b = (36'(product_b[0]) + 36'(product_b[1])) + (36'(product_b[2]) + 36'(product_b[3]));
    x_ref_wide = 20'((sum_a + 36'sd32768) >>> 16);
    tan_wide   = 20'((sum_b + 36'sd32768) >>> 16);
    for (int l = 0; l < 4; l++) begin
      automatic kept_hit_t  hit    = product_hit[l];
      automatic logic [5:0] column = product_bin + 6'(hit.delta) - 6'd1;
      automatic logic [5:0] stamp  = product_t0[5:0] + 6'(hit.drift[8:5]);
      product_id[l] = missing_layer(product_set, 2'(l)) ? '0
                      : '{valid: 1'b1, column: column, stamp: stamp, fine: hit.drift[4:0]};
    end
  end

  // OUTPUT
  logic [12:0] done_delta;

  assign done_delta = {bx, ph} - 13'(DONE_CYCLE - 1);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      seg_valid  <= 1'b0;
      seg        <= '0;
      group_done <= 1'b0;
      group_t0   <= '0;
      evt        <= '0;
    end else begin
      seg_valid  <= product_valid;
      if (product_valid) begin
        seg.t0    <= product_t0;
        seg.rank  <= product_rank;
        seg.hits  <= product_hits;
        seg.x_ref <= (x_ref_wide < 0) ? 16'd0 : (x_ref_wide > 20'sd65535) ? 16'hffff : 16'(x_ref_wide);
        seg.tan   <= (tan_wide < -20'sd1024) ? 11'h400 : (tan_wide > 20'sd1023) ? 11'h3ff : 11'(tan_wide);
        seg.chi2  <= product_chi2;
        seg.id    <= product_id;
      end
      group_done <= done_delta[2:0] == 3'b101;
      group_t0   <= done_delta[12:1] - 12'(SCAN_BX_OFFSET);
      evt[0]     <= evt_extra;
      evt[1]     <= |lane_overflow;
      evt[2]     <= evt_drop;
      evt[3]     <= product_valid;
      evt[4]     <= 1'b0;
      evt[5]     <= 1'b0;
      evt[6]     <= evt_store;
      evt[7]     <= evt_stray;
    end
  end

endmodule
