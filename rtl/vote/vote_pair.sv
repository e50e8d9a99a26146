// Hit store and pairing: place tests in the read stage, own and new crossings and the store write in the next.
module vote_pair
  import dtt_pkg::*;
  import vote_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic [11:0]          bx,
  input  logic                 flush,          // drop the pair stage and the fetch buffer
  input  logic                 adv,            // read stage to pair stage, pair stage out
  output logic                 clearing,       // store being emptied after reset

  // READ STAGE
  input  logic                 take,           // a hit enters the read stage
  input  hit_t                 take_hit,
  input  logic                 r_valid,
  input  hit_t                 r_hit,

  // PAIR STAGE
  output logic                 w_valid,
  output hit_t                 w_hit,
  output logic [31:0]          w_ring,         // own crossings, ring of 32
  output logic                 w_own_any,      // some pair has a crossing to vote
  output logic [31:0]          w_window,
  output logic [4:0]           w_late,         // pairs with a late crossing
  output logic                 w_overflow,
  output logic                 w_store,
  output logic                 w_slot,
  output logic                 w_paired,       // some place is a partner

  // WIDENINGS, one per cycle from the fetch buffer
  input  logic                 fetch_room,
  output logic                 fetch_valid,
  output vote_widen_t          fetch,
  output logic                 buffer_done,    // the buffer is empty at the end of this cycle
  output logic                 buffer_quiet,   // registered, no widening is handed out in this cycle
  output logic [4:0]           fetch_age       // distance of the widening's stamp to the hit's start
);

  // PLACE MEMORIES, bank {layer, column mod 4}, row column / 4
  // Control {newer slot, valid 1, valid 0} per cell, and per slot {T, cut, fine}, the hit's window
  // on the ring of 32 and the crossings of its window that it has not voted yet. A window spans
  // at most 16 crossings, so the open crossings are kept folded to 16 bits (bit t0 mod 16) and
  // unfolded with the window.
  logic [15:0]           ctrl_we;
  logic [15:0][3:0]      ctrl_waddr;
  logic [15:0][2:0]      ctrl_wdata;
  logic [15:0][3:0]      raddr;
  logic [15:0][2:0]      ctrl_rdata;
  logic [31:0]           data_we;
  logic [31:0][21:0]     data_rdata;
  logic [31:0][31:0]     ring_rdata;
  logic [31:0]           open_we;
  logic [31:0][15:0]     open_wdata;
  logic [31:0][15:0]     open_rdata;
  logic [3:0]            write_row;
  logic [21:0]           write_data;
  logic [31:0]           write_ring;
  logic [15:0][3:0]      w_raddr;

  for (genvar b = 0; b < 16; b++) begin : g_bank
    ram_lut_tmr #(.WIDTH(3), .DEPTH(16)) u_ctrl (
      .clk   (clk),
      .we    (ctrl_we[b]),
      .waddr (ctrl_waddr[b]),
      .wdata (ctrl_wdata[b]),
      .raddr (raddr[b]),
      .rdata (ctrl_rdata[b])
    );

    for (genvar s = 0; s < 2; s++) begin : g_slot
      ram_lut_tmr #(.WIDTH(22), .DEPTH(16)) u_data (
        .clk   (clk),
        .we    (data_we[2 * b + s]),
        .waddr (write_row),
        .wdata (write_data),
        .raddr (raddr[b]),
        .rdata (data_rdata[2 * b + s])
      );

      ram_lut_tmr #(.WIDTH(32), .DEPTH(16)) u_ring (
        .clk   (clk),
        .we    (data_we[2 * b + s]),
        .waddr (write_row),
        .wdata (write_ring),
        .raddr (raddr[b]),
        .rdata (ring_rdata[2 * b + s])
      );

      ram_lut_tmr #(.WIDTH(16), .DEPTH(16)) u_open (
        .clk   (clk),
        .we    (open_we[2 * b + s]),
        .waddr (w_raddr[b]),
        .wdata (open_wdata[2 * b + s]),
        .raddr (w_raddr[b]),
        .rdata (open_rdata[2 * b + s])
      );
    end
  end

  // HIT OF THE READ STAGE
  // The rows of the hit's neighbourhood and its window cut are found at the pop, one cycle ahead
  // of the read.
  logic [1:0]      layer;
  logic [5:0]      column;
  logic [4:0]      cut;
  logic [31:0]     window;
  logic [3:0][3:0] row;
  logic [3:0]      near;           // column mod 4 of this residue is c - 1, c or c + 1

  assign layer  = r_hit.layer;
  assign column = r_hit.column;

  logic [4:0] take_cut;
  logic [4:0] take_near_low;
  logic [4:0] take_near_high;

  // A live place lies within 15 crossings of the hit's stamp when its distance to the start is in
  // [near_low, near_high], which follows from the hit's delay.
  always_comb begin
    logic [11:0]        delay;
    logic signed [12:0] over;

    delay = take_hit.start - take_hit.stamp;
    over  = signed'({1'b0, delay}) - 13'sd5 + 13'(take_hit.start[0]);
    if (delay[11] || over < 0) take_cut = '0;
    else if (over > 13'sd16)   take_cut = 5'd16;
    else                       take_cut = 5'(over);

    if (delay <= 12'd35) begin
      take_near_low  = delay > 12'd15 ? 5'(delay - 12'd15) : 5'd0;
      take_near_high = delay > 12'd16 ? 5'd31 : 5'(delay + 12'd15);
    end else if (delay >= 12'd4081) begin
      take_near_low  = 5'd0;
      take_near_high = 5'(delay - 12'd4081);
    end else begin
      take_near_low  = 5'd31;
      take_near_high = 5'd0;
    end
  end

  logic [3:0][3:0] take_row;
  logic [3:0]      take_near;

  always_comb
    for (int r = 0; r < 4; r++) begin
      logic [1:0] step;
      logic [4:0] col_row;

      step         = 2'(r) - take_hit.column[1:0] + 2'd1;
      col_row      = 5'(({1'b0, take_hit.column} + 7'(step) - 7'd1) >> 2);
      take_near[r] = step != 2'd3 && !col_row[4];
      take_row[r]  = col_row[3:0];
    end

  logic [4:0] near_low;
  logic [4:0] near_high;
  logic [3:0] own_bank_r;

  always_ff @(posedge clk)
    if (take) begin
      near       <= take_near;
      row        <= take_row;
      cut        <= take_cut;
      near_low   <= take_near_low;
      near_high  <= take_near_high;
      own_bank_r <= {take_hit.layer, take_hit.column[1:0]};
    end

  assign window = window_ring(r_hit.stamp[4:0], cut);

  // SWEEP AND CLEAR
  // Stale places are emptied so that a stamp never aliases across the 4096-crossing wrap. A
  // place whose stamp lies two quarters behind bx is at least 1024 crossings old, and every row
  // is visited at least once a quarter in cycles without a hit in either stage.
  logic [3:0]      sweep_row;
  logic            sweep;
  logic [3:0][3:0] read_row;       // the rows read in this cycle, by column mod 4

  assign sweep = !r_valid && !w_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sweep_row <= '0;
      clearing  <= 1'b1;
    end else if (clearing || sweep) begin
      sweep_row <= sweep_row + 4'd1;
      if (sweep_row == 4'd15) clearing <= 1'b0;
    end

  // The read rows of the next cycle are registered, so that the read does not wait for the
  // sweep decision.
  always_ff @(posedge clk or posedge rst)
    if (rst) read_row <= '0;
    else begin
      logic sweep_next;
      logic clearing_next;
      logic [3:0] sweep_row_next;

      sweep_next     = !(adv ? take : r_valid) && !(adv ? r_valid : w_valid);
      clearing_next  = clearing && sweep_row != 4'd15;
      sweep_row_next = (clearing || sweep) ? sweep_row + 4'd1 : sweep_row;
      for (int r = 0; r < 4; r++)
        if (clearing_next || sweep_next) read_row[r] <= sweep_row_next;
        else if (take)                   read_row[r] <= take_row[r];
        else                             read_row[r] <= row[r];
    end

  // PLACE TESTS
  // The compares of the small differences are written out as logic, which maps to fewer LUTs
  // than the carry chains that synthesis would build for them.
  logic [31:0]      partner;
  logic [31:0]      overlap;
  logic [31:0]      late;
  logic [1:0]       own_live;
  logic             own_newer;

  function automatic logic at_most_one(input logic [31:0] v);
    logic seen;
    logic two;

    seen = 1'b0;
    two  = 1'b0;
    for (int i = 0; i < 32; i++) begin
      two  |= seen && v[i];
      seen |= v[i];
    end
    return !two;
  endfunction

  // x < y
  function automatic logic less(input logic [4:0] x, input logic [4:0] y);
    logic result;

    result = 1'b0;
    for (int i = 0; i < 5; i++)
      result = (!x[i] && y[i]) || (x[i] == y[i] && result);
    return result;
  endfunction

  // The place lies 0 to 20 crossings before the hit's start
  function automatic logic live_test(input logic [11:0] to_start);
    return to_start[11:5] == '0 && !less(5'd20, to_start[4:0]);
  endfunction

  // The two windows overlap. With d = T_B - T_A taken as signed 5 bits and its sign bit
  // inverted (biased), d >= cut_a - 15 and d <= 15 - cut_b become unsigned compares.
  function automatic logic overlap_test(input logic [4:0] d, input logic [4:0] cut_a, input logic [4:0] cut_b);
    logic [4:0] biased;

    biased = {!d[4], d[3:0]};
    return !cut_a[4] && !cut_b[4] && less(cut_a, biased) && !less(~cut_b, biased);
  endfunction

  // Some crossing of the pair's range lies outside a window: |d| < cut of the later stamp, or
  // the earlier stamp's window is cut.
  function automatic logic late_test(input logic [4:0] d, input logic [4:0] cut_a, input logic [4:0] cut_b);
    logic [4:0] biased;

    biased = {!d[4], d[3:0]};
    return d[4] ? (cut_b > 5'd16 || less(5'(5'd16 - cut_b), biased) || cut_a != '0)
                : (less(d, cut_a) || cut_b != '0);
  endfunction

  // Pair stage state used to forward the hit ahead, whose store write lands with this advance.
  logic [4:0]  w_cut;

  // A live place lies 0 to 20 crossings before the hit's start, so its stamp is kept for the
  // fetch buffer as that distance (age).
  logic [31:0][4:0] age;
  logic [31:0]      live;

  always_comb begin
    for (int b = 0; b < 16; b++)
      for (int s = 0; s < 2; s++) begin
        logic [4:0]  d;
        logic [11:0] f;
        logic        valid;

        valid    = ctrl_rdata[b][s];
        d        = r_hit.stamp[4:0] - data_rdata[2 * b + s][14:10];
        f        = r_hit.start - data_rdata[2 * b + s][21:10];
        age[2 * b + s]     = f[4:0];
        live[2 * b + s]    = valid && live_test(f);
        partner[2 * b + s] = valid && 2'(b / 4) != layer && near[b % 4] && live_test(f)
                             && !less(f[4:0], near_low) && !less(near_high, f[4:0]);
        late[2 * b + s]    = late_test(d, data_rdata[2 * b + s][9:5], cut);
        overlap[2 * b + s] = overlap_test(d, data_rdata[2 * b + s][9:5], cut);
      end

    own_newer = 1'b0;
    for (int s = 0; s < 2; s++) own_live[s] = live[{own_bank_r, 1'(s)}];
    for (int b = 0; b < 16; b++)
      if (4'(b) == own_bank_r) own_newer = ctrl_rdata[b][2];
  end

  // FORWARDING OF THE HIT AHEAD
  // Its place is written at the edge at which this hit's tests are registered, so its pair test
  // is made here from the pair stage's registers. A place that the write empties is dead for
  // this hit as well, because hits are taken in order of start. The age and fine time of the
  // forwarded place are kept aside and replace the place's own at the fetch.
  logic [11:0] ahead_d;
  logic [11:0] ahead_f;
  logic        ahead_near15;
  logic [1:0]  ahead_test;     // {live, live and within 15 crossings}
  logic        ahead_lands;
  logic [4:0]  ahead_index;
  logic        ahead_near;
  logic        ahead_own;
  logic        ahead_partner;

  always_comb begin
    logic [6:0] dc;

    ahead_d       = r_hit.stamp - w_hit.stamp;
    ahead_f       = r_hit.start - w_hit.stamp;
    ahead_near15  = ahead_d[11:4] == '0 || (ahead_d[11:4] == '1 && ahead_d[3:0] != '0);
    ahead_test    = {live_test(ahead_f), live_test(ahead_f) && ahead_near15};
    ahead_lands   = w_valid && w_store;
    dc            = {1'b0, w_hit.column} - {1'b0, column} + 7'd1;
    ahead_near    = dc <= 7'd2;
    ahead_index   = {w_hit.layer, w_hit.column[1:0], w_slot};
    ahead_own     = w_hit.layer == layer && w_hit.column == column;
    ahead_partner = ahead_lands && ahead_near && w_hit.layer != layer;
  end

  logic [31:0]      r_partner;
  logic [31:0]      r_overlap;
  logic [31:0]      r_late;
  logic [31:0]      r_forward;
  logic [1:0]       r_own_live;
  logic [15:0]      r_newer;
  logic [7:0]       r_paired_part;
  logic [7:0]       r_own_part;

  always_comb begin
    r_partner  = partner;
    r_overlap  = overlap & partner;
    r_late     = late & partner;
    r_forward  = '0;
    r_own_live = own_live;
    for (int b = 0; b < 16; b++) r_newer[b] = ctrl_rdata[b][2];

    if (ahead_partner) begin
      r_partner[ahead_index] = ahead_test[0];
      r_overlap[ahead_index] = ahead_test[0] && overlap_test(ahead_d[4:0], w_cut, cut);
      r_late[ahead_index]    = ahead_test[0] && late_test(ahead_d[4:0], w_cut, cut);
      r_forward[ahead_index] = 1'b1;
      r_newer[ahead_index[4:1]] = w_slot;
    end
    if (ahead_lands && ahead_own)
      r_own_live[w_slot] = ahead_test[1];

    // Partial sums, finished in the pair stage
    for (int k = 0; k < 8; k++) begin
      r_paired_part[k] = r_partner[4 * k +: 4] != '0;
      r_own_part[k]    = r_overlap[4 * k +: 4] != '0;
    end
  end

  // Crossings of both windows, folded, for every place, from the window of the hit ahead for its
  // place
  logic [31:0][15:0] joint;

  always_comb
    for (int p = 0; p < 32; p++)
      if (r_forward[p]) joint[p] = (w_window[15:0] & window[15:0]) | (w_window[31:16] & window[31:16]);
      else joint[p] = (ring_rdata[p][15:0] & window[15:0]) | (ring_rdata[p][31:16] & window[31:16]);

  // READ ADDRESSES
  always_comb
    for (int b = 0; b < 16; b++)
      raddr[b] = read_row[b % 4];

  // PAIR STAGE REGISTERS
  logic [3:0][3:0]  w_row;
  logic [1:0]       w_own_live;
  logic [31:0]      w_late_place;
  logic [31:0]      w_partner;
  logic [7:0]       w_paired_part;
  logic [7:0]       w_own_part;
  logic [31:0][4:0] w_fine;
  logic [31:0][4:0] w_age;
  logic [31:0][15:0] w_joint;
  logic [31:0]      w_forward;        // the place of the hit ahead, by place
  logic [4:0]       w_forward_age;
  logic [4:0]       w_forward_fine;
  logic [15:0]      w_newer;
  logic [5:0]       late_sum;

  always_comb begin
    late_sum = '0;
    for (int p = 0; p < 32; p++) late_sum = late_sum + 6'(w_late_place[p]);
  end

  assign w_late    = 5'(late_sum);
  assign w_paired  = w_paired_part != '0;
  assign w_own_any = w_own_part != '0;

  always_ff @(posedge clk or posedge rst)
    if (rst) w_valid <= 1'b0;
    else if (flush) w_valid <= 1'b0;
    else if (adv) w_valid <= r_valid;

  always_ff @(posedge clk)
    if (adv) begin
      w_hit          <= r_hit;
      w_window       <= window;
      w_cut          <= cut;
      w_row          <= row;
      w_partner      <= r_partner;
      w_late_place   <= r_late;
      w_own_part     <= r_own_part;
      w_paired_part  <= r_paired_part;
      w_newer        <= r_newer;
      w_own_live     <= r_own_live;
      w_forward      <= r_forward;
      w_forward_age  <= ahead_f[4:0];
      w_forward_fine <= w_hit.fine;
      w_joint        <= joint;
      for (int p = 0; p < 32; p++) begin
        w_fine[p] <= data_rdata[p][4:0];
        w_age[p]  <= age[p];
      end
    end

  // OWN AND NEW CROSSINGS
  // A pair votes the crossings of both windows. B's own crossings are their union, and a partner
  // gains those of B's window that it has not voted yet. B's window spans at most 16 crossings,
  // so every term is folded to 16 bits and unfolded with it at the end. The union is taken per
  // layer first and the partial terms are kept, so that synthesis builds a tree of three levels.
  logic [15:0]            window_fold;
  logic [31:0][15:0]      gain;         // crossings the place gains, folded
  logic [31:0]            has_new;
  logic [15:0]            ring_fold;
  (* keep *) logic [3:0][15:0] layer_ring;

  always_comb begin
    for (int b = 0; b < 16; b++) w_raddr[b] = w_row[b % 4];
    window_fold = w_window[15:0] | w_window[31:16];

    for (int p = 0; p < 32; p++) begin
      gain[p]    = open_rdata[p] & w_joint[p];
      has_new[p] = w_partner[p] && gain[p] != '0;
    end

    for (int l = 0; l < 4; l++) begin
      layer_ring[l] = '0;
      for (int p = 8 * l; p < 8 * l + 8; p++)
        if (w_partner[p]) layer_ring[l] = layer_ring[l] | w_joint[p];
    end
    ring_fold = layer_ring[0] | layer_ring[1] | layer_ring[2] | layer_ring[3];
    w_ring    = {ring_fold, ring_fold} & w_window;
  end

  // STORE WRITE
  // The hit takes the first slot that is not live and empties the other unless it is live.
  assign w_overflow = w_own_live[0] && w_own_live[1];
  assign w_store    = !w_overflow;
  assign w_slot     = w_own_live[0];

  logic [3:0] own_bank;

  assign own_bank   = {w_hit.layer, w_hit.column[1:0]};
  assign write_row  = w_hit.column[5:2];
  assign write_data = {w_hit.stamp, w_cut, w_hit.fine};
  assign write_ring = w_window;

  // The write data and addresses do not wait for the advance. A sweep or clear never meets a hit
  // in the pair stage.
  logic write_own;

  assign write_own = adv && w_valid && w_store;

  always_comb begin
    data_we = '0;
    if (write_own) data_we[{own_bank, w_slot}] = 1'b1;

    for (int p = 0; p < 32; p++) begin
      logic own_place;

      own_place     = w_store && 5'(p) == {own_bank, w_slot};
      open_we[p]    = adv && w_valid && (w_partner[p] || own_place);
      open_wdata[p] = own_place ? window_fold & ~ring_fold : open_rdata[p] & ~w_joint[p];
    end

    for (int b = 0; b < 16; b++) begin
      logic [1:0] stale;
      logic       own_cell;

      for (int s = 0; s < 2; s++)
        stale[s] = ctrl_rdata[b][s] && data_rdata[2 * b + s][21:20] == bx[11:10] - 2'd2;
      own_cell = w_valid && 4'(b) == own_bank;
      if (own_cell) begin
        ctrl_waddr[b] = write_row;
        ctrl_wdata[b] = {w_slot, w_slot ? 1'b1 : w_own_live[1], w_slot ? w_own_live[0] : 1'b1};
      end else begin
        ctrl_waddr[b] = sweep_row;
        ctrl_wdata[b] = clearing ? 3'b000 : {ctrl_rdata[b][2], ctrl_rdata[b][1:0] & ~stale};
      end
      ctrl_we[b] = own_cell ? write_own : clearing || (sweep && stale != '0);
    end
  end

  // FETCH BUFFER
  // The partners of the hit that leaves the pair stage are kept with the crossings they gain, and
  // handed out one per cycle in order of layer, column mod 4 and age. The order bit of a place is
  // {bank, age}, so the older place of a cell comes first.
  logic [31:0]       remain;          // by order
  logic [31:0][15:0] buffer_gain;     // by place
  logic [31:0]       buffer_window;
  logic [31:0][4:0]  buffer_fine;
  logic [31:0][4:0]  buffer_age;
  logic [31:0]       buffer_forward;
  logic [4:0]        buffer_forward_age;
  logic [4:0]        buffer_forward_fine;
  logic [11:0]       buffer_start;
  logic [3:0][5:0]   buffer_column;   // by column mod 4
  logic [15:0]       buffer_newer;
  logic [31:0]       order_new;
  logic [15:0]       bank_new;
  logic [15:0]       bank_first;
  logic [31:0]       first;           // lowest bit of remain
  logic [31:0]       first_place;
  logic              remain_any;
  logic              remain_last;     // at most one place remains
  logic              load_buffer;
  logic [31:0]       remain_next;

  always_comb
    for (int b = 0; b < 16; b++) begin
      order_new[2 * b]     = has_new[2 * b + 32'(!w_newer[b])];
      order_new[2 * b + 1] = has_new[2 * b + 32'(w_newer[b])];
      bank_new[b]          = has_new[2 * b] || has_new[2 * b + 1];
    end

  // First bank with a new crossing, from ORs over groups of four
  always_comb begin
    logic [3:0] quad;

    for (int q = 0; q < 4; q++) quad[q] = bank_new[4 * q +: 4] != '0;
    for (int b = 0; b < 16; b++) begin
      logic ahead;

      ahead = 1'b0;
      for (int c = 4 * (b / 4); c < b; c++) ahead |= bank_new[c];
      for (int q = 0; q < b / 4; q++) ahead |= quad[q];
      bank_first[b] = bank_new[b] && !ahead;
    end
  end

  assign fetch_valid = remain_any && fetch_room;
  assign buffer_done = !remain_any || (fetch_valid && remain_last);
  assign load_buffer = adv && w_valid && w_paired;
  assign remain_next = remain & ~first;

  always_comb
    for (int b = 0; b < 16; b++) begin
      first_place[2 * b]     = first[2 * b + 32'(!buffer_newer[b])];
      first_place[2 * b + 1] = first[2 * b + 32'(buffer_newer[b])];
    end

  // remain_any, remain_last and the lowest bit are kept in registers, because the advance and
  // the table read depend on them.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      remain       <= '0;
      remain_any   <= 1'b0;
      remain_last  <= 1'b0;
      first        <= '0;
      buffer_quiet <= 1'b0;
    end else begin
      if (load_buffer) begin
        remain      <= order_new;
        remain_any  <= bank_new != '0;
        remain_last <= at_most_one(has_new);
        for (int b = 0; b < 16; b++)
          first[2 * b +: 2] <= bank_first[b] ? {!order_new[2 * b], order_new[2 * b]} : 2'b00;
      end else if (fetch_valid) begin
        remain      <= remain_next;
        remain_any  <= remain_next != '0;
        remain_last <= at_most_one(remain_next);
        first       <= lowest32(remain_next);
      end
      if (flush) remain_any <= 1'b0;
      buffer_quiet <= !load_buffer && !remain_any;
    end

  // The places are copied in every cycle at whose end the buffer is empty.
  always_ff @(posedge clk)
    if (buffer_done) begin
      buffer_gain         <= gain;
      buffer_window       <= w_window;
      buffer_fine         <= w_fine;
      buffer_age          <= w_age;
      buffer_forward      <= w_forward;
      buffer_forward_age  <= w_forward_age;
      buffer_forward_fine <= w_forward_fine;
      buffer_start        <= w_hit.start;
      buffer_newer        <= w_newer;
      for (int r = 0; r < 4; r++)
        buffer_column[r] <= w_hit.column + 6'(2'(2'(r) - w_hit.column[1:0] + 2'd1)) - 6'd1;
    end

  // Widening of the first place
  always_comb begin
    logic [15:0] gain_fold;
    logic        forward;

    fetch     = '0;
    gain_fold = '0;
    fetch_age = '0;
    forward   = 1'b0;
    for (int p = 0; p < 32; p++)
      if (first_place[p]) begin
        fetch.layer  = fetch.layer | 2'(p / 8);
        fetch.column = fetch.column | buffer_column[(p / 2) % 4];
        fetch.fine   = fetch.fine | buffer_fine[p];
        fetch_age    = fetch_age | buffer_age[p];
        gain_fold    = gain_fold | buffer_gain[p];
        forward      = forward | buffer_forward[p];
      end
    if (forward) begin
      fetch.fine = buffer_forward_fine;
      fetch_age  = buffer_forward_age;
    end
    fetch.stamp     = buffer_start - 12'(fetch_age);
    fetch.crossings = {gain_fold, gain_fold} & buffer_window;
  end

  wire unused = ^{own_newer, bx[9:0], take_hit.layer, take_hit.fine};

endmodule
