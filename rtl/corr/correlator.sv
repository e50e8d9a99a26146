// Ghost cancellation, superlayer matching and primitive ranking on the segment finder's schedule.
module correlator
  import dtt_pkg::*;
(
  input  logic           clk,
  input  logic [2:0]     rst_tmr,
  input  logic           rst,
  input  logic [11:0]    bx,
  input  logic           ph,
  input  cfg_t           cfg,

  input  logic [1:0]     seg_valid,
  input  segment_t [1:0] seg,

  output logic           frame_valid,  // one frame per crossing, to the output framer
  output frame_t         frame,

  output logic [7:0]     evt,
  input  logic [1:0]     ecc_inject
);

  // SCHEDULE
  // Candidate idx = 2 i + rank of the group with scan start s = 2 t0g + 60
  // arrives in cycle s + 29 + idx (C = 2 bx + ph), so rank 0 of crossing T
  // comes in bx = T + 44, phase 1 and rank 1 in bx = T + 45, phase 0. The
  // best two of T are chosen in bx = T + 46, phase 0 and its frame is valid
  // in phase 1.
  localparam int SCAN_CYCLES    = 60;  // s - 2 t0g
  localparam int RESULT_CYCLES  = 29;  // first result after the scan start
  localparam int ARRIVAL_CYCLES = SCAN_CYCLES + RESULT_CYCLES;

  // ARRIVAL CHECK
  // A segment is taken only in its own cycle. One that comes later is counted
  // as not ready and one that comes earlier as early, and neither is used.
  logic [12:0] due_key;                 // {t0, rank} due in this cycle
  logic [1:0]  accept;
  logic [1:0]  late;
  logic [1:0]  early;

  assign due_key = {bx, ph} - 13'(ARRIVAL_CYCLES);

  for (genvar sl = 0; sl < 2; sl++) begin : g_arrival
    logic [12:0] age;

    assign age         = due_key - {seg[sl].t0, seg[sl].rank};
    assign accept[sl]  = seg_valid[sl] && !rst && age == '0;
    assign late[sl]    = seg_valid[sl] && !rst && age != '0 && !age[12];
    assign early[sl]   = seg_valid[sl] && !rst && age[12];
  end

  // COUNTER JUMP
  // When bx does not step by one, as after a reload of the counter, the two
  // crossings in flight hold segments of the old count. Their frames are not
  // written, and the ghost store, which holds the crossings before by
  // position, is emptied.
  logic [11:0] bx_next;
  logic        restart;
  logic        restarted;

  always_ff @(posedge clk)
    if (ph) bx_next <= bx + 12'd1;

  assign restart = !ph && bx != bx_next;

  always_ff @(posedge clk or posedge rst)
    if (rst)      restarted <= 1'b0;
    else if (!ph) restarted <= restart;

  // GHOST CANCELLATION
  logic [1:0] keep  [2];
  logic [1:0] ghost [2];

  for (genvar sl = 0; sl < 2; sl++) begin : g_ghost
    corr_ghost u_ghost (
      .clk     (clk),
      .rst     (rst),
      .bx      (bx),
      .ph      (ph),
      .restart (restart),
      .arrival (accept[sl]),
      .seg     (seg[sl]),
      .keep    (keep[sl]),
      .ghost   (ghost[sl])
    );
  end

  // MATCHING AND RANKING
  primitive_t prim0;
  primitive_t prim1;
  logic [1:0] prim_valid;
  logic [1:0] match_count;
  logic [1:0] beyond_count;

  corr_match u_match (
    .clk          (clk),
    .ph           (ph),
    .match_window (cfg.match_window),
    .seg          (seg),
    .present      (keep),
    .prim0        (prim0),
    .prim1        (prim1),
    .valid        (prim_valid),
    .match_count  (match_count),
    .beyond_count (beyond_count)
  );

  // FRAME OUTPUT
  // The crossing is registered with the choice of the best two, and the
  // primitives are selected in the cycle of frame_valid.
  logic [11:0] frame_t0;

  always_ff @(posedge clk)
    if (!ph) frame_t0 <= bx - 12'(LATENCY_BX - 2);

  assign frame = '{t0: frame_t0, valid: prim_valid, zero: 2'b00, prim0: prim0, prim1: prim1};

  always_ff @(posedge clk or posedge rst)
    if (rst) frame_valid <= 1'b0;
    else     frame_valid <= !ph && !restart && !restarted;

  // EVENTS
  // Counts of two per crossing are spread over the crossing's two cycles.
  logic match_left;
  logic beyond_left;
  logic ghost_left;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      evt         <= '0;
      match_left  <= 1'b0;
      beyond_left <= 1'b0;
      ghost_left  <= 1'b0;
    end else begin
      evt[0] <= !ph ? ghost[0][0] | ghost[1][0] : ghost_left;
      evt[1] <= |late;
      evt[2] <= !ph ? beyond_count != '0 : beyond_left;
      evt[3] <= !ph ? match_count != '0  : match_left;
      evt[4] <= 1'b0;
      evt[5] <= 1'b0;
      evt[6] <= |early;
      evt[7] <= 1'b0;
      if (!ph) begin
        match_left  <= match_count == 2'd2;
        beyond_left <= beyond_count == 2'd2;
        ghost_left  <= ghost[0][1] | ghost[1][1];
      end
    end

  // The correlator holds no RAM, so buffer errors (events 4, 5 and 7) and the
  // injection of class 4 do not occur.
  logic unused;
  assign unused = ^{rst_tmr, cfg.threshold, cfg.chi2_cut, cfg.prune_tol, ecc_inject};

endmodule
