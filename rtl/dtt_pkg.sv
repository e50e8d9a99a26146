// Board-wide sizes, schedule offsets and interface records.
package dtt_pkg;

  // Every unit uses only part of this package.
  /* verilator lint_off UNUSEDPARAM */

  // SIZES
  localparam int N_SL      = 2;
  localparam int N_LAYER   = 4;
  localparam int N_COL     = 64;
  localparam int N_LANE    = 16;
  localparam int N_LANE_SL = 8;
  localparam int N_WAY     = 16;  // per superlayer
  localparam int N_BANK    = 8;   // per superlayer
  localparam int N_FITLANE = 16;
  localparam int BX_W      = 12;

  // SCHEDULE, in crossings
  localparam int DL_OFFSET      = 20;  // DL(t0) = (t0 & ~1) + 20
  localparam int LIVE_OFFSET    = 20;  // hit A live for B while S_B <= T_A + 20
  localparam int REL_BX         = 6;   // a hit of start S is released at bx = S + 6, phase 0
  localparam int N_VPORT        = 8;   // vote word ports into the histogram
  localparam int SCAN_BX_OFFSET = 30;  // scan of the group from t0g starts at bx = t0g + 30, phase 0
  localparam int LATENCY_BX     = 48;
  localparam int VOTE_LEAD      = 45;  // cycles, a vote word is issued at most this far ahead of its read

  // RECEIVED HIT
  typedef struct packed {
    logic [1:0]  layer;
    logic [5:0]  column;
    logic [11:0] stamp;   // T, front-end count
    logic [4:0]  fine;
    logic [11:0] start;   // S, front-end count of the head word
  } hit_t;

  // VOTE WORD
  typedef struct packed {
    logic [3:0]  way;
    logic [5:0]  addr;    // {G, pg[2]}
    logic        turn;    // t0[6]
    logic [63:0] mask;    // bit 32 i + 8 s + p
  } vote_t;

  // SCAN OUTPUT
  typedef struct packed {
    logic [11:0] group_t0;  // t0g, crossing of slot 0
    logic [2:0]  pg;
    logic [1:0]  layer;
    logic [63:0] flags;
  } scan_word_t;

  // PEAK CANDIDATE
  typedef struct packed {
    logic [11:0] t0;
    logic        rank;      // 0 for the better candidate of its slot
    logic [5:0]  bin;
    logic [1:0]  slope;
    logic [1:0]  span_lo;
    logic [1:0]  span_hi;
    logic [2:0]  count;
  } candidate_t;

  // HIT IDENTITY, for ghost cancellation
  typedef struct packed {
    logic        valid;
    logic [5:0]  column;
    logic [5:0]  stamp;   // T mod 64
    logic [4:0]  fine;
  } hit_id_t;

  // FITTED SEGMENT
  typedef struct packed {
    logic [11:0]  t0;
    logic         rank;
    logic [2:0]   hits;
    logic [15:0]  x_ref;  // u, reference plane
    logic [10:0]  tan;    // 1/512, two's complement
    logic [15:0]  chi2;   // u^2
    hit_id_t [3:0] id;    // per layer
  } segment_t;

  // OUTPUT
  typedef struct packed {
    logic [1:0]  sl_mask;
    logic [2:0]  hits_m1;
    logic [15:0] position;
    logic [10:0] tan;
    logic [7:0]  chi2;
  } primitive_t;

  typedef struct packed {
    logic [11:0] t0;
    logic [1:0]  valid;
    logic [1:0]  zero;
    primitive_t  prim0;
    primitive_t  prim1;
  } frame_t;

  // CONFIGURATION, voted, in the processing domain
  typedef struct packed {
    logic [2:0]  threshold;
    logic [15:0] chi2_cut;
    logic [9:0]  prune_tol;
    logic [11:0] match_window;
  } cfg_t;

endpackage
