// Histogram bank: the two ways that never scan in the same cycle, fed by one vote port.
module hist_bank
  import dtt_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 vote_valid,
  input  vote_t                vote,
  input  logic                 clear_sweep,

  input  logic [7:0]           slot_early,      // voted slot one cycle ahead
  input  logic                 sweep_busy_next,

  output logic                 vote_in_r,
  input  logic [1:0]           inject_flip,

  output logic [1:0]           scan_valid,      // [half]
  output logic [1:0][63:0]     scan_flags,

  output logic                 refused,         // a word against the issue rule, not written
  output logic                 evt_corrected,
  output logic                 evt_uncorrectable
);

  // SCHEDULE COPY
  // Registered behind the voters, so the voters are not in the issue path.
  logic [7:0] slot;
  logic       sweep_busy;

  (* keep *)
  always_ff @(posedge clk) begin
    slot       <= slot_early;
    sweep_busy <= sweep_busy_next;
  end

  // ISSUE
  // The word on the port enters the read-modify-write of its way in this
  // cycle. The word {G, pg[2]} of half h is read in cycle k = 2 pg[2] +
  // (G[0] ^ h) of its group, so its read slot is {turn, G, pg[2], G[0] ^ h}.
  // A word is refused, and never written, when its way is not in this bank,
  // its way scans now or its read slot is not 1 to VOTE_LEAD cycles ahead.
  // Its write would otherwise land in another layer's word, be lost behind
  // the scan, or go to a crossing that no released hit can have voted.
  logic       vote_half, scan_half, swept, take;
  logic [7:0] read_slot, ahead;

  always_comb begin
    vote_half = vote.way[3];
    scan_half = slot[0] ^ slot[2];
    swept     = sweep_busy || clear_sweep;
    read_slot = {vote.turn, vote.addr, vote.addr[1] ^ vote_half};
    ahead     = read_slot - slot;
    take      = vote_valid && !swept && vote.way[2:0] == 3'(BANK) && vote_half != scan_half
                && ahead != 8'd0 && ahead <= 8'(VOTE_LEAD);
    refused   = vote_valid && !swept && !take;
  end

  // The mask is merged in D, two cycles after issue.
  logic [63:0] r_mask, d_mask;

  always_ff @(posedge clk) begin
    r_mask <= vote.mask;
    d_mask <= r_mask;
  end

  // WAYS
  logic [1:0] way_vote_in_r, way_corrected, way_uncorrectable;

  for (genvar h = 0; h < 2; h++) begin : g_way
    hist_way #(.WAY(BANK + 8 * h)) u_way (
      .clk               (clk),
      .rst               (rst),
      .vote_valid        (take && vote_half == 1'(h)),
      .vote_word         ({vote.addr, vote.turn}),
      .vote_mask         (d_mask),
      .slot              (slot),
      .sweep_busy        (sweep_busy),
      .vote_in_r         (way_vote_in_r[h]),
      .inject_flip       (inject_flip),
      .scan_valid        (scan_valid[h]),
      .scan_flags        (scan_flags[h]),
      .evt_corrected     (way_corrected[h]),
      .evt_uncorrectable (way_uncorrectable[h])
    );
  end

  assign vote_in_r         = |way_vote_in_r;
  assign evt_corrected     = |way_corrected;
  assign evt_uncorrectable = |way_uncorrectable;

`ifndef SYNTHESIS
  // ISSUE RULE CHECK
  // The vote generator hands over a word only to the bank of its way, in a
  // cycle in which its way does not scan, and at most VOTE_LEAD cycles
  // before the scan read of its word.
  always_ff @(posedge clk) begin
    if (vote_valid) begin
      assert (vote.way[2:0] == 3'(BANK))
        else $error("bank %0d: word for way %0d on the port of another bank", BANK, vote.way);
      assert (vote.way[3] != (slot[0] ^ slot[2]))
        else $error("bank %0d: word for way %0d handed over in a scan cycle of its way", BANK, vote.way);
      assert (ahead != 8'd0 && ahead <= 8'(VOTE_LEAD))
        else $error("bank %0d: word for way %0d addr %0d turn %0d handed over %0d slots before its scan read, not 1 to %0d",
                    BANK, vote.way, vote.addr, vote.turn, ahead, VOTE_LEAD);
    end
  end
`endif

endmodule
