// Hit table: pending words of 16 own and 16 widening places, and the pick of one word per port.
module vote_select
  import vote_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic [12:0]          cycle,

  // WRITES, own places 0 to 15 and widening places 16 to 31
  input  logic [1:0]           job_valid,      // own, widening
  input  vote_job_t [1:0]      job,
  output logic [1:0]           job_done,       // written in this cycle
  output logic [1:0][3:0]      job_place,
  output logic [1:0]           job_room,       // a place of the kind is free

  // PICK, registered, for the words issued one cycle later
  output logic [7:0]           sel_valid,
  output logic [7:0][4:0]      sel_place,
  output logic [7:0]           sel_high,
  output logic [7:0][3:0]      sel_group,      // slot group of each port's winner

  output logic [6:0]           skipped         // words dropped at their read, one cycle late
);

  localparam int N_PLACE = 32;

  // Margins are 7-bit two's complement, saturated at -64 and 63. past(e, delta) holds
  // e - delta >= 4 g for each slot group g: the group's words of that position group are at or
  // past their read when issued two cycles after a pick with margin e. It is built from e / 4 so
  // that it maps to LUTs rather than to carry chains.
  function automatic logic [8:0] past(input logic [6:0] e, input logic delta);
    logic [9:0] reached;     // e / 4 >= g
    logic [8:0] result;

    for (int q = 0; q < 16; q++)
      if (e[5:2] == 4'(q))
        for (int g = 0; g < 10; g++) reached[g] = q >= g;
    for (int g = 0; g < 9; g++)
      result[g] = !e[6] && (delta ? reached[g + 1] || (reached[g] && e[1:0] != '0) : reached[g]);
    return result;
  endfunction

  // The words of group 0 are urgent from e - delta >= -4 on, and those of group g from
  // past(e, delta)[g - 1] on.
  function automatic logic [8:0] urgent(input logic [6:0] e, input logic delta, input logic [7:0] closed);
    logic soon;

    soon = !e[6] || (e[5:2] == '1 && (!delta || e[1:0] != '0));
    return {closed[7:0], soon};
  endfunction

  function automatic logic [6:0] step_margin(input logic [6:0] e);
    return e == 7'd63 ? e : e + 7'd1;
  endfunction

  function automatic logic [3:0] encode9(input logic [8:0] onehot);
    logic [3:0] result;

    result = '0;
    for (int g = 0; g < 9; g++)
      if (onehot[g]) result |= 4'(g);
    return result;
  endfunction

  function automatic logic [8:0] lowest9(input logic [8:0] v);
    return v & (~v + 9'd1);
  endfunction

  // Free half in the issue cycle of the next pick, two cycles after it
  logic [2:0] scan_x;
  logic       free_half;

  assign scan_x    = cycle[2:0] + 3'd3 - 3'd4;   // 60 mod 8
  assign free_half = !(scan_x[0] ^ scan_x[2]);

  // WRITE SIDE
  // The lowest free place of the kind takes the job. Its margin is that of the first pick that
  // sees it, in the next cycle, and the flags that are already past their read are dropped here.
  logic [N_PLACE-1:0]         occ;
  logic [1:0][15:0]           free_first;
  logic [1:0][17:0]           new_flags;
  logic [1:0][17:0]           new_past;
  logic [1:0][6:0]            new_e;
  logic [1:0]                 new_delta;
  logic [1:0]                 new_two;
  logic [1:0][1:0][2:0]       new_port;
  logic [1:0][1:0]            new_half;
  logic [1:0][4:0]            new_dropped;

  always_comb
    for (int s = 0; s < 2; s++) begin
      logic [15:0]       free;
      logic [1:0][2:0]   pg;
      logic [1:0]        g0;
      logic [12:0]       margin;
      logic [8:0]        groups;
      logic [1:0][8:0]   closed;

      free          = ~occ[16 * s +: 16];
      free_first[s] = 16'(lowest32({16'd0, free}));
      job_room[s]   = free != '0;
      job_done[s]   = job_valid[s] && job_room[s];
      job_place[s]  = '0;
      for (int q = 0; q < 16; q++)
        if (free_first[s][q]) job_place[s] |= 4'(q);

      pg     = position_groups(job[s].column);
      g0     = job[s].base[2:1];
      new_two[s]   = pg[0] != pg[1];
      new_delta[s] = pg[0][2:1] != pg[1][2:1];
      for (int i = 0; i < 2; i++) begin
        new_port[s][i] = {pg[i][0], 2'b00} + 3'(job[s].layer) + {g0[1:0], 1'b0} + {pg[i][2:1], 1'b0}
                         + 3'(pg[i][2:1]);
        new_half[s][i] = pg[i][1] ^ g0[0];
      end

      margin = cycle + 13'd1 - 13'd58 - {job[s].base, 1'b0} - 13'(pg[0][2:1]);
      if (margin[12] && margin[11:6] != '1)       new_e[s] = 7'h40;
      else if (!margin[12] && margin[11:6] != '0) new_e[s] = 7'h3f;
      else                                        new_e[s] = margin[6:0];

      for (int g = 0; g < 9; g++) groups[g] = job[s].x[2 * g] | job[s].x[2 * g + 1];
      closed[0] = past(new_e[s], 1'b0);
      closed[1] = past(new_e[s], new_delta[s]);
      for (int g = 0; g < 9; g++) begin
        new_flags[s][2 * g]     = groups[g];
        new_flags[s][2 * g + 1] = groups[g] && new_two[s];
        new_past[s][2 * g]      = closed[0][g];
        new_past[s][2 * g + 1]  = closed[1][g];
      end
      new_dropped[s] = 5'($countones(new_flags[s] & new_past[s]));
    end

  // PLACES
  // Flags are indexed 2 g + i, i the low or high position group. A place offers the words of its
  // oldest pending group. The candidates of the next pick are prepared here for two outcomes of
  // this pick: the head group keeps a word (A, the first group), or it is emptied (B, the next).
  logic [N_PLACE-1:0][17:0]       flags;
  logic [N_PLACE-1:0][6:0]       margin_e;
  logic [N_PLACE-1:0][1:0][8:0]  closed_q;     // past() of this cycle's margin
  logic [N_PLACE-1:0]             delta;
  logic [N_PLACE-1:0][1:0][2:0]   port0;
  logic [N_PLACE-1:0][1:0]        half0;
  logic [N_PLACE-1:0][1:0]        won;          // this pick, by word
  logic [N_PLACE-1:0][1:0]        won_q;
  logic [N_PLACE-1:0][3:0]        head_q;       // group offered in the cycle before
  logic [N_PLACE-1:0][3:0]        offered;
  logic [N_PLACE-1:0][3:0]        a_group;
  logic [N_PLACE-1:0][3:0]        b_group;
  logic [N_PLACE-1:0]             a_head;       // A is the group offered in the cycle before
  logic [N_PLACE-1:0][1:0]        a_valid;
  logic [N_PLACE-1:0][1:0]        b_valid;
  logic [N_PLACE-1:0]             third;        // a group after B
  logic [N_PLACE-1:0][1:0][2:0]   a_port;       // per word: port, offered (way free), urgent
  logic [N_PLACE-1:0][1:0]        a_ok;
  logic [N_PLACE-1:0][1:0]        a_urgent;
  logic [N_PLACE-1:0][1:0][2:0]   b_port;
  logic [N_PLACE-1:0][1:0]        b_ok;
  logic [N_PLACE-1:0][1:0]        b_urgent;
  logic [7:0][63:0]               offer_urgent;  // port, word 2 k + i
  logic [7:0][63:0]               offer_normal;
  logic [N_PLACE-1:0][1:0]        dropped;

  for (genvar k = 0; k < N_PLACE; k++) begin : g_place
    localparam int S = k / 16;

    logic        write;
    logic        stay;
    logic [3:0]  head;
    logic [1:0]  head_valid;
    logic        keep;
    logic [17:0] pending;
    logic [1:0][8:0] closed;
    logic [6:0]  e_next;
    logic        delta_next;
    logic [1:0][2:0] port_next;
    logic [1:0]  half_next;
    logic [17:0] source;
    logic [1:0][8:0] closed_next;
    logic [1:0][8:0] urgent_next;
    logic [17:0] left;
    logic [8:0]  left_groups;
    logic [8:0]  first;
    logic [8:0]  second;
    logic [1:0][8:0] word_flags;

    assign write = job_done[S] && free_first[S][k % 16];

    // THIS PICK
    always_comb begin
      stay = !a_head[k] || (a_valid[k][0] && !won_q[k][0]) || (a_valid[k][1] && !won_q[k][1]);
      head = stay ? a_group[k] : b_group[k];
      for (int i = 0; i < 2; i++) begin
        logic [2:0] port;
        logic       ok;
        logic       urg;

        head_valid[i] = stay ? a_valid[k][i] && !(a_head[k] && won_q[k][i]) : b_valid[k][i];
        port = stay ? a_port[k][i] : b_port[k][i];
        ok   = stay ? a_ok[k][i] && !(a_head[k] && won_q[k][i]) : b_ok[k][i];
        urg  = stay ? a_urgent[k][i] : b_urgent[k][i];
        for (int p = 0; p < 8; p++) begin
          offer_urgent[p][2 * k + i] = ok && urg && port == 3'(p);
          offer_normal[p][2 * k + i] = ok && !urg && port == 3'(p);
        end
      end

      for (int g = 0; g < 9; g++)
        for (int i = 0; i < 2; i++)
          pending[2 * g + i] = flags[k][2 * g + i] && !(won_q[k][i] && head_q[k] == 4'(g));
      closed = closed_q[k];
      for (int i = 0; i < 2; i++) begin
        dropped[k][i] = 1'b0;
        for (int g = 0; g < 9; g++) dropped[k][i] |= pending[2 * g + i] && closed[i][g];
      end
    end

    assign keep = (stay ? b_valid[k] != '0 : third[k]) || (head_valid[0] && !won[k][0])
                  || (head_valid[1] && !won[k][1]);

    // NEXT PICK
    always_comb begin
      e_next     = write ? new_e[S] : step_margin(margin_e[k]);
      delta_next = write ? new_delta[S] : delta[k];
      port_next  = write ? new_port[S] : port0[k];
      half_next  = write ? new_half[S] : half0[k];
      source     = write ? new_flags[S] : pending;
      closed_next[0] = past(e_next, 1'b0);
      closed_next[1] = past(e_next, delta_next);
      urgent_next[0] = urgent(e_next, 1'b0, closed_next[0][7:0]);
      urgent_next[1] = urgent(e_next, delta_next, closed_next[1][7:0]);
      for (int g = 0; g < 9; g++) begin
        left[2 * g]     = source[2 * g] && !closed_next[0][g];
        left[2 * g + 1] = source[2 * g + 1] && !closed_next[1][g];
        left_groups[g]  = left[2 * g] || left[2 * g + 1];
        word_flags[0][g] = left[2 * g];
        word_flags[1][g] = left[2 * g + 1];
      end
      first  = lowest9(left_groups);
      second = lowest9(left_groups & ~first);
    end

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        occ[k]   <= 1'b0;
        flags[k] <= '0;
        won_q[k] <= '0;
        a_head[k] <= 1'b0;
        a_valid[k] <= '0;
        b_valid[k] <= '0;
        a_ok[k]     <= '0;
        b_ok[k]     <= '0;
        third[k] <= 1'b0;
      end else begin
        logic [3:0] ag;
        logic [1:0] bg;

        occ[k]   <= write || (occ[k] && keep);
        for (int g = 0; g < 9; g++)
          for (int i = 0; i < 2; i++)
            flags[k][2 * g + i] <= write ? new_flags[S][2 * g + i] && !new_past[S][2 * g + i]
                                         : pending[2 * g + i] && !closed[i][g];
        won_q[k] <= won[k];
        ag = encode9(first);
        bg = 2'(encode9(second));
        a_head[k] <= !write && ag == head;
        third[k]  <= (left_groups & ~first & ~second) != '0;
        for (int i = 0; i < 2; i++) begin
          logic a_free;
          logic b_free;

          a_valid[k][i] <= (word_flags[i] & first) != '0;
          b_valid[k][i] <= (word_flags[i] & second) != '0;
          a_free = (half_next[i] ^ ag[0]) == free_half;
          b_free = (half_next[i] ^ bg[0]) == free_half;
          a_ok[k][i]     <= (word_flags[i] & first) != '0 && a_free;
          b_ok[k][i]     <= (word_flags[i] & second) != '0 && b_free;
          a_urgent[k][i] <= (urgent_next[i] & first) != '0;
          b_urgent[k][i] <= (urgent_next[i] & second) != '0;
          a_port[k][i]   <= port_next[i] + {ag[1:0], 1'b0};
          b_port[k][i]   <= port_next[i] + {bg[1:0], 1'b0};
        end
      end

    always_ff @(posedge clk) begin
      margin_e[k] <= e_next;
      closed_q[k] <= closed_next;
      delta[k]    <= delta_next;
      port0[k]    <= port_next;
      half0[k]    <= half_next;
      head_q[k]   <= head;
      a_group[k]  <= encode9(first);
      b_group[k]  <= encode9(second);
    end

    assign offered[k] = head;
  end

  // PICK, per port: the first urgent word in place order, or else the first word
  logic [7:0][63:0] win;

  for (genvar p = 0; p < 8; p++) begin : g_pick
    logic [63:0] first_urgent;
    logic [63:0] first_normal;

    assign first_urgent = lowest64(offer_urgent[p]);
    assign first_normal = lowest64(offer_normal[p]);
    assign win[p]       = offer_urgent[p] != '0 ? first_urgent : first_normal;
  end

  always_comb
    for (int k = 0; k < N_PLACE; k++)
      for (int i = 0; i < 2; i++) begin
        won[k][i] = 1'b0;
        for (int p = 0; p < 8; p++) won[k][i] |= win[p][2 * k + i];
      end

  always_ff @(posedge clk or posedge rst)
    if (rst) sel_valid <= '0;
    else
      for (int p = 0; p < 8; p++) sel_valid[p] <= offer_urgent[p] != '0 || offer_normal[p] != '0;

  always_ff @(posedge clk)
    for (int p = 0; p < 8; p++) begin
      logic [5:0] index;
      logic [3:0] group;

      index = '0;
      group = '0;
      for (int j = 0; j < 64; j++)
        if (win[p][j]) begin
          index |= 6'(j);
          group |= offered[j / 2];
        end
      sel_place[p] <= index[5:1];
      sel_high[p]  <= index[0];
      sel_group[p] <= group;
    end

  // DROPS
  logic [63:0] dropped_q;
  logic [1:0][4:0] new_dropped_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      dropped_q     <= '0;
      new_dropped_q <= '0;
      skipped       <= '0;
    end else begin
      dropped_q <= dropped;
      for (int s = 0; s < 2; s++) new_dropped_q[s] <= job_done[s] ? new_dropped[s] : 5'd0;
      skipped <= 7'($countones(dropped_q)) + 7'(new_dropped_q[0]) + 7'(new_dropped_q[1]);
    end

  wire unused = scan_x[1];

endmodule
