// Hit store and pairing: place tests in the read stage, own crossings and the store write in the next.
module vote_pair
  import dtt_pkg::*;
  import vote_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic [11:0]          bx,
  input  logic                 adv,            // read stage to pair stage, pair stage out
  output logic                 clearing,       // store being emptied after reset

  // READ STAGE
  input  logic                 take,           // a hit enters the read stage
  input  logic [5:0]           take_column,
  input  logic                 r_valid,
  input  hit_t                 r_hit,
  input  logic [6:0]           r_id,           // release number

  // PAIR STAGE
  output logic                 w_valid,
  output hit_t                 w_hit,
  output logic [6:0]           w_id,
  output logic [31:0]          w_ring,         // own crossings, ring of 32
  output logic                 w_own_any,      // some pair has a crossing to vote
  output logic [31:0]          w_window,
  output logic [4:0]           w_late,         // pairs with a late crossing
  output logic                 w_overflow,
  output logic                 w_store,
  output logic                 w_slot,
  output logic [31:0]          w_partner,      // per place {layer, column mod 4, slot}
  output logic [31:0][6:0]     w_ids,
  output logic [31:0][4:0]     w_dist,         // T_B - T_A
  output logic [15:0]          w_newer         // per cell {layer, column mod 4}
);

  // PLACE MEMORIES, bank {layer, column mod 4}, row column / 4
  // Control {newer slot, valid 1, valid 0} per cell, and per slot {T, cut, release number} and
  // the hit's window on the ring of 32.
  logic [15:0]           ctrl_we;
  logic [15:0][3:0]      ctrl_waddr;
  logic [15:0][2:0]      ctrl_wdata;
  logic [15:0][3:0]      raddr;
  logic [15:0][2:0]      ctrl_rdata;
  logic [31:0]           data_we;
  logic [31:0][23:0]     data_rdata;
  logic [31:0][31:0]     ring_rdata;
  logic [3:0]            write_row;
  logic [23:0]           write_data;
  logic [31:0]           write_ring;
  logic [15:0][3:0]      w_raddr;

  for (genvar b = 0; b < 16; b++) begin : g_bank
    vote_lutram #(.WIDTH(3), .DEPTH(16)) u_ctrl (
      .clk   (clk),
      .we    (ctrl_we[b]),
      .waddr (ctrl_waddr[b]),
      .wdata (ctrl_wdata[b]),
      .raddr (raddr[b]),
      .rdata (ctrl_rdata[b])
    );

    for (genvar s = 0; s < 2; s++) begin : g_slot
      vote_lutram #(.WIDTH(24), .DEPTH(16)) u_data (
        .clk   (clk),
        .we    (data_we[2 * b + s]),
        .waddr (write_row),
        .wdata (write_data),
        .raddr (raddr[b]),
        .rdata (data_rdata[2 * b + s])
      );

      vote_lutram #(.WIDTH(32), .DEPTH(16)) u_ring (
        .clk   (clk),
        .we    (data_we[2 * b + s]),
        .waddr (write_row),
        .wdata (write_ring),
        .raddr (w_raddr[b]),
        .rdata (ring_rdata[2 * b + s])
      );
    end
  end

  // HIT OF THE READ STAGE
  logic [1:0]        layer;
  logic [5:0]        column;
  logic [11:0]       delay;          // S - T
  logic signed [6:0] limit;          // a place is live while T_B - T_A <= limit
  logic [4:0]        cut;
  logic [31:0]       window;
  logic [3:0][3:0]   row;
  logic [3:0]        near;           // column mod 4 of this residue is c - 1, c or c + 1

  assign layer  = r_hit.layer;
  assign column = r_hit.column;
  assign delay  = r_hit.start - r_hit.stamp;

  always_comb begin
    logic signed [12:0] over;

    if (delay[11])                              limit = 7'sd63;
    else if (delay > 12'd84)                    limit = -7'sd64;
    else                                        limit = 7'(8'sd20 - signed'({1'b0, 7'(delay)}));

    over = signed'({1'b0, delay}) - 13'sd5 + 13'(r_hit.start[0]);
    if (delay[11] || over < 0)                  cut = '0;
    else if (over > 13'sd16)                    cut = 5'd16;
    else                                        cut = 5'(over);

  end

  // The rows of the hit's neighbourhood are found at the pop, one cycle ahead of the read.
  always_ff @(posedge clk)
    if (take)
      for (int r = 0; r < 4; r++) begin
        logic [1:0] step;
        logic [4:0] col_row;

        step    = 2'(r) - take_column[1:0] + 2'd1;
        col_row = 5'(({1'b0, take_column} + 7'(step) - 7'd1) >> 2);
        near[r] <= step != 2'd3 && !col_row[4];
        row[r]  <= col_row[3:0];
      end

  assign window = window_ring(r_hit.stamp[4:0], cut);

  // SWEEP AND CLEAR
  // Stale places are emptied so that a stamp never aliases across the 4096-crossing wrap. A
  // place whose stamp lies two quarters behind bx is at least 1024 crossings old, and every row
  // is visited at least once a quarter in cycles without a hit in either stage.
  logic [3:0] sweep_row;
  logic       sweep;

  assign sweep = !r_valid && !w_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sweep_row <= '0;
      clearing  <= 1'b1;
    end else if (clearing || sweep) begin
      sweep_row <= sweep_row + 4'd1;
      if (sweep_row == 4'd15) clearing <= 1'b0;
    end

  // PLACE TESTS
  logic [31:0]      partner;
  logic [31:0]      overlap;
  logic [31:0]      late;
  logic [31:0][4:0] place_dist;
  logic [1:0]       own_live;
  logic             own_newer;

  // {live, live and within 15 crossings}
  function automatic logic [1:0] place_test(input logic [11:0] d, input logic signed [6:0] lim);
    logic narrow;
    logic live;
    logic near15;

    narrow = d[11:6] == '0 || d[11:6] == '1;
    live   = (narrow && signed'(d[6:0]) <= lim) || (d[11:10] == 2'b11 && d[9:6] != 4'hF);
    near15 = d[11:4] == '0 || (d[11:4] == '1 && d[3:0] != '0);
    return {live, live && near15};
  endfunction

  // The two windows overlap
  function automatic logic overlap_test(input logic [4:0] d, input logic [4:0] cut_a, input logic [4:0] cut_b);
    return cut_a <= 5'd15 && cut_b <= 5'd15 && signed'({d[4], d}) >= signed'(6'(cut_a) - 6'sd15)
           && signed'({d[4], d}) <= signed'(6'sd15 - 6'(cut_b));
  endfunction

  function automatic logic late_test(input logic [4:0] d, input logic [4:0] cut_a, input logic [4:0] cut_b);
    logic [4:0] magnitude;

    magnitude = d[4] ? 5'(-d) : d;
    return d[4] ? (magnitude < cut_b || cut_a != '0) : (magnitude < cut_a || cut_b != '0);
  endfunction

  // Pair stage state used to forward the hit ahead, whose store write lands with this advance.
  logic [4:0]  w_cut;

  always_comb begin
    own_live  = '0;
    own_newer = 1'b0;
    for (int b = 0; b < 16; b++)
      for (int s = 0; s < 2; s++) begin
        logic [11:0] d;
        logic [1:0]  test;
        logic        valid;
        logic        own_cell;

        valid    = ctrl_rdata[b][s];
        d        = r_hit.stamp - data_rdata[2 * b + s][23:12];
        test     = place_test(d, limit);
        own_cell = 2'(b / 4) == layer && 2'(b % 4) == column[1:0];
        partner[2 * b + s] = valid && 2'(b / 4) != layer && near[b % 4] && test[0];
        late[2 * b + s]    = late_test(d[4:0], data_rdata[2 * b + s][11:7], cut);
        overlap[2 * b + s] = overlap_test(d[4:0], data_rdata[2 * b + s][11:7], cut);
        place_dist[2 * b + s]    = d[4:0];
        if (own_cell) begin
          own_live[s] = valid && test[1];
          own_newer   = ctrl_rdata[b][2];
        end
      end
  end

  // FORWARDING OF THE HIT AHEAD
  // Its place is written at the edge at which this hit's tests are registered, so its pair test
  // is made here from the pair stage's registers. A place that the write empties is dead for
  // this hit as well, because hits are taken in order of start.
  logic [11:0] ahead_d;
  logic [1:0]  ahead_test;
  logic        ahead_lands;
  logic [1:0]  ahead_dc;
  logic [4:0]  ahead_index;
  logic        ahead_near;
  logic        ahead_own;

  always_comb begin
    logic [6:0] dc;

    ahead_d     = r_hit.stamp - w_hit.stamp;
    ahead_test  = place_test(ahead_d, limit);
    ahead_lands = w_valid && w_store;
    dc          = {1'b0, w_hit.column} - {1'b0, column} + 7'd1;
    ahead_near  = dc <= 7'd2;
    ahead_dc    = dc[1:0];
    ahead_index = {w_hit.layer, w_hit.column[1:0], w_slot};
    ahead_own   = w_hit.layer == layer && w_hit.column == column;
  end

  logic [31:0]      r_partner;
  logic [31:0]      r_overlap;
  logic [31:0]      r_late;
  logic [31:0][6:0] r_ids;
  logic [31:0][4:0] r_dist;
  logic [1:0]       r_own_live;
  logic [15:0]      r_newer;

  always_comb begin
    r_partner  = partner;
    r_overlap  = overlap & partner;
    r_late     = late & partner;
    r_dist     = place_dist;
    r_own_live = own_live;
    for (int p = 0; p < 32; p++) r_ids[p] = data_rdata[p][6:0];
    for (int b = 0; b < 16; b++) r_newer[b] = ctrl_rdata[b][2];

    if (ahead_lands && ahead_near && w_hit.layer != layer) begin
      r_partner[ahead_index] = ahead_test[0];
      r_overlap[ahead_index] = ahead_test[0] && overlap_test(ahead_d[4:0], w_cut, cut);
      r_late[ahead_index]    = ahead_test[0] && late_test(ahead_d[4:0], w_cut, cut);
      r_dist[ahead_index]    = ahead_d[4:0];
      r_ids[ahead_index]     = w_id;
      r_newer[ahead_index[4:1]] = w_slot;
    end
    if (ahead_lands && ahead_own)
      r_own_live[w_slot] = ahead_test[1];
  end

  // READ ADDRESSES
  always_comb
    for (int b = 0; b < 16; b++)
      raddr[b] = (clearing || sweep) ? sweep_row : row[b % 4];

  // PAIR STAGE REGISTERS
  logic [3:0][3:0] w_row;
  logic [1:0]      w_own_live;
  logic [31:0]     w_late_place;
  logic [5:0]      late_sum;

  always_comb begin
    late_sum = '0;
    for (int p = 0; p < 32; p++) late_sum = late_sum + 6'(w_late_place[p]);
  end

  assign w_late = 5'(late_sum);

  always_ff @(posedge clk or posedge rst)
    if (rst) w_valid <= 1'b0;
    else if (adv) w_valid <= r_valid;

  always_ff @(posedge clk)
    if (adv) begin
      w_hit      <= r_hit;
      w_id       <= r_id;
      w_window   <= window;
      w_cut      <= cut;
      w_row      <= row;
      w_partner  <= r_partner;
      w_late_place <= r_late;
      w_own_any  <= r_overlap != '0;
      w_ids      <= r_ids;
      w_dist     <= r_dist;
      w_newer    <= r_newer;
      w_own_live <= r_own_live;
    end

  // OWN CROSSINGS, the union of the pair ranges
  always_comb begin
    logic [31:0] any;

    for (int b = 0; b < 16; b++) w_raddr[b] = w_row[b % 4];
    any = '0;
    for (int p = 0; p < 32; p++)
      if (w_partner[p]) any = any | ring_rdata[p];
    w_ring = any & w_window;
  end

  // STORE WRITE
  // The hit takes the first slot that is not live and empties the other unless it is live.
  assign w_overflow = w_own_live[0] && w_own_live[1];
  assign w_store    = !w_overflow;
  assign w_slot     = w_own_live[0];

  logic [3:0] own_bank;

  assign own_bank   = {w_hit.layer, w_hit.column[1:0]};
  assign write_row  = w_hit.column[5:2];
  assign write_data = {w_hit.stamp, w_cut, w_id};
  assign write_ring = w_window;

  always_comb begin
    data_we = '0;
    if (adv && w_valid && w_store) data_we[{own_bank, w_slot}] = 1'b1;

    for (int b = 0; b < 16; b++) begin
      logic [1:0] stale;

      for (int s = 0; s < 2; s++)
        stale[s] = ctrl_rdata[b][s] && data_rdata[2 * b + s][23:22] == bx[11:10] - 2'd2;
      ctrl_waddr[b] = sweep_row;
      ctrl_wdata[b] = {ctrl_rdata[b][2], ctrl_rdata[b][1:0] & ~stale};
      ctrl_we[b]    = clearing || (sweep && stale != '0);
      if (clearing) ctrl_wdata[b] = '0;
      if (adv && w_valid && w_store && 4'(b) == own_bank) begin
        ctrl_we[b]    = 1'b1;
        ctrl_waddr[b] = write_row;
        ctrl_wdata[b] = {w_slot, w_slot ? 1'b1 : w_own_live[1], w_slot ? w_own_live[0] : 1'b1};
      end
    end
  end

  wire unused = ^{own_newer, ahead_dc, bx[9:0]};

endmodule
