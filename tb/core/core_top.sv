// Processing core of both superlayers and the correlator, with flat ports for the core testbench.
module core_top
  import dtt_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic [11:0]                     bx,
  input  logic                            ph,
  input  logic                            clear_sweep,

  // CONFIGURATION
  input  logic [2:0]                      cfg_threshold,
  input  logic [15:0]                     cfg_chi2_cut,
  input  logic [9:0]                      cfg_prune_tol,
  input  logic [11:0]                     cfg_match_window,

  // LANE PORTS
  input  logic [N_LANE-1:0]               lane_valid,
  input  hit_t [N_LANE-1:0]               lane_hit,
  output logic [N_LANE-1:0]               lane_pop,

  // OUTPUTS, superlayer index first
  output logic                            frame_valid,
  output frame_t                          frame,
  output logic [1:0]                      seg_valid,
  output segment_t [1:0]                  seg,
  output logic [1:0][N_VPORT-1:0]         vote_valid,
  output vote_t [1:0][N_VPORT-1:0]        vote,
  output logic [1:0]                      assoc_valid,
  output hit_t [1:0]                      assoc_hit,
  output logic [1:0][N_WAY-1:0]           scan_valid,
  output scan_word_t [1:0][N_WAY-1:0]     scan,

  // SEGMENT REPLAY, replaces the seg_sl outputs at the correlator
  input  logic                            replay,
  input  logic [1:0]                      replay_seg_valid,
  input  segment_t [1:0]                  replay_seg,

  // EVENTS, superlayer 1 in the upper byte
  output logic [15:0]                     vote_evt,
  output logic [15:0]                     hist_evt,
  output logic [15:0]                     seg_evt,
  output logic [7:0]                      corr_evt,
  output logic [1:0]                      sweep_busy
);

  cfg_t       cfg;
  logic [2:0] rst_tmr;

  assign cfg     = '{threshold: cfg_threshold, chi2_cut: cfg_chi2_cut,
                     prune_tol: cfg_prune_tol, match_window: cfg_match_window};
  assign rst_tmr = {3{rst}};

  // SUPERLAYERS
  logic [1:0][111:0] assoc_entry;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][111:0] tbl_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar s = 0; s < N_SL; s++) begin : g_sl
    vote_gen #(.SL(s)) u_vote (
      .clk         (clk),
      .rst_tmr     (rst_tmr),
      .rst         (rst),
      .bx          (bx),
      .ph          (ph),
      .lane_valid  (lane_valid[N_LANE_SL*s +: N_LANE_SL]),
      .lane_hit    (lane_hit[N_LANE_SL*s +: N_LANE_SL]),
      .lane_pop    (lane_pop[N_LANE_SL*s +: N_LANE_SL]),
      .vote_valid  (vote_valid[s]),
      .vote        (vote[s]),
      .assoc_valid (assoc_valid[s]),
      .assoc_hit   (assoc_hit[s]),
      .assoc_entry (assoc_entry[s]),
      .tbl_we      (1'b0),
      .tbl_addr    (7'd0),
      .tbl_wdata   (112'd0),
      .tbl_rdata   (tbl_rdata[s]),
      .tbl_re      (1'b0),
      .evt         (vote_evt[8*s +: 8]),
      .ecc_inject  (2'b00)
    );

    hist_plane u_hist (
      .clk         (clk),
      .rst_tmr     (rst_tmr),
      .rst         (rst),
      .bx          (bx),
      .ph          (ph),
      .clear_sweep (clear_sweep),
      .vote_valid  (vote_valid[s]),
      .vote        (vote[s]),
      .scan_valid  (scan_valid[s]),
      .scan        (scan[s]),
      .sweep_busy  (sweep_busy[s]),
      .evt         (hist_evt[8*s +: 8]),
      .ecc_inject  (2'b00)
    );

    seg_sl #(.SL(s)) u_seg (
      .clk         (clk),
      .rst_tmr     (rst_tmr),
      .rst         (rst),
      .bx          (bx),
      .ph          (ph),
      .cfg         (cfg),
      .scan_valid  (scan_valid[s]),
      .scan        (scan[s]),
      .assoc_valid (assoc_valid[s]),
      .assoc_hit   (assoc_hit[s]),
      .assoc_entry (assoc_entry[s]),
      .seg_valid   (seg_valid[s]),
      .seg         (seg[s]),
      .evt         (seg_evt[8*s +: 8]),
      .ecc_inject  (2'b00)
    );
  end

  // CORRELATOR
  logic [1:0]     corr_seg_valid;
  segment_t [1:0] corr_seg;

  assign corr_seg_valid = replay ? replay_seg_valid : seg_valid;
  assign corr_seg       = replay ? replay_seg : seg;

  correlator u_corr (
    .clk         (clk),
    .rst_tmr     (rst_tmr),
    .rst         (rst),
    .bx          (bx),
    .ph          (ph),
    .cfg         (cfg),
    .seg_valid   (corr_seg_valid),
    .seg         (corr_seg),
    .frame_valid (frame_valid),
    .frame       (frame),
    .evt         (corr_evt),
    .ecc_inject  (2'b00)
  );

endmodule
