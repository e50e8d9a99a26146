// Ghost cancellation of one superlayer against the segments of the 16 crossings before.
module corr_ghost
  import dtt_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic [11:0] bx,
  input  logic       ph,
  input  logic       restart,      // bx jumped, the stored entries are not the last 16 crossings

  input  logic       arrival,      // segment taken this cycle, rank 0 in phase 1, rank 1 in phase 0
  input  segment_t   seg,

  output logic [1:0] keep,         // per rank, crossing bx - 46, valid in phase 0
  output logic [1:0] ghost
);

  // ENTRY FORMAT
  // Bit 16 of a missing hit is stored as 0 and compared as 1, so a missing
  // hit never equals anything and the layer test is a plain 18-bit compare.
  // A segment has 3 or 4 hits, so hits[2] alone orders the hit counts.
  typedef struct packed {
    logic [16:0]   order;               // {hits[2], ~chi2}
    hit_id_t [3:0] id;
  } entry_t;

  function automatic hit_id_t stored_id(input hit_id_t id);
    return {id[17], id[16] & id.valid, id[15:0]};
  endfunction

  function automatic hit_id_t probe_id(input hit_id_t id);
    return {id[17], id[16] | !id.valid, id[15:0]};
  endfunction

  // ARRIVAL REGISTER
  // Rank 0 of crossing T is compared in phase 0 of bx = T + 45 and rank 1 in
  // phase 1, so ph gives the rank of the registered arrival.
  logic          s1_valid;
  entry_t        s1_entry;
  hit_id_t [3:0] s1_probe;
  logic [16:0]   s1_rival;              // ~order

  always_ff @(posedge clk or posedge rst)
    if (rst) s1_valid <= 1'b0;
    else     s1_valid <= arrival;

  always_ff @(posedge clk) begin
    s1_entry.order <= {seg.hits[2], ~seg.chi2};
    s1_rival       <= {~seg.hits[2], seg.chi2};
    for (int l = 0; l < 4; l++) begin
      s1_entry.id[l] <= stored_id(seg.id[l]);
      s1_probe[l]    <= probe_id(seg.id[l]);
    end
  end

  // STORE
  // A ring of 16 crossings, two ranks each, written every crossing in phase 1
  // of bx = T + 45 at slot T mod 16, after the compare of rank 1 has read the
  // crossing 16 before. Rank 0 of the open crossing waits in its own register
  // until then, so every stored entry is inside the window of the arrival.
  entry_t     ring       [16][2];
  logic [1:0] ring_valid [16];
  entry_t     open_entry;
  logic       open_valid;
  logic [3:0] write_slot;

  assign write_slot = bx[3:0] + 4'd3;   // (bx - 45) mod 16

  always_ff @(posedge clk)
    if (!ph) open_entry <= s1_entry;

  always_ff @(posedge clk or posedge rst)
    if (rst)      open_valid <= 1'b0;
    else if (!ph) open_valid <= s1_valid && !restart;

  always_ff @(posedge clk)
    if (ph) begin
      ring[write_slot][0] <= open_entry;
      ring[write_slot][1] <= s1_entry;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) ring_valid <= '{default: '0};
    else if (restart) ring_valid <= '{default: '0};
    else if (ph) ring_valid[write_slot] <= {s1_valid, open_valid};

  // COMPARE
  // Entry 32 is rank 0 of the open crossing, inside the window of rank 1 only.
  // The stored entry wins when {order, 1} + {~arrival order, 1} carries, which
  // includes equal keys, because an older crossing and a lower rank win ties.
  //
  // Keep attributes cut the identity compare into 2-bit compares and 4-input
  // ANDs. Without them abc9 maps it onto LUT5 and LUT6 cells and needs more
  // than twice the LUT4 count.
  logic [32:0] shared;
  logic [32:0] wins;
  logic [32:0] in_window;

  for (genvar e = 0; e < 33; e++) begin : g_entry
    entry_t stored;
    logic   stored_valid;

    if (e < 32) begin : g_ring
      assign stored       = ring[e / 2][e % 2];
      assign stored_valid = ring_valid[e / 2][e % 2];
    end else begin : g_open
      assign stored       = open_entry;
      assign stored_valid = open_valid && ph;
    end

    (* keep *) logic [35:0] pair_same;
    (* keep *) logic [7:0]  quad_same;
    (* keep *) logic [3:0]  layer_same;
    logic [17:0] order_unused;

    always_comb begin
      for (int l = 0; l < 4; l++) begin
        for (int k = 0; k < 9; k++)
          pair_same[9 * l + k] = stored.id[l][2 * k +: 2] == s1_probe[l][2 * k +: 2];
        quad_same[2 * l]     = &pair_same[9 * l +: 4];
        quad_same[2 * l + 1] = &pair_same[9 * l + 4 +: 4];
        layer_same[l]        = quad_same[2 * l] && quad_same[2 * l + 1] && pair_same[9 * l + 8];
      end
      shared[e] = (layer_same[0] && layer_same[1] && (layer_same[2] || layer_same[3]))
                  || (layer_same[2] && layer_same[3] && (layer_same[0] || layer_same[1]));
    end

    assign {wins[e], order_unused} = {1'b0, stored.order, 1'b1} + {1'b0, s1_rival, 1'b1};
    assign in_window[e] = stored_valid;
  end

  logic dropped;                        // the arrival is a ghost
  logic open_killed;                    // rank 1 drops rank 0 of its crossing

  assign dropped     = s1_valid && |(in_window & shared & wins);
  assign open_killed = s1_valid && in_window[32] && shared[32] && !wins[32];

  // FLAGS
  // Rank 0 is decided in phase 0 and may still be dropped by rank 1 in phase 1,
  // where both flags of the crossing are registered.
  logic rank0_dropped;

  always_ff @(posedge clk)
    if (!ph) rank0_dropped <= dropped;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      keep  <= '0;
      ghost <= '0;
    end else if (ph) begin
      keep[0]  <= open_valid && !rank0_dropped && !open_killed;
      ghost[0] <= open_valid && (rank0_dropped || open_killed);
      keep[1]  <= s1_valid && !dropped;
      ghost[1] <= s1_valid && dropped;
    end

  // position, slope and the crossing are handled by the correlator
  logic unused;
  assign unused = ^{seg.t0, seg.rank, seg.x_ref, seg.tan, seg.hits[1:0], bx[11:4]};

endmodule
