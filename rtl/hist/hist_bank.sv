// Histogram bank: the two ways that never scan in the same cycle, with their vote queues.
module hist_bank
  import dtt_pkg::*;
#(
  parameter int BANK        = 0,
  parameter int QUEUE_DEPTH = 16
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic [3:0]           vote_valid,
  input  logic [3:0][3:0]      vote_way,
  input  logic [3:0][6:0]      vote_head,       // {addr, turn}
  input  logic [3:0][63:0]     vote_mask,
  input  logic                 flush,

  input  logic [7:0]           slot_early,      // voted slot two cycles ahead
  input  logic                 sweep_busy_next,

  output logic                 vote_in_r,
  input  logic [1:0]           inject_flip,

  output logic [1:0]           scan_valid,      // [half]
  output logic [1:0][63:0]     scan_flags,

  output logic [1:0][3:0]      drop_late,       // [half][port]
  output logic [3:0]           drop_full,       // [port], a cycle after the handover
  output logic                 evt_corrected,
  output logic                 evt_uncorrectable
);

  localparam int SLOT_W = $clog2(QUEUE_DEPTH);

  // SCHEDULE COPY
  // Registered behind the voters, so the voters are not in the issue path,
  // nor in the path from the vote ports. Each bank keeps its own copy,
  // because one register merged for the plane drives 64 queues across it.
  logic [7:0] slot, slot_next;
  logic       sweep_busy;

  (* keep *)
  always_ff @(posedge clk) begin
    slot_next  <= slot_early;
    slot       <= slot_next;
    sweep_busy <= sweep_busy_next;
  end

  // In cycle k of group G the ways of half (k + G) mod 2 read, so exactly one
  // way of the bank reads and the other is free for a vote.
  logic free_half_next;

  assign free_half_next = !(slot_next[0] ^ slot_next[2]);

  // QUEUES, one per vote port and way
  logic [1:0][3:0][6:0]        head, second;
  logic [1:0][3:0][SLOT_W-1:0] head_slot, second_slot;
  logic [1:0][3:0][63:0]       queue_mask;
  logic [1:0][3:0]             empty, single, full, push, pop;
  logic [SLOT_W-1:0]           d_slot;

  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar p = 0; p < 4; p++) begin : g_queue
      assign push[h][p] = vote_valid[p] && !sweep_busy && !flush && vote_way[p] == 4'(BANK + 8 * h);

      hist_queue #(.HEAD_WIDTH(7), .MASK_WIDTH(64), .DEPTH(QUEUE_DEPTH)) u_queue (
        .clk         (clk),
        .rst         (rst),
        .flush       (flush),
        .push        (push[h][p]),
        .push_head   (vote_head[p]),
        .push_mask   (vote_mask[p]),
        .full        (full[h][p]),
        .pop         (pop[h][p]),
        .head        (head[h][p]),
        .second      (second[h][p]),
        .head_slot   (head_slot[h][p]),
        .second_slot (second_slot[h][p]),
        .empty       (empty[h][p]),
        .single      (single[h][p]),
        .mask_slot   (d_slot),
        .mask        (queue_mask[h][p])
      );
    end
  end

  // ISSUE
  // The choice for the next cycle is made in this one and registered, so
  // that the path into the EBR address starts at registers. The candidate of
  // a queue is the entry that will be its head after this cycle's pop and
  // push.
  // The word {G, pg[2]} of half h is read in cycle k = 2 pg[2] + (G[0] ^ h)
  // of its group, so its read slot is {turn, G, pg[2], G[0] ^ h}. A head
  // whose read slot is not among the 127 slots after its cycle is dropped
  // without taking the cycle. Of the heads for the free way the one read
  // first is issued, the lower port on a tie. Every pair of heads is ordered
  // from the difference of their read slots alone.
  function automatic logic precedes(logic [7:0] first, logic [7:0] other);
    logic [7:0] gap = first - other;
    return gap >= 8'd128;
  endfunction

  logic [1:0][3:0][6:0]        candidate;
  logic [1:0][3:0][7:0]        read_slot, ahead;
  logic [1:0][3:0][SLOT_W-1:0] candidate_slot;
  logic [1:0][3:0]             remain, present, late, ready, win_half;
  logic [1:0][3:0][3:0]        later;   // later[h][a][b]: b is read strictly before a, for b > a
  logic [3:0]                  win;
  logic [3:0][6:0]             free_word;
  logic [3:0][SLOT_W-1:0]      free_word_slot;

  always_comb begin
    for (int h = 0; h < 2; h++)
      for (int p = 0; p < 4; p++) begin
        remain[h][p]         = !empty[h][p] && !(single[h][p] && pop[h][p]);
        present[h][p]        = remain[h][p] || (push[h][p] && !full[h][p]);
        candidate[h][p]      = !remain[h][p] ? vote_head[p] : pop[h][p] ? second[h][p] : head[h][p];
        candidate_slot[h][p] = pop[h][p] ? second_slot[h][p] : head_slot[h][p];
        read_slot[h][p]      = {candidate[h][p][0], candidate[h][p][6:1], candidate[h][p][2] ^ 1'(h)};
        ahead[h][p]          = read_slot[h][p] - slot_next;
        late[h][p]           = present[h][p] && ahead[h][p][7];
        ready[h][p]          = present[h][p] && !ahead[h][p][7];
      end

    // Both halves are ordered, and the free one is taken after the
    // comparisons, to keep its selection off the path into them.
    later = '0;
    for (int h = 0; h < 2; h++) begin
      for (int a = 0; a < 4; a++)
        for (int b = a + 1; b < 4; b++) later[h][a][b] = precedes(read_slot[h][b], read_slot[h][a]);
      for (int p = 0; p < 4; p++) begin
        win_half[h][p] = ready[h][p];
        for (int q = 0; q < 4; q++) begin
          if (q < p && ready[h][q] && !later[h][q][p]) win_half[h][p] = 1'b0;
          if (q > p && ready[h][q] && later[h][p][q])  win_half[h][p] = 1'b0;
        end
      end
    end
    win = win_half[free_half_next];
    for (int p = 0; p < 4; p++) begin
      free_word[p]      = candidate[free_half_next][p];
      free_word_slot[p] = candidate_slot[free_half_next][p];
    end
  end

  // The winner and the candidates of the free way are registered as they
  // are, and the vote is selected from them in the cycle of issue. win is
  // one-hot or zero, so the selection is an OR.
  logic [1:0][3:0]         pop_win;
  logic [3:0]              win_issue;
  logic [3:0][6:0]         word_issue;
  logic [3:0][SLOT_W-1:0]  slot_issue;
  logic                    vote_issue, vote_half;
  logic [6:0]              vote_word;     // {addr, turn}
  logic [1:0]              issue_port, r_port, d_port;
  logic [SLOT_W-1:0]       issue_slot, r_slot;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pop_win   <= '0;
      drop_late <= '0;
      drop_full <= '0;
      win_issue <= '0;
    end else if (flush) begin
      pop_win   <= '0;
      drop_late <= '0;
      drop_full <= '0;
      win_issue <= '0;
    end else begin
      pop_win[0] <= free_half_next ? 4'd0 : win_half[0];
      pop_win[1] <= free_half_next ? win_half[1] : 4'd0;
      drop_late  <= late;
      drop_full  <= (push[0] & full[0]) | (push[1] & full[1]);
      win_issue  <= win;
    end
  end

  // A queue pops its late head and its issued head. The OR is taken after
  // the registers, where it fits into the logic of the next choice.
  assign pop = drop_late | pop_win;

  always_ff @(posedge clk) begin
    vote_half  <= free_half_next;
    word_issue <= free_word;
    slot_issue <= free_word_slot;
  end

  always_comb begin
    vote_issue = |win_issue;
    issue_port = {win_issue[3] || win_issue[2], win_issue[3] || win_issue[1]};
    vote_word  = '0;
    issue_slot = '0;
    for (int p = 0; p < 4; p++) begin
      vote_word  = vote_word | (win_issue[p] ? word_issue[p] : 7'd0);
      issue_slot = issue_slot | (win_issue[p] ? slot_issue[p] : SLOT_W'(0));
    end
  end

  // The mask is read from the queues in D, two cycles after the pop. Only
  // one vote a cycle is issued in the bank, so one slot serves all queues.
  always_ff @(posedge clk) begin
    r_port <= issue_port;
    r_slot <= issue_slot;
    d_port <= r_port;
    d_slot <= r_slot;
  end

  // WAYS
  logic [1:0] way_vote_in_r, way_corrected, way_uncorrectable;

  for (genvar h = 0; h < 2; h++) begin : g_way
    hist_way #(.WAY(BANK + 8 * h)) u_way (
      .clk               (clk),
      .rst               (rst),
      .vote_valid        (vote_issue && vote_half == 1'(h)),
      .vote_word         (vote_word),
      .vote_mask         (queue_mask[h][d_port]),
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

endmodule
