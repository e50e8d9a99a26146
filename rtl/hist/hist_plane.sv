// Histogram of one superlayer: 24 ways in 8 banks, vote queues, scan and clear.
module hist_plane
  import dtt_pkg::*;
#(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic                     clk,
  input  logic [2:0]               rst_tmr,
  input  logic                     rst,
  input  logic [11:0]              bx,
  input  logic                     ph,
  input  logic                     clear_sweep,   // pulse: clear every word for both turns

  input  logic [1:0]               vote_valid,
  input  vote_t [1:0]              vote,
  output logic [1:0]               vote_ready,

  output logic [N_WAY-1:0]         scan_valid,    // one scan word per way
  output scan_word_t [N_WAY-1:0]   scan,

  output logic                     sweep_busy,
  output logic [7:0]               evt,
  input  logic [1:0]               ecc_inject
);

  // SCHEDULE
  // Cycle k = 0 of the scan period of group G is the cycle with
  // bx = 4G + 34 and phase 1, and in cycle k the plane reads position groups
  // 2k and 2k + 1 of all layers. The oldest open group is G + 1 for the
  // whole period, so a vote for G issued from k = 0 on is late.
  // The triplicated register holds k of the current cycle for the sweep and
  // the fields that the ways use one cycle early. The banks register the
  // voted fields again, so the voters stay out of the issue logic.
  logic [11:0] next_bx;
  logic        next_ph;
  logic [12:0] next_time;
  logic [7:0]  ahead_time;
  logic [9:0]  out_group_d;
  logic [3:0]  ahead_rotation_index;
  logic [27:0] schedule_d, schedule_q;
  logic        schedule_mismatch;

  always_comb begin
    next_bx     = ph ? bx + 12'd1 : bx;
    next_ph     = !ph;
    next_time   = {next_bx - 12'(SCAN_BX_OFFSET), next_ph} - 13'd1;
    ahead_time  = next_time[7:0] + 8'd1;
    out_group_d = 10'((next_time - 13'd3) >> 3);
    ahead_rotation_index = 4'((int'(ahead_time[6:3]) + 10 * int'(ahead_time[2:0])) % 12);
    schedule_d = {
      next_time[2:0],                    // k of the cycle
      ahead_time[2:0],                   // k
      ahead_time[7:3],                   // turn and G in scan
      12'(1) << ahead_rotation_index,    // (G + 10 k) mod 12, one-hot
      ahead_time[7:3] + 5'd1             // oldest open group
    };
  end

  tmr_reg #(.WIDTH(28)) u_schedule (
    .clk      (clk),
    .rst      (rst_tmr),
    .en       (1'b1),
    .d        (schedule_d),
    .q        (schedule_q),
    .mismatch (schedule_mismatch)
  );

  logic [2:0] scan_cycle;

  assign scan_cycle = schedule_q[27:25];

  // The words leave three cycles after their read, so the group of the
  // scan output is decoded separately. It is reloaded every cycle.
  logic [9:0] out_group;

  always_ff @(posedge clk) out_group <= out_group_d;

  // CLEAR SWEEP
  // The sweep needs no clear operations, because every scan read writes its
  // word back as the zero word of the next turn. It lasts until the scans
  // of the 17 periods that start after clear_sweep have all read, and it
  // masks their flags and ECC events meanwhile. vote_ready stays low.
  // One period more than the ring is swept, because the first one may lose
  // reads when clear_sweep follows the end of a reset.
  localparam logic [4:0] SWEEP_PERIODS = 5'd17;

  typedef enum logic [1:0] {SWEEP_IDLE, SWEEP_SCAN, SWEEP_DRAIN} sweep_state_t;

  sweep_state_t sweep_state, sweep_state_d;
  logic [4:0]   sweep_count, sweep_count_d;
  logic         sweep_done, sweep_mismatch;

  always_comb begin
    sweep_state_d = sweep_state;
    sweep_count_d = sweep_count;
    sweep_done    = 1'b0;
    case (sweep_state)
      SWEEP_SCAN: if (scan_cycle == 3'd0) begin
        sweep_count_d = sweep_count + 5'd1;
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

  tmr_reg #(.WIDTH(7)) u_sweep (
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

  // VOTE ROUTING
  // An accepted vote is registered with its way number, and each way
  // compares the number itself. vote_ready is registered from the queue
  // fill of the cycle before.
  logic [N_WAY-1:0][1:0] nearly_full;
  logic [1:0]            port_room, accept, bad_way;
  logic [1:0]            push_valid;
  logic [1:0][4:0]       push_way;
  logic [1:0][9:0]       push_head;
  logic [1:0][63:0]      push_mask;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      vote_ready[p] = port_room[p] && !rst && !sweep_busy && !clear_sweep;
      accept[p]     = vote_valid[p] && vote_ready[p];
      bad_way[p]    = accept[p] && vote[p].way >= 5'(N_WAY);
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      port_room  <= 2'b11;
      push_valid <= 2'b00;
    end else begin
      push_valid <= accept;
      for (int p = 0; p < 2; p++) begin
        port_room[p] <= 1'b1;
        for (int w = 0; w < N_WAY; w++)
          if (nearly_full[w][p]) port_room[p] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      push_way[p]  <= vote[p].way;
      push_head[p] <= {vote[p].addr, vote[p].turn};
      push_mask[p] <= vote[p].mask;
    end
  end

  // ECC INJECTION
  // A request waits for the next vote write-back in any way and goes to the
  // lowest such way. The way is chosen while the vote is in D, from the
  // request as it will stand in the cycle of the write, and the flip is
  // applied in M. Two bits are flipped when ecc_inject[1] is set.
  // The votes in D are registered here from R, already reduced per bank to
  // the lowest way and an any bit, so the choice over 24 ways is short.
  logic [1:0]             inject_armed, inject_armed_next;
  logic [N_WAY-1:0]       vote_in_r;
  logic [N_BANK-1:0]      bank_vote_any;
  logic [N_BANK-1:0][2:0] bank_vote_low;
  logic [N_WAY-1:0][1:0]  inject_next, inject_flip;
  logic                   inject_taken;

  always_comb begin
    if (ecc_inject != 2'b00) inject_armed_next = ecc_inject[1] ? 2'b11 : 2'b01;
    else if (inject_taken)   inject_armed_next = 2'b00;
    else                     inject_armed_next = inject_armed;

    for (int b = 0; b < N_BANK; b++) begin
      automatic logic lower_bank = b > 0 && (bank_vote_any & ((N_BANK)'(1) << b) - 1'b1) != '0;
      for (int i = 0; i < 3; i++)
        inject_next[3*b + i] = (bank_vote_low[b][i] && !lower_bank) ? inject_armed_next : 2'b00;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      bank_vote_any <= '0;
      bank_vote_low <= '0;
      inject_armed  <= 2'b00;
      inject_taken  <= 1'b0;
      inject_flip   <= '0;
    end else begin
      for (int b = 0; b < N_BANK; b++) begin
        bank_vote_any[b]    <= vote_in_r[3*b] || vote_in_r[3*b + 1] || vote_in_r[3*b + 2];
        bank_vote_low[b][0] <= vote_in_r[3*b];
        bank_vote_low[b][1] <= vote_in_r[3*b + 1] && !vote_in_r[3*b];
        bank_vote_low[b][2] <= vote_in_r[3*b + 2] && !vote_in_r[3*b + 1] && !vote_in_r[3*b];
      end
      inject_armed <= inject_armed_next;
      inject_taken <= inject_armed_next != 2'b00 && bank_vote_any != '0;
      inject_flip  <= inject_next;
    end
  end

  // BANKS
  logic [N_WAY-1:0]       way_scan_valid, way_late, way_corrected, way_uncorrectable;
  logic [N_WAY-1:0][3:0]  way_pg;
  logic [N_WAY-1:0][1:0]  way_layer;
  logic [N_WAY-1:0][63:0] way_flags;

  for (genvar b = 0; b < N_BANK; b++) begin : g_bank
    hist_bank #(.BANK(b), .QUEUE_DEPTH(QUEUE_DEPTH)) u_bank (
      .clk               (clk),
      .rst               (rst),
      .push_valid        (push_valid),
      .push_way          (push_way),
      .push_head         (push_head),
      .push_mask         (push_mask),
      .nearly_full       (nearly_full[3*b +: 3]),
      .flush             (clear_sweep),
      .schedule_next     (schedule_q[24:0]),
      .sweep_busy_next   (sweep_busy_next),
      .vote_in_r         (vote_in_r[3*b +: 3]),
      .inject_flip       (inject_flip[3*b +: 3]),
      .scan_valid        (way_scan_valid[3*b +: 3]),
      .scan_pg           (way_pg[3*b +: 3]),
      .scan_layer        (way_layer[3*b +: 3]),
      .scan_flags        (way_flags[3*b +: 3]),
      .evt_late          (way_late[3*b +: 3]),
      .evt_corrected     (way_corrected[3*b +: 3]),
      .evt_uncorrectable (way_uncorrectable[3*b +: 3])
    );
  end

  // SCAN OUTPUT
  always_comb begin
    for (int w = 0; w < N_WAY; w++) begin
      scan_valid[w]     = way_scan_valid[w];
      scan[w].group_t0  = {out_group, 2'b00};
      scan[w].pg        = way_pg[w];
      scan[w].layer     = way_layer[w];
      scan[w].flags     = way_flags[w];
    end
  end

  // EVENTS
  always_ff @(posedge clk or posedge rst) begin
    if (rst) evt <= '0;
    else begin
      evt[0] <= |way_late;
      evt[1] <= |way_corrected;
      evt[2] <= |way_uncorrectable;
      evt[3] <= |(vote_valid & ~port_room) && !sweep_busy;
      evt[4] <= sweep_done;
      evt[5] <= schedule_mismatch || sweep_mismatch;
      evt[6] <= |bad_way;
      evt[7] <= 1'b0;
    end
  end

endmodule
