// Hit table: pending words of 16 own and 16 widening places, and the pick of one word per port.
module vote_select
  import vote_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic [12:0]          cycle,
  input  logic                 flush,          // empty every place, the count jumped

  // WRITES, own places 0 to 15 and widening places 16 to 31
  input  logic [1:0]           job_valid,      // own, widening
  input  vote_prep_t [1:0]     job,            // prepared for a write in this cycle
  input  vote_job_t [1:0]      job_plain,      // the same jobs unprepared, for the drops after a step
  output logic [1:0]           job_done,       // written in this cycle
  output logic [1:0][3:0]      job_place,
  output logic [1:0]           job_room,       // a place of the kind is free

  // PICK, registered, for the words issued one cycle later
  output logic [7:0]           sel_valid,
  output logic [7:0][4:0]      sel_place,
  output logic [7:0]           sel_high,
  output logic [7:0][3:0]      sel_group,      // slot group of the winning word

  output logic [6:0]           skipped         // words dropped at their read, one cycle late
);

  localparam int N_PLACE = 32;

  // Free half in the issue cycle of the next pick, two cycles after it
  logic [2:0] scan_x;
  logic       free_half;

  assign scan_x    = cycle[2:0] + 3'd3 - 3'd4;   // 60 mod 8
  assign free_half = !(scan_x[0] ^ scan_x[2]);

  // WRITE SIDE
  // The lowest free place of the kind takes the job, which comes prepared for the write: the
  // words already past their read are dropped, and the offers are those of the first pick.
  // The room of a kind gates the stages in front of the table, so it is taken from kept ORs
  // over groups of four places rather than from the prefix ORs of the lowest free place.
  logic [N_PLACE-1:0]         occ;
  logic [1:0][15:0]           free_first;
  (* keep *) logic [1:0][3:0] free_quad;

  always_comb
    for (int s = 0; s < 2; s++) begin
      logic [15:0] free;

      free          = ~occ[16 * s +: 16];
      free_first[s] = 16'(lowest32({16'd0, free}));
      for (int q = 0; q < 4; q++) free_quad[s][q] = free[4 * q +: 4] != '0;
      job_room[s]   = free_quad[s] != '0;
      job_done[s]   = job_valid[s] && job_room[s];
      job_place[s]  = '0;
      for (int q = 0; q < 16; q++)
        if (free_first[s][q]) job_place[s] |= 4'(q);
    end

  // PLACES
  // A place keeps its pending groups in order: A, the first, B, the next, and the tail mask of
  // the groups after B. Only the head group, the one offered, can have lost a word to a pick,
  // and only its words can pass their read while it is offered, so every later group still has
  // all its words. The next pick is prepared for both outcomes of this pick: the head group
  // keeps a word (offer A), or it is emptied (offer B). The two words of a group always go to
  // different ports, so a place offers at most one word per port.
  logic [N_PLACE-1:0][6:0]       margin_e;     // margin of the next pick
  logic [N_PLACE-1:0]            delta;
  logic [N_PLACE-1:0]            two;
  logic [N_PLACE-1:0][1:0][2:0]  port0;
  logic [N_PLACE-1:0][1:0]       half0;
  logic [N_PLACE-1:0]            stay_q;       // the head group keeps a word, offer A
  logic [N_PLACE-1:0]            a_head;       // A is the group offered in the pick before
  logic [N_PLACE-1:0][1:0]       won_q;
  vote_offer_t [N_PLACE-1:0]     a_q;
  vote_offer_t [N_PLACE-1:0]     b_q;
  logic [N_PLACE-1:0][8:0]       tail;
  logic [N_PLACE-1:0][3:0]       head;
  logic [N_PLACE-1:0][1:0]       dropped;
  logic [7:0][N_PLACE-1:0]       offer_urgent;
  logic [7:0][N_PLACE-1:0]       offer_normal;
  logic [7:0][N_PLACE-1:0]       offer_high;   // the word on the port is the high one
  logic [7:0][N_PLACE-1:0]       win;

  for (genvar k = 0; k < N_PLACE; k++) begin : g_place
    localparam int S = k / 16;

    logic        write;
    logic        stay;
    logic [1:0]  offered;
    logic [1:0][2:0] port;
    logic [1:0]  head_valid;
    logic [1:0]  won;
    logic        keep;
    logic [1:0][5:0] limit;
    logic [1:0]  head_closed;
    logic [1:0]  kept;
    logic [8:0]  c_onehot;
    logic [8:0]  d_onehot;
    logic [1:0]  c_valid;
    logic [1:0]  d_valid;
    logic [1:0]  shift;
    logic [3:0]  a_group;
    logic [1:0]  a_valid;
    logic [3:0]  b_group;
    logic [1:0]  b_valid;
    logic [8:0]  tail_next;
    vote_offer_t a_next;
    vote_offer_t b_next;

    assign write = job_done[S] && free_first[S][k % 16];
    assign stay  = stay_q[k];

    // THIS PICK
    always_comb begin
      head[k] = stay ? a_q[k].group : b_q[k].group;
      for (int i = 0; i < 2; i++) begin
        head_valid[i] = stay ? a_q[k].valid[i] && !(a_head[k] && won_q[k][i]) : b_q[k].valid[i];
        offered[i]    = stay ? a_q[k].urgent[i] || a_q[k].normal[i] : b_q[k].urgent[i] || b_q[k].normal[i];
        port[i]       = stay ? a_q[k].port[i] : b_q[k].port[i];
      end
      for (int p = 0; p < 8; p++) begin
        offer_urgent[p][k] = stay ? (a_q[k].ports[0][p] && a_q[k].urgent[0]) || (a_q[k].ports[1][p] && a_q[k].urgent[1])
                                  : (b_q[k].ports[0][p] && b_q[k].urgent[0]) || (b_q[k].ports[1][p] && b_q[k].urgent[1]);
        offer_normal[p][k] = stay ? (a_q[k].ports[0][p] && a_q[k].normal[0]) || (a_q[k].ports[1][p] && a_q[k].normal[1])
                                  : (b_q[k].ports[0][p] && b_q[k].normal[0]) || (b_q[k].ports[1][p] && b_q[k].normal[1]);
        offer_high[p][k]   = two[k] && (stay ? a_q[k].ports[1][p] : b_q[k].ports[1][p]);
      end

      // A place offers one word per port, so the word won is the one offered on the port won.
      for (int i = 0; i < 2; i++) won[i] = offered[i] && win[port[i]][k];
    end

    assign keep = (stay ? b_q[k].valid != '0 : tail[k] != '0) || (head_valid[0] && !won[0])
                  || (head_valid[1] && !won[1]);

    // NEXT PICK
    // The head group is A again if a word of it is left at the next pick, and the later groups
    // move up by one for each of: B was offered, the head group is left empty.
    always_comb begin
      limit    = group_reach(margin_e[k], delta[k]);
      for (int i = 0; i < 2; i++) begin
        head_closed[i] = group_below(head[k], limit[i]);
        kept[i]        = head_valid[i] && !head_closed[i];
      end
      c_onehot = lowest9(tail[k]);
      d_onehot = lowest9(tail[k] & ~c_onehot);
      c_valid  = {two[k], 1'b1} & {2{c_onehot != '0}};
      d_valid  = {two[k], 1'b1} & {2{d_onehot != '0}};
      shift    = 2'(!stay) + 2'(kept == '0);

      case (shift)
        2'd0: begin
          a_group   = a_q[k].group;
          a_valid   = kept;
          b_group   = b_q[k].group;
          b_valid   = b_q[k].valid;
          tail_next = tail[k];
        end
        2'd1: begin
          a_group   = b_q[k].group;
          a_valid   = stay ? b_q[k].valid : kept;
          b_group   = encode9(c_onehot);
          b_valid   = c_valid;
          tail_next = tail[k] & ~c_onehot;
        end
        default: begin
          a_group   = encode9(c_onehot);
          a_valid   = c_valid;
          b_group   = encode9(d_onehot);
          b_valid   = d_valid;
          tail_next = tail[k] & ~c_onehot & ~d_onehot;
        end
      endcase
      a_next = group_offer(a_group, a_valid, limit, port0[k], half0[k], free_half);
      b_next = group_offer(b_group, b_valid, limit, port0[k], half0[k], free_half);

      // The A word just won is gone if A is this pick's group.
      if (kept != '0) begin
        a_next.urgent &= ~won;
        a_next.normal &= ~won;
      end
    end

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        occ[k]      <= 1'b0;
        margin_e[k] <= '0;
        delta[k]    <= 1'b0;
        two[k]      <= 1'b0;
        port0[k]    <= '0;
        half0[k]    <= '0;
        won_q[k]    <= '0;
        stay_q[k]   <= 1'b1;
        a_head[k]   <= 1'b0;
        a_q[k]      <= '0;
        b_q[k]      <= '0;
        tail[k]     <= '0;
        dropped[k]  <= '0;
      end else begin
        occ[k]   <= !flush && (write || (occ[k] && keep));
        won_q[k] <= won;
        if (write) begin
          margin_e[k] <= job[S].margin;
          delta[k]    <= job[S].delta;
          two[k]      <= job[S].two;
          port0[k]    <= job[S].port;
          half0[k]    <= job[S].half;
          stay_q[k]   <= 1'b1;
          a_head[k]   <= 1'b0;
          a_q[k]      <= job[S].a;
          b_q[k]      <= job[S].b;
          tail[k]     <= job[S].tail;
          dropped[k]  <= '0;
        end else begin
          margin_e[k] <= step_margin(margin_e[k]);
          stay_q[k]   <= kept == '0 || (kept[0] && !won[0]) || (kept[1] && !won[1]);
          a_head[k]   <= kept != '0;
          a_q[k]      <= a_next;
          b_q[k]      <= b_next;
          tail[k]     <= tail_next;
          dropped[k]  <= head_valid & ~won & head_closed;
        end
        if (flush) begin
          a_q[k].valid <= '0;
          b_q[k].valid <= '0;
          tail[k]      <= '0;
          dropped[k]   <= '0;
        end
      end
  end

  // The offers of the pick after the flush are still those of the old count.
  logic flush_last;

  always_ff @(posedge clk or posedge rst)
    if (rst) flush_last <= 1'b0;
    else     flush_last <= flush;

  // PICK, per port
  // The offers of a port form one priority over 64 entries, urgent places 0 to 31 and then
  // normal places 0 to 31, built as a tree of groups of four. The nets of each level are kept
  // so that synthesis does not fold the prefix ORs back into chains.
  for (genvar p = 0; p < 8; p++) begin : g_pick
    (* keep *) logic [63:0] entry;
    (* keep *) logic [15:0] quad_any;
    (* keep *) logic [3:0]  hex_any;
    (* keep *) logic [63:0] quad_first;    // first in its group of 4
    (* keep *) logic [63:0] hex_first;     // first in its group of 16
    logic [4:0]  index;
    logic        high;
    logic [3:0]  group;

    assign entry = {offer_normal[p], offer_urgent[p]};

    always_comb begin
      for (int q = 0; q < 16; q++) quad_any[q] = entry[4 * q +: 4] != '0;
      for (int h = 0; h < 4; h++) hex_any[h] = quad_any[4 * h +: 4] != '0;

      for (int j = 0; j < 64; j++) begin
        logic ahead_entry;
        logic ahead_quad;

        ahead_entry = 1'b0;
        ahead_quad  = 1'b0;
        for (int m = 4 * (j / 4); m < j; m++) ahead_entry |= entry[m];
        for (int q = 4 * (j / 16); q < j / 4; q++) ahead_quad |= quad_any[q];
        quad_first[j] = entry[j] && !ahead_entry;
        hex_first[j]  = quad_first[j] && !ahead_quad;
      end

      for (int k = 0; k < N_PLACE; k++) begin
        logic urgent_first;
        logic normal_first;

        urgent_first = hex_first[k] && !(k >= 16 && hex_any[0]);
        normal_first = hex_first[32 + k] && !hex_any[0] && !hex_any[1] && !(k >= 16 && hex_any[2]);
        win[p][k] = urgent_first || normal_first;
      end

      index = '0;
      high  = 1'b0;
      group = '0;
      for (int k = 0; k < N_PLACE; k++)
        if (win[p][k]) begin
          index |= 5'(k);
          high  |= offer_high[p][k];
          group |= head[k];
        end
    end

    always_ff @(posedge clk or posedge rst)
      if (rst) sel_valid[p] <= 1'b0;
      else     sel_valid[p] <= hex_any != '0 && !flush && !flush_last;

    always_ff @(posedge clk) begin
      sel_place[p] <= index;
      sel_high[p]  <= high;
      sel_group[p] <= group;
    end
  end

  // DROPS
  // A job written in the cycle in which the count steps was prepared under the old count. Its
  // words past their read are found again from the count of its write and counted in the flush
  // cycle in place of the prepared ones, so that evt[4] does not depend on when the job was
  // prepared. The margin and the flags are taken in the cycle of the write and only counted in
  // the next, which keeps both halves short.
  logic [63:0]      dropped_q;
  logic [1:0][4:0]  new_dropped_q;
  logic [1:0][17:0] step_closed;    // words past their read from the count of the write

  always_ff @(posedge clk)
    for (int s = 0; s < 2; s++) begin
      logic [1:0][2:0] pg;
      logic [6:0]      e;
      logic [17:0]     words;

      pg = position_groups(job_plain[s].column);
      e  = saturate_margin(write_margin(cycle, job_plain[s].base, pg[0][2:1]));
      for (int g = 0; g < 9; g++) begin
        words[2 * g]     = job_plain[s].x[2 * g] | job_plain[s].x[2 * g + 1];
        words[2 * g + 1] = words[2 * g] && pg[0] != pg[1];
      end
      step_closed[s] <= job_done[s] && !flush ? words & group_past(e, pg[0][2:1] != pg[1][2:1]) : '0;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      dropped_q     <= '0;
      new_dropped_q <= '0;
      skipped       <= '0;
    end else begin
      dropped_q <= dropped;
      for (int s = 0; s < 2; s++) new_dropped_q[s] <= job_done[s] && !flush ? 5'($countones(job[s].dropped)) : 5'd0;
      skipped   <= 7'($countones(dropped_q))
                   + (flush ? 7'($countones(step_closed)) : 7'(new_dropped_q[0]) + 7'(new_dropped_q[1]));
    end

  wire unused = ^{scan_x[1], job_plain[0].layer, job_plain[1].layer};

endmodule
