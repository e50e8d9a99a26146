// Histogram of one superlayer: 16 ways in 8 banks, one vote port per bank, scan and clear.
module hist_plane
  import dtt_pkg::*;
(
  input  logic                     clk,
  input  logic [2:0]               rst_tmr,
  input  logic                     rst,
  input  logic [11:0]              bx,
  input  logic                     ph,
  input  logic                     clear_sweep,   // pulse: clear every word for both turns

  input  logic [N_VPORT-1:0]       vote_valid,    // port p carries ways p and p + 8
  input  vote_t [N_VPORT-1:0]      vote,

  output logic [N_WAY-1:0]         scan_valid,    // one scan word per way
  output scan_word_t [N_WAY-1:0]   scan,

  output logic                     sweep_busy,
  output logic [7:0]               evt,
  input  logic [1:0]               ecc_inject
);

  // SCHEDULE
  // The scan of the group from t0g starts in cycle C = 2 t0g + 60, so with
  // x = C - 60 the cycle is k = x[1:0] of the group {turn, G} = x[7:2], and
  // x[7:0] is the slot that the banks compare the read slots of their votes
  // with. The triplicated register holds k of this cycle for the sweep and
  // the slot one cycle ahead, which every bank registers behind the voters.
  logic [11:0] next_bx;
  logic        next_ph;
  logic [12:0] next_x, out_x_d;
  logic [7:0]  ahead_slot;
  logic [9:0]  schedule_d, schedule_q;
  logic        schedule_mismatch;

  always_comb begin
    next_bx    = ph ? bx + 12'd1 : bx;
    next_ph    = !ph;
    next_x     = {next_bx, next_ph} - 13'(2 * SCAN_BX_OFFSET);
    ahead_slot = next_x[7:0] + 8'd1;
    out_x_d    = next_x - 13'd3;
    schedule_d = {next_x[1:0], ahead_slot};
  end

  tmr_reg #(.WIDTH(10)) u_schedule (
    .clk      (clk),
    .rst      (rst_tmr),
    .en       (1'b1),
    .d        (schedule_d),
    .q        (schedule_q),
    .mismatch (schedule_mismatch)
  );

  logic [1:0] scan_cycle;
  logic [7:0] slot_early;

  assign {scan_cycle, slot_early} = schedule_q;

  // The words leave three cycles after their read, so the group and cycle
  // of the scan output are decoded separately, reloaded every cycle.
  logic [12:0] out_x;

  always_ff @(posedge clk) out_x <= out_x_d;

  // CLEAR SWEEP
  // The sweep needs no clear operations, because every scan read writes its
  // word back as the zero word of the next turn. It lasts until the scans
  // of the 33 periods that start after clear_sweep have all read, and it
  // masks their flags and ECC events meanwhile. Votes are dropped. One
  // period more than the ring is swept, because the first one may lose
  // reads when clear_sweep follows the end of a reset.
  localparam logic [5:0] SWEEP_PERIODS = 6'd33;

  typedef enum logic [1:0] {SWEEP_IDLE, SWEEP_SCAN, SWEEP_DRAIN} sweep_state_t;

  sweep_state_t sweep_state, sweep_state_d;
  logic [5:0]   sweep_count, sweep_count_d;
  logic         sweep_done, sweep_mismatch;

  always_comb begin
    sweep_state_d = sweep_state;
    sweep_count_d = sweep_count;
    sweep_done    = 1'b0;
    case (sweep_state)
      SWEEP_SCAN: if (scan_cycle == 2'd0) begin
        sweep_count_d = sweep_count + 6'd1;
        if (sweep_count == SWEEP_PERIODS) sweep_state_d = SWEEP_DRAIN;
      end
      SWEEP_DRAIN: begin
        sweep_state_d = SWEEP_IDLE;
        sweep_done    = 1'b1;
      end
      default: ;
    endcase
    if (clear_sweep) begin
      sweep_state_d = SWEEP_SCAN;
      sweep_count_d = '0;
      sweep_done    = 1'b0;
    end
  end

  tmr_reg #(.WIDTH(8)) u_sweep (
    .clk      (clk),
    .rst      (rst_tmr),
    .en       (1'b1),
    .d        ({sweep_state_d, sweep_count_d}),
    .q        ({sweep_state, sweep_count}),
    .mismatch (sweep_mismatch)
  );

  assign sweep_busy = sweep_state != SWEEP_IDLE;

  // the banks register their copy from the next state
  logic sweep_busy_next;

  assign sweep_busy_next = sweep_state_d != SWEEP_IDLE;

  // VOTE PORTS
  // There is no ready. A word presented during the sweep is dropped.
  logic [N_VPORT-1:0] vote_swept;

  assign vote_swept = vote_valid & {N_VPORT{sweep_busy || clear_sweep}};

  // ECC INJECTION
  // A request waits for the next vote write-back in any way and goes to the
  // lowest bank that has one. A bank has at most one vote in each stage. The
  // bank is chosen while the vote is in D, from the request as it will stand
  // in the cycle of the write, and the flip is applied in M. Two bits are
  // flipped when ecc_inject[1] is set.
  logic [1:0]             inject_armed, inject_armed_next;
  logic [N_BANK-1:0]      vote_in_r, vote_in_d;
  logic [N_BANK-1:0][1:0] inject_next, inject_flip;
  logic                   inject_taken;

  always_comb begin
    if (ecc_inject != 2'b00) inject_armed_next = ecc_inject[1] ? 2'b11 : 2'b01;
    else if (inject_taken)   inject_armed_next = 2'b00;
    else                     inject_armed_next = inject_armed;

    for (int b = 0; b < N_BANK; b++)
      inject_next[b] = (vote_in_d[b] && (vote_in_d & N_BANK'((1 << b) - 1)) == '0) ? inject_armed_next : 2'b00;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      vote_in_d    <= '0;
      inject_armed <= 2'b00;
      inject_taken <= 1'b0;
      inject_flip  <= '0;
    end else begin
      vote_in_d    <= vote_in_r;
      inject_armed <= inject_armed_next;
      inject_taken <= inject_armed_next != 2'b00 && vote_in_d != '0;
      inject_flip  <= inject_next;
    end
  end

  // BANKS
  // Bank b holds way b of half 0 and way b + 8 of half 1, and takes port b.
  if (N_VPORT != N_BANK) begin : g_port_check
    $error("hist_plane needs exactly one vote port per bank");
  end

  logic [N_BANK-1:0]            bank_corrected, bank_uncorrectable;
  logic [N_BANK-1:0]            vote_refused;
  logic [N_BANK-1:0][1:0]       bank_scan_valid;
  logic [N_BANK-1:0][1:0][63:0] bank_flags;

  for (genvar b = 0; b < N_BANK; b++) begin : g_bank
    hist_bank #(.BANK(b)) u_bank (
      .clk               (clk),
      .rst               (rst),
      .vote_valid        (vote_valid[b]),
      .vote              (vote[b]),
      .clear_sweep       (clear_sweep),
      .slot_early        (slot_early),
      .sweep_busy_next   (sweep_busy_next),
      .vote_in_r         (vote_in_r[b]),
      .inject_flip       (inject_flip[b]),
      .scan_valid        (bank_scan_valid[b]),
      .scan_flags        (bank_flags[b]),
      .refused           (vote_refused[b]),
      .evt_corrected     (bank_corrected[b]),
      .evt_uncorrectable (bank_uncorrectable[b])
    );
  end

  // SCAN OUTPUT
  // Way 8 h + j reads pg {k, v[2]} of layer v[1:0] with v = (j - 2G - 3k) mod 8.
  logic [1:0] out_cycle;
  logic [2:0] out_rotation;

  assign out_cycle    = out_x[1:0];
  assign out_rotation = {out_x[3:2], 1'b0} + {1'b0, out_cycle} + {out_cycle, 1'b0};

  always_comb begin
    for (int w = 0; w < N_WAY; w++) begin
      automatic logic [2:0] v = 3'(w) - out_rotation;
      scan_valid[w]    = bank_scan_valid[w % N_BANK][w / N_BANK];
      scan[w].group_t0 = {out_x[12:2], 1'b0};
      scan[w].pg       = {out_cycle, v[2]};
      scan[w].layer    = v[1:0];
      scan[w].flags    = bank_flags[w % N_BANK][w / N_BANK];
    end
  end

  // EVENTS
  always_ff @(posedge clk or posedge rst) begin
    if (rst) evt <= '0;
    else begin
      evt[0] <= |vote_refused;
      evt[1] <= |bank_corrected;
      evt[2] <= |bank_uncorrectable;
      evt[3] <= 1'b0;
      evt[4] <= sweep_done;
      evt[5] <= schedule_mismatch || sweep_mismatch;
      evt[6] <= |vote_swept;
      evt[7] <= 1'b0;
    end
  end

endmodule
