// Ghost cancellation of one superlayer over the last five slot groups.
module corr_ghost
  import dtt_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic [11:0]   bx,
  input  logic          ph,

  input  logic          seg_valid,
  input  segment_t      seg,
  output logic          seg_accept,    // write the release buffer this cycle
  output logic          seg_late,
  output logic          seg_early,

  input  logic [2:0]    release_slot,  // t0[2:0] of the released crossing
  output logic [1:0]    release_keep,  // per rank
  output logic [1:0]    release_ghost
);

  // SCHEDULE
  // Group G is open from bx = 4G + 39 to 4G + 42. Its last arrival is compared
  // in phase 0 of bx = 4G + 43 and its flags settle at the end of phase 1,
  // where the banks shift.
  logic [9:0] open_group;
  logic       shift_now;

  assign open_group = 10'((bx - 12'(SCAN_BX_OFFSET + 5)) >> 2);
  assign shift_now  = bx[1:0] == 2'd3 && ph;

  // ARRIVAL
  logic [9:0] seg_group;
  logic [9:0] group_age;
  logic       arrival;

  assign seg_group  = seg.t0[11:2];
  assign group_age  = open_group - seg_group;
  assign arrival    = seg_valid && !rst;
  assign seg_accept = arrival && group_age == '0;
  assign seg_late   = arrival && group_age != '0 && !group_age[9];
  assign seg_early  = arrival && group_age[9];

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

  // STAGE 1 REGISTERS
  // Stored and probe identities differ only in bit 16, so one copy of the
  // arrival's identities is registered.
  logic          s1_valid;
  logic [16:0]   s1_order;
  hit_id_t [3:0] s1_id;
  entry_t        s1_entry;
  hit_id_t [3:0] s1_probe;
  logic [17:0]   s1_rival;              // {~hits[2], chi2, 1}
  logic [2:0]    s1_index;              // {slot, rank}
  logic [7:0]    s1_below;              // entry index below the arrival
  logic [3:0]    s1_reach;              // slot at or after the arrival

  always_ff @(posedge clk or posedge rst)
    if (rst) s1_valid <= 1'b0;
    else     s1_valid <= seg_accept;

  always_ff @(posedge clk) begin
    s1_order <= {seg.hits[2], ~seg.chi2};
    s1_id    <= seg.id;
    s1_rival <= {~seg.hits[2], seg.chi2, 1'b1};
    s1_index <= {seg.t0[1:0], seg.rank};
    for (int e = 0; e < 8; e++) s1_below[e] <= 3'(e) < {seg.t0[1:0], seg.rank};
    for (int j = 0; j < 4; j++) s1_reach[j] <= 2'(j) >= seg.t0[1:0];
  end

  always_comb begin
    s1_entry.order = s1_order;
    for (int l = 0; l < 4; l++) begin
      s1_entry.id[l] = stored_id(s1_id[l]);
      s1_probe[l]    = probe_id(s1_id[l]);
    end
  end

  // ENTRY STORE
  // Bank 0 holds the newest group and banks 1 to 4 the four before it, each
  // indexed by {slot, rank}. An arrival is written into bank 0 at the end of
  // its compare cycle, so the next arrival already sees it. Its drop flag
  // follows one cycle later, which is harmless because drop flags take no
  // part in the compare.
  //
  // Identities of banks 0 and 1 are held in flip-flops. Those of banks 2 to 4
  // are held in LUT RAM below, and only order keys and valid bits shift.
  hit_id_t [3:0] near_id [2][8];
  logic [16:0]   order   [5][8];
  logic [7:0]    valid   [5];
  logic [7:0]    drop;                  // bank 0 only

  // An arrival in the first cycle of a group window is compared in the shift
  // cycle, while bank 0 still holds the group before, so every bank is then
  // one group older.
  logic behind;

  assign behind = shift_now;

  // OLDER GROUPS IN LUT RAM
  // Each group has a slot of its own, group mod 4. Per layer the identity is
  // cut into six 3-bit nibbles, and the RAM of a nibble holds, at each nibble
  // value, one bit per entry that is set when the entry has that value. The
  // group in bank 1 is written into its slot over the 8 cycles of its stay
  // there, one address per cycle, so that a slot needs no clearing and no
  // read-modify-write. Slots of banks 2 to 4 are read with the arrival's
  // nibbles, and a layer matches when all six bits of the entry are set.
  //
  // Slot and address follow bx alone, so a reset needs no clearing. A jump in
  // bx can leave a slot partly rewritten until its next stay in bank 1.
  localparam int NIBBLES = 6;

  function automatic logic [2:0] nibble(input hit_id_t id, input int k);
    return k < 5 ? id[3 * k +: 3] : {1'b0, id[16:15]};
  endfunction

  logic [1:0] epoch;                    // group of bank 0, mod 4
  logic [2:0] sweep;                    // cycle in the stay of bank 1
  logic [1:0] write_slot;

  assign epoch      = bx[3:2] ^ 2'b10;
  assign sweep      = {bx[1:0], ph};
  assign write_slot = epoch - 2'd1;

  logic [7:0] slot_word  [4][4][NIBBLES]; // [slot][layer][nibble], bit per entry
  logic [7:0] write_word [4][NIBBLES];

  // A keep attribute holds the compare of the two low bits, so that each bit
  // of a write word is two LUT4. Without it abc builds the 7-input compare
  // from LUT5 cells and needs half as many LUT4 again.
  (* keep *) logic [7:0] write_low [4][NIBBLES];

  always_comb
    for (int l = 0; l < 4; l++)
      for (int k = 0; k < NIBBLES; k++)
        for (int e = 0; e < 8; e++) begin
          logic [2:0] value;

          value = nibble(near_id[1][e][l], k);
          write_low[l][k][e]  = value[1:0] == sweep[1:0];
          write_word[l][k][e] = near_id[1][e][l].valid && write_low[l][k][e] && value[2] == sweep[2];
        end

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    for (genvar l = 0; l < 4; l++) begin : g_layer
      for (genvar k = 0; k < NIBBLES; k++) begin : g_nibble
        logic [7:0] ram [8];

        always_ff @(posedge clk)
          if (write_slot == 2'(slot)) ram[sweep] <= write_word[l][k];

        assign slot_word[slot][l][k] = ram[nibble(s1_id[l], k)];
      end
    end
  end

  logic [7:0] slot_shared [4];

  always_comb
    for (int slot = 0; slot < 4; slot++)
      for (int e = 0; e < 8; e++) begin
        logic [3:0] layer_same;

        for (int l = 0; l < 4; l++) begin
          layer_same[l] = s1_id[l].valid;
          for (int k = 0; k < NIBBLES; k++) layer_same[l] &= slot_word[slot][l][k][e];
        end
        slot_shared[slot][e] = (layer_same[0] && layer_same[1] && (layer_same[2] || layer_same[3]))
                               || (layer_same[2] && layer_same[3] && (layer_same[0] || layer_same[1]));
      end

  // STAGE 1, COMPARE
  // The stored entry is better when {hits[2], ~chi2, tie} + {~hits[2], chi2, 1}
  // of the arrival carries out. Tie is set when the stored entry wins on
  // equal keys (earlier group, or lower index in the same group).
  //
  // Keep attributes cut the identity compare into 2-bit compares and 4-input
  // ANDs. Without them abc9 maps it onto LUT5 and LUT6 cells and needs more
  // than twice the LUT4 count.
  logic [7:0] drops_arrival [5];        // stored entry drops the arrival
  logic [7:0] kill_entry;               // arrival drops a bank 0 entry

  for (genvar b = 0; b < 5; b++) begin : g_bank
    for (genvar e = 0; e < 8; e++) begin : g_entry
      logic        shared;
      logic        wins;
      logic [17:0] order_unused;
      logic        age_zero;
      logic        in_window;
      logic        tie;

      if (b < 2) begin : g_flops
        (* keep *) logic [35:0] pair_same;
        (* keep *) logic [7:0]  quad_same;
        (* keep *) logic [3:0]  layer_same;

        always_comb begin
          for (int l = 0; l < 4; l++) begin
            for (int k = 0; k < 9; k++)
              pair_same[9 * l + k] = near_id[b][e][l][2 * k +: 2] == s1_probe[l][2 * k +: 2];
            quad_same[2 * l]     = &pair_same[9 * l +: 4];
            quad_same[2 * l + 1] = &pair_same[9 * l + 4 +: 4];
            layer_same[l]        = quad_same[2 * l] && quad_same[2 * l + 1] && pair_same[9 * l + 8];
          end
          shared = (layer_same[0] && layer_same[1] && (layer_same[2] || layer_same[3]))
                   || (layer_same[2] && layer_same[3] && (layer_same[0] || layer_same[1]));
        end
      end else begin : g_ram
        assign shared = slot_shared[epoch - 2'(b)][e];
      end

      // bank 0 is the arrival's own group unless the banks are behind
      if (b == 0) begin : g_new
        assign age_zero  = !behind;
        assign in_window = valid[b][e] && !(!behind && s1_index == 3'(e));
      end else if (b < 3) begin : g_old
        assign age_zero  = 1'b0;
        assign in_window = valid[b][e];
      end else if (b == 3) begin : g_third
        assign age_zero  = 1'b0;
        assign in_window = valid[b][e] && (!behind || s1_reach[e / 2]);
      end else begin : g_fourth
        assign age_zero  = 1'b0;
        assign in_window = valid[b][e] && !behind && s1_reach[e / 2];
      end

      assign tie       = !age_zero || s1_below[e];
      assign {wins, order_unused} = {1'b0, order[b][e], tie} + {1'b0, s1_rival};

      always_ff @(posedge clk) begin
        drops_arrival[b][e] <= s1_valid && in_window && shared && wins;
        if (b == 0) kill_entry[e] <= s1_valid && in_window && shared && !wins && age_zero;
      end
    end
  end

  // STAGE 2, UPDATE
  logic       s2_valid;
  logic [2:0] s2_index;
  logic       s2_drop;
  logic [7:0] write_entry;
  logic [7:0] flag_entry;
  logic [7:0] drop_next;

  always_ff @(posedge clk or posedge rst)
    if (rst) s2_valid <= 1'b0;
    else     s2_valid <= s1_valid;

  always_ff @(posedge clk)
    s2_index <= s1_index;

  always_comb begin
    s2_drop = 1'b0;
    for (int b = 0; b < 5; b++) s2_drop |= |drops_arrival[b];
    for (int e = 0; e < 8; e++) begin
      write_entry[e] = s1_valid && s1_index == 3'(e);
      flag_entry[e]  = s2_valid && s2_index == 3'(e);
      drop_next[e]   = flag_entry[e] ? s2_drop : drop[e] || kill_entry[e];
    end
  end

  always_ff @(posedge clk)
    for (int e = 0; e < 8; e++) begin
      if (write_entry[e]) begin
        near_id[0][e] <= s1_entry.id;
        order[0][e]   <= s1_entry.order;
      end
      if (shift_now) begin
        near_id[1][e] <= near_id[0][e];
        for (int b = 1; b < 5; b++) order[b][e] <= order[b - 1][e];
      end
    end

  // In the shift cycle the stage-2 update still belongs to the closing group
  // and goes straight into its release flags, while the stage-1 write opens
  // bank 0.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      valid <= '{default: '0};
      drop  <= '0;
    end else if (shift_now) begin
      valid[0] <= write_entry;
      drop     <= '0;
      for (int b = 1; b < 5; b++) valid[b] <= valid[b - 1];
    end else begin
      valid[0] <= valid[0] | write_entry;
      drop     <= drop_next;
    end

  // RELEASE FLAGS
  // The flags of a group are taken as it leaves bank 0. Two groups are kept,
  // because slot 3 of a group is released after the next group has closed.
  logic [7:0] keep_flags  [2];
  logic [7:0] ghost_flags [2];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      keep_flags  <= '{default: '0};
      ghost_flags <= '{default: '0};
    end else if (shift_now) begin
      keep_flags[!open_group[0]]  <= valid[0] & ~drop_next;
      ghost_flags[!open_group[0]] <= valid[0] & drop_next;
    end

  logic [7:0] release_keep_group;
  logic [7:0] release_ghost_group;

  assign release_keep_group  = keep_flags[release_slot[2]];
  assign release_ghost_group = ghost_flags[release_slot[2]];
  assign release_keep  = release_keep_group[{release_slot[1:0], 1'b0} +: 2];
  assign release_ghost = release_ghost_group[{release_slot[1:0], 1'b0} +: 2];

  // position and slope are kept in the release buffer only
  logic unused;
  assign unused = ^{seg.x_ref, seg.tan, seg.hits[1:0]};

endmodule
