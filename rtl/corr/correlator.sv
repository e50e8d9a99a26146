// Release buffer, ghost cancellation, superlayer matching and primitive ranking.
module correlator
  import dtt_pkg::*;
  import dtt_constants_pkg::*;
(
  input  logic           clk,
  input  logic [2:0]     rst_tmr,
  input  logic           rst,
  input  logic [11:0]    bx,
  input  logic           ph,
  input  cfg_t           cfg,

  input  logic [1:0]     seg_valid,
  input  segment_t [1:0] seg,
  input  logic [1:0]     group_done,
  input  logic [11:0]    group_t0 [2],

  output logic           frame_valid,  // one frame per crossing, to the output framer
  output frame_t         frame,

  output logic [7:0]     evt,
  input  logic [1:0]     ecc_inject
);

  // RELEASE SCHEDULE
  // The buffer is read for crossing T in bx = T + 43 (rank 0 in phase 0, rank 1
  // in phase 1) and its frame is valid in bx = T + 46, phase 1.
  localparam int READ_BX = LATENCY_BX - 5;

  // GHOST CANCELLATION
  logic [1:0] accept;
  logic [1:0] late;
  logic [1:0] early;
  logic [1:0] keep  [2];
  logic [1:0] ghost [2];
  logic [11:0] release_t0;
  logic [11:0] t0_s1;
  logic [11:0] t0_s2;

  assign release_t0 = bx - 12'(READ_BX);

  for (genvar sl = 0; sl < 2; sl++) begin : g_ghost
    corr_ghost u_ghost (
      .clk           (clk),
      .rst           (rst),
      .bx            (bx),
      .ph            (ph),
      .seg_valid     (seg_valid[sl]),
      .seg           (seg[sl]),
      .seg_accept    (accept[sl]),
      .seg_late      (late[sl]),
      .seg_early     (early[sl]),
      .release_slot  (t0_s2[2:0]),
      .release_keep  (keep[sl]),
      .release_ghost (ghost[sl])
    );
  end

  // RELEASE BUFFER
  // One 72-bit word per segment at {t0 mod 64, rank}, one memory per superlayer.
  // Words are encoded straight from the segment ports so that the last
  // segment of a group can be read back in the next cycle.
  typedef struct packed {
    logic [11:0] t0;
    logic        rank;
    logic [2:0]  hits;
    logic [15:0] x_ref;
    logic [10:0] tan;
    logic [15:0] chi2;
    logic [4:0]  spare;
  } payload_t;

  logic [1:0] inject_pending;
  logic [1:0] inject_now [2];
  logic [71:0] write_word [2];
  logic [71:0] read_word  [2];
  logic [6:0]  read_addr;

  always_ff @(posedge clk or posedge rst)
    if (rst)                     inject_pending <= '0;
    else if (ecc_inject != '0)   inject_pending <= ecc_inject;
    else if (accept != '0)       inject_pending <= '0;

  // An injection goes into superlayer 0 when both write in the same cycle.
  assign inject_now[0] = accept[0] ? inject_pending : 2'b00;
  assign inject_now[1] = accept[1] && !accept[0] ? inject_pending : 2'b00;

  assign read_addr = {release_t0[5:0], ph};

  for (genvar sl = 0; sl < 2; sl++) begin : g_buffer
    payload_t payload;
    logic [63:0] data;
    logic [63:0] flip;

    assign payload = '{t0: seg[sl].t0, rank: seg[sl].rank, hits: seg[sl].hits, x_ref: seg[sl].x_ref,
                       tan: seg[sl].tan, chi2: seg[sl].chi2, spare: '0};
    assign data = payload;
    assign flip = {57'd0, inject_now[sl][1], inject_now[sl][1] | inject_now[sl][0], 5'd0};
    assign write_word[sl] = {secded64_check(data, 1'b0), data ^ flip};

    ram_sdp #(.WIDTH(72), .DEPTH(128)) u_ram (
      .clk   (clk),
      .we    (accept[sl]),
      .waddr ({seg[sl].t0[5:0], seg[sl].rank}),
      .wdata (write_word[sl]),
      .re    (1'b1),
      .raddr (read_addr),
      .rdata (read_word[sl])
    );
  end

  // DECODE, ONE RANK PER CYCLE
  // The syndrome is registered before the correction, because the EBR output
  // and the full decode do not fit one 80 MHz cycle. Rank 0 is corrected in
  // phase 0 and rank 1 in phase 1, so both are ready for crossing t0_s2 in the
  // following phase 0.
  typedef struct packed {
    logic [2:0]  hits;
    logic [15:0] x_ref;
    logic [10:0] tan;
    logic [15:0] chi2;
  } fields_t;

  logic [71:0] syndrome_word [2];
  logic [7:0]  syndrome [2];
  fields_t     rank_word [2][2];    // [sl][rank]
  logic [1:0]  rank_ok   [2];
  logic [1:0]  rank_corrected [2];
  logic [1:0]  rank_tag  [2];       // word belongs to the released crossing

  always_ff @(posedge clk)
    for (int sl = 0; sl < 2; sl++) begin
      syndrome_word[sl] <= read_word[sl];
      syndrome[sl]      <= read_word[sl][71:64] ^ secded64_check(read_word[sl][63:0], 1'b0);
    end

  logic [63:0] corrected_data [2];
  logic [1:0]  corrected_ok;
  logic [1:0]  corrected_single;

  for (genvar sl = 0; sl < 2; sl++) begin : g_correct
    corr_correct u_correct (
      .data_in   (syndrome_word[sl][63:0]),
      .syndrome  (syndrome[sl]),
      .data      (corrected_data[sl]),
      .ok        (corrected_ok[sl]),
      .corrected (corrected_single[sl])
    );
  end

  // The tag is checked before the register, while t0_s1 holds the crossing
  // and ph the rank of the word, so only the segment fields are kept.
  always_ff @(posedge clk) begin
    if (ph) t0_s1 <= release_t0;
    else    t0_s2 <= t0_s1;
    for (int sl = 0; sl < 2; sl++) begin
      payload_t word;

      word = corrected_data[sl];
      rank_word[sl][ph]      <= '{hits: word.hits, x_ref: word.x_ref, tan: word.tan, chi2: word.chi2};
      rank_ok[sl][ph]        <= corrected_ok[sl];
      rank_corrected[sl][ph] <= corrected_single[sl];
      rank_tag[sl][ph]       <= word.t0 == t0_s1 && word.rank == ph && word.spare == '0;
    end
  end

  // SEGMENTS OF THE CROSSING
  // A kept entry whose tag is not the released crossing, or whose spare bits
  // are set, is counted and left out.
  // Buffer errors count only for kept entries, because a stale word is read
  // again every 64 crossings.
  logic [1:0]  present [2];
  logic [1:0]  tag_error;
  logic [1:0]  ecc_corrected [2];
  logic [1:0]  ecc_failed [2];
  logic [2:0]  hits  [2][2];
  logic [15:0] x_ref [2][2];
  logic [10:0] tan   [2][2];
  logic [15:0] chi2  [2][2];

  always_comb
    for (int sl = 0; sl < 2; sl++) begin
      tag_error[sl] = 1'b0;
      for (int r = 0; r < 2; r++) begin
        present[sl][r]       = keep[sl][r] && rank_ok[sl][r] && rank_tag[sl][r];
        ecc_corrected[sl][r] = keep[sl][r] && rank_corrected[sl][r];
        ecc_failed[sl][r]    = keep[sl][r] && !rank_ok[sl][r];
        if (keep[sl][r] && rank_ok[sl][r] && !rank_tag[sl][r]) tag_error[sl] = 1'b1;
        hits[sl][r]  = rank_word[sl][r].hits;
        x_ref[sl][r] = rank_word[sl][r].x_ref;
        tan[sl][r]   = rank_word[sl][r].tan;
        chi2[sl][r]  = rank_word[sl][r].chi2;
      end
    end

  // MATCHING AND RANKING
  frame_t     ranked;
  logic [1:0] match_count;
  logic [1:0] beyond_count;

  corr_match u_match (
    .clk          (clk),
    .step         ({ph, !ph}),
    .match_window (cfg.match_window),
    .t0           (t0_s2),
    .present      (present),
    .hits         (hits),
    .x_ref        (x_ref),
    .tan          (tan),
    .chi2         (chi2),
    .frame        (ranked),
    .match_count  (match_count),
    .beyond_count (beyond_count)
  );

  // FRAME OUTPUT
  // The first frames after reset wait until the pipeline holds valid crossings.
  // A frame is written only when it carries the crossing that is due by bx,
  // because the crossings in flight when the counter is loaded would reach the
  // framer with a t0 of the old count.
  logic [2:0]  prime;
  logic [11:0] due_t0;

  always_ff @(posedge clk or posedge rst)
    if (rst)                      prime <= '0;
    else if (ph && prime != 3'd7) prime <= prime + 3'd1;

  assign due_t0 = bx - 12'(LATENCY_BX - 2);

  always_ff @(posedge clk)
    if (!ph) frame <= ranked;

  always_ff @(posedge clk or posedge rst)
    if (rst) frame_valid <= 1'b0;
    else     frame_valid <= !ph && prime >= 3'd5 && ranked.t0 == due_t0;

  // GROUP DONE CHECK
  // Groups close on the schedule, so group_done is only compared with the
  // open group.
  logic [1:0] group_stray;

  for (genvar sl = 0; sl < 2; sl++) begin : g_done
    assign group_stray[sl] = group_done[sl] && group_t0[sl][11:2] != 10'((bx - 12'(SCAN_BX_OFFSET + 5)) >> 2);
  end

  // EVENTS
  // Counts of two per crossing are spread over the crossing's two cycles.
  logic match_left;
  logic beyond_left;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      evt         <= '0;
      match_left  <= 1'b0;
      beyond_left <= 1'b0;
    end else begin
      evt[0] <= ph ? ghost[0][0] | ghost[1][0] : ghost[0][1] | ghost[1][1];
      evt[1] <= |late;
      evt[2] <= !ph ? beyond_count != '0 : beyond_left;
      evt[3] <= !ph ? match_count != '0  : match_left;
      evt[4] <= ph ? ecc_corrected[0][0] | ecc_corrected[1][0] : ecc_corrected[0][1] | ecc_corrected[1][1];
      evt[5] <= ph ? ecc_failed[0][0] | ecc_failed[1][0] : ecc_failed[0][1] | ecc_failed[1][1];
      evt[6] <= |early || |group_stray;
      evt[7] <= !ph && |tag_error;
      if (!ph) begin
        match_left  <= match_count == 2'd2;
        beyond_left <= beyond_count == 2'd2;
      end
    end

  logic unused;
  assign unused = ^{rst_tmr, cfg.threshold, cfg.chi2_cut, cfg.prune_tol};

endmodule

// SECDED (72, 64) correction from a registered syndrome, turn 0.
// It shares the file with the correlator, so that every file list that builds
// the correlator also builds it.
/* verilator lint_off DECLFILENAME */
module corr_correct
  import dtt_constants_pkg::*;
(
  input  logic [63:0] data_in,
  input  logic [7:0]  syndrome,
  output logic [63:0] data,
  output logic        ok,          // no error, or a single one
  output logic        corrected
);

  // The syndrome is decoded by nibble, so each data bit needs one AND.
  logic [15:0] high_hot;
  logic [15:0] low_hot;
  logic [63:0] flip;

  always_comb begin
    high_hot = 16'(1) << syndrome[7:4];
    low_hot  = 16'(1) << syndrome[3:0];
    for (int i = 0; i < 64; i++) flip[i] = high_hot[SECDED64_COL[i][7:4]] && low_hot[SECDED64_COL[i][3:0]];
  end

  // The single-error flag is a 256-bit table indexed by the syndrome. abc maps
  // the equivalent OR of 72 column compares onto LUT6 cells at twice the size.
  function automatic logic [255:0] single_table();
    logic [255:0] table_bits;

    table_bits = '0;
    for (int i = 0; i < 64; i++) table_bits[SECDED64_COL[i]] = 1'b1;
    for (int k = 0; k < 8; k++) table_bits[1 << k] = 1'b1;
    return table_bits;
  endfunction

  localparam logic [255:0] SINGLE = single_table();

  assign data      = data_in ^ flip;
  assign corrected = SINGLE[syndrome];
  assign ok        = syndrome == '0 || corrected;

endmodule
/* verilator lint_on DECLFILENAME */
