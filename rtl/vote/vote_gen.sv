// Vote generator: release in start order, pairing, widenings and four word builders.
module vote_gen
  import dtt_pkg::*;
  import dtt_constants_pkg::*;
  import vote_pkg::*;
#(
  parameter int    SL          = 0,
  parameter string TABLE_INIT0 = "rtl/gen/projection_ram0.mem",
  parameter string TABLE_INIT1 = "rtl/gen/projection_ram1.mem"
) (
  input  logic                clk,
  input  logic [2:0]          rst_tmr,
  input  logic                rst,
  input  logic [11:0]         bx,
  input  logic                ph,

  // LANES OF THIS SUPERLAYER
  input  logic [7:0]          lane_valid,
  input  hit_t [7:0]          lane_hit,
  output logic [7:0]          lane_pop,

  // VOTE WORDS TO THE HISTOGRAM, never held
  output logic [N_VPORT-1:0]  vote_valid,
  output vote_t [N_VPORT-1:0] vote,

  // RELEASED HITS TO ASSOCIATION, with their table entry
  output logic                assoc_valid,
  output hit_t                assoc_hit,
  output logic [111:0]        assoc_entry,

  // PROJECTION TABLE LOAD
  input  logic                tbl_we,
  input  logic [6:0]          tbl_addr,
  input  logic [111:0]        tbl_wdata,
  output logic [111:0]        tbl_rdata,     // read back of tbl_addr, a few cycles after tbl_re
  input  logic                tbl_re,

  output logic [7:0]          evt,
  input  logic [1:0]          ecc_inject
);

  logic [12:0] cycle;
  logic        adv;          // read and pair stages move on
  logic        clearing;

  assign cycle = {bx, ph};

  // RELEASE
  // A lane head is eligible from bx = S + 6 on. The oldest start wins and the lower lane breaks
  // a tie. Ages above 255 crossings saturate, which only reorders hits that are long overdue.
  logic [7:0]      eligible;
  logic [7:0][7:0] age;
  logic [7:0]      grant;
  logic            take;
  hit_t            take_hit;
  logic [2:0]      take_lane;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      logic [11:0] wait_bx;

      wait_bx     = bx - lane_hit[l].start - 12'(REL_BX);
      eligible[l] = lane_valid[l] && !wait_bx[11];
      age[l]      = wait_bx[10:8] != '0 ? 8'd255 : wait_bx[7:0];
    end

    for (int i = 0; i < 8; i++) begin
      grant[i] = eligible[i];
      for (int j = 0; j < 8; j++)
        if (j < i && eligible[j] && age[j] >= age[i]) grant[i] = 1'b0;
        else if (j > i && eligible[j] && age[j] > age[i]) grant[i] = 1'b0;
    end

    take_hit  = '0;
    take_lane = '0;
    for (int l = 0; l < 8; l++)
      if (grant[l]) begin
        take_hit  = take_hit | lane_hit[l];
        take_lane = take_lane | 3'(l);
      end
  end

  assign take     = adv && !clearing && eligible != '0;
  assign lane_pop = take ? grant : '0;

  // READ STAGE
  logic        r_valid;
  logic        r_fresh;       // first cycle in the read stage
  hit_t        r_hit;
  logic [2:0]  r_lane;
  logic [12:0] r_pop_cycle;
  logic [6:0]  r_id;
  logic [6:0]  next_id;
  logic        r_after_idle;  // nothing was taken in the cycle before the pop, though it could be
  logic        could_take;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      r_valid    <= 1'b0;
      r_fresh    <= 1'b0;
      could_take <= 1'b0;
    end else begin
      if (adv) r_valid <= take;
      r_fresh    <= take;
      could_take <= adv && !clearing && !take;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst)       next_id <= '0;
    else if (take) next_id <= next_id + 7'd1;

  always_ff @(posedge clk)
    if (take) begin
      r_id         <= next_id;
      r_hit        <= take_hit;
      r_lane       <= take_lane;
      r_pop_cycle  <= cycle;
      r_after_idle <= could_take;
    end

  // LATE RELEASE
  // A hit reached the unit after its release cycle when it is taken late although the cycle
  // before could take a hit, or when it comes behind a hit of later start or higher lane.
  logic [11:0] last_start;
  logic [2:0]  last_lane;
  logic        last_valid;
  logic        late_release;

  always_comb begin
    logic [12:0] over;
    logic [11:0] order;

    over         = r_pop_cycle - {r_hit.start + 12'(REL_BX), 1'b0};
    order        = r_hit.start - last_start;
    late_release = r_fresh && !over[12] && over != '0
                   && (r_after_idle || (last_valid && order[11:8] == '1)
                       || (last_valid && order == '0 && r_lane < last_lane));
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      last_start <= '0;
      last_lane  <= '0;
      last_valid <= 1'b0;
    end else if (r_fresh) begin
      last_start <= r_hit.start;
      last_lane  <= r_lane;
      last_valid <= 1'b1;
    end

  // PROJECTION TABLE
  // Copy 0 is read for each released hit in its first cycle in the read stage. Its output then
  // stays until the next hit's read, which comes no earlier than the first pair stage cycle.
  logic [1:0]            look_re;
  logic [1:0][6:0]       look_addr;
  logic [1:0][1:0][71:0] look_word;
  logic                  rb_busy;
  logic                  rb_corrected;
  logic                  rb_uncorrectable;
  logic                  scrub_uncorrectable;
  logic                  scrub_fixed;
  logic                  w_valid;
  logic [1:0]            f1_layer;
  logic [4:0]            f1_fine;
  logic                  dispatch;
  logic                  wd_valid;
  logic [1:0]            dispatch_layer;
  logic [4:0]            dispatch_fine;

  assign look_re[0]   = r_fresh;
  assign look_addr[0] = {r_hit.layer, r_hit.fine};
  assign look_re[1]   = dispatch;
  assign look_addr[1] = {dispatch_layer, dispatch_fine};

  vote_table #(
    .INIT0 (TABLE_INIT0),
    .INIT1 (TABLE_INIT1)
  ) u_table (
    .clk                 (clk),
    .rst_tmr             (rst_tmr),
    .rst                 (rst),
    .look_re             (look_re),
    .look_addr           (look_addr),
    .copy0_idle          (!r_valid && !w_valid),
    .copy1_hold          (wd_valid),
    .look_word           (look_word),
    .rb_busy             (rb_busy),
    .tbl_we              (tbl_we),
    .tbl_addr            (tbl_addr),
    .tbl_wdata           (tbl_wdata),
    .tbl_re              (tbl_re && !rst),
    .tbl_rdata           (tbl_rdata),
    .ecc_inject          (ecc_inject),
    .rb_corrected        (rb_corrected),
    .rb_uncorrectable    (rb_uncorrectable),
    .scrub_uncorrectable (scrub_uncorrectable),
    .scrub_fixed         (scrub_fixed)
  );

  vote_raw_t raw0;
  vote_raw_t raw1;

  assign raw0 = raw_entry(look_word[0]);
  assign raw1 = raw_entry(look_word[1]);

  // ASSOCIATION, four cycles after the pop
  logic         r1_valid;
  hit_t         r1_hit;
  logic         a2_valid;
  hit_t         a2_hit;
  vote_raw_t    a2_raw;
  logic [113:0] a2_fixed;
  logic         a3_fixed;
  logic         a3_bad;

  assign a2_fixed = fix_entry(a2_raw);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      r1_valid    <= 1'b0;
      a2_valid    <= 1'b0;
      assoc_valid <= 1'b0;
      a3_fixed    <= 1'b0;
      a3_bad      <= 1'b0;
    end else begin
      r1_valid    <= r_fresh;
      a2_valid    <= r1_valid;
      assoc_valid <= a2_valid;
      a3_fixed    <= a2_valid && a2_fixed[112] && !a2_fixed[113];
      a3_bad      <= a2_valid && a2_fixed[113];
    end

  always_ff @(posedge clk) begin
    if (r_fresh) r1_hit <= r_hit;
    if (r1_valid) begin
      a2_hit <= r1_hit;
      a2_raw <= raw0;
    end
    if (a2_valid) begin
      assoc_hit   <= a2_hit;
      assoc_entry <= a2_fixed[111:0];
    end
  end

  // PAIRING AND STORE
  hit_t             w_hit;
  logic [31:0]      w_ring;
  logic             w_own_any;
  logic [31:0]      w_window;
  logic [4:0]       w_late;
  logic             w_overflow;
  logic             w_store;
  logic             w_slot;
  logic [31:0]      w_partner;
  logic [6:0]       w_id;
  logic [31:0][6:0] w_ids;
  logic [31:0][4:0] w_dist;
  logic [15:0]      w_newer;

  vote_pair u_pair (
    .clk        (clk),
    .rst        (rst),
    .bx         (bx),
    .adv        (adv),
    .clearing   (clearing),
    .take       (take),
    .take_column (take_hit.column),
    .r_valid    (r_valid),
    .r_hit      (r_hit),
    .r_id       (r_id),
    .w_valid    (w_valid),
    .w_hit      (w_hit),
    .w_id       (w_id),
    .w_ring     (w_ring),
    .w_own_any  (w_own_any),
    .w_window   (w_window),
    .w_late     (w_late),
    .w_overflow (w_overflow),
    .w_store    (w_store),
    .w_slot     (w_slot),
    .w_partner  (w_partner),
    .w_ids      (w_ids),
    .w_dist     (w_dist),
    .w_newer    (w_newer)
  );

  // The raw entry of the pair stage's hit is on copy 0 in its first cycle there, and is kept
  // for an own job that has to wait.
  logic      w_fresh;
  vote_raw_t w_raw;

  always_ff @(posedge clk or posedge rst)
    if (rst) w_fresh <= 1'b0;
    else     w_fresh <= adv && r_valid;

  always_ff @(posedge clk)
    if (w_fresh) w_raw <= raw0;

  // BUNDLES
  // Each hit that leaves the pair stage with partners queues its partner places, their release
  // numbers and stamp distances, so that the next hits pair while earlier widenings are
  // fetched. A bundle that finds the queue and the fetch idle goes straight to the fetch.
  typedef struct packed {
    logic [31:0]      partner;
    logic [31:0][6:0] ids;
    logic [31:0][4:0] gap;
    logic [15:0]      newer;
    logic [5:0]       column;
    logic [11:0]      stamp;
    logic [31:0]      window;
  } bundle_t;

  bundle_t    w_bundle;
  bundle_t    bundle_head;
  logic [4:0] bundle_wptr;
  logic [4:0] bundle_rptr;
  logic       bundle_full;
  logic       bundle_empty;
  logic       bundle_push;
  logic       bundle_pop;

  assign w_bundle     = '{w_partner, w_ids, w_dist, w_newer, w_hit.column, w_hit.stamp, w_window};
  assign bundle_full  = bundle_wptr - bundle_rptr == 5'd16;
  assign bundle_empty = bundle_wptr == bundle_rptr;

  vote_lutram #(.WIDTH($bits(bundle_t)), .DEPTH(16)) u_bundles (
    .clk   (clk),
    .we    (bundle_push),
    .waddr (bundle_wptr[3:0]),
    .wdata (w_bundle),
    .raddr (bundle_rptr[3:0]),
    .rdata (bundle_head)
  );

  // WIDENINGS
  // The partners of one bundle are fetched one per cycle, in order of layer, column and age. A
  // fetch (F0) reads the partner's own record and widened crossings by release number, and F1
  // finds the crossings that the pair adds. A widening with crossings waits in a queue for a
  // builder, reads its table entry from copy 1 when it gets one and loads in the next cycle.
  bundle_t     d;
  logic [31:0] d_partner;
  logic        d_any;
  logic        direct;
  logic        from_d;
  bundle_t     src;
  logic [4:0]  pick;         // place {layer, column mod 4, slot}
  logic [1:0]  pick_layer;
  logic [1:0]  pick_offset;
  logic [6:0]  pick_id;
  logic        f0;
  logic        job_room;

  assign d_any     = d_partner != '0;
  assign d.partner = d_partner;

  // First partner in order of {layer, column offset, age}
  function automatic logic [8:0] first_partner(input logic [31:0] partner, input logic [15:0] newer_slot,
                                               input logic [1:0] column);
    logic [23:0] order;
    logic [23:0] first;
    logic [8:0]  result;   // {layer, offset, place}

    for (int l = 0; l < 4; l++)
      for (int o = 0; o < 3; o++)
        for (int a = 0; a < 2; a++) begin
          logic [1:0] r;
          logic       newer;

          r     = column + 2'(o) - 2'd1;
          newer = newer_slot[{2'(l), r}];
          order[6 * l + 2 * o + a] = partner[{2'(l), r, a[0] ? newer : !newer}];
        end
    first  = order & (~order + 24'd1);
    result = '0;
    for (int l = 0; l < 4; l++)
      for (int o = 0; o < 3; o++)
        for (int a = 0; a < 2; a++) begin
          logic [1:0] r;
          logic       newer;

          r     = column + 2'(o) - 2'd1;
          newer = newer_slot[{2'(l), r}];
          if (first[6 * l + 2 * o + a]) result = {2'(l), 2'(o), 2'(l), r, a[0] ? newer : !newer};
        end
    return result;
  endfunction

  assign src = from_d ? d : w_bundle;
  assign {pick_layer, pick_offset, pick} = first_partner(src.partner, src.newer, src.column[1:0]);
  assign pick_id = src.ids[pick];

  // OWN RECORDS AND WIDENED CROSSINGS, by release number
  // A hit's own record {fine, window, own crossings} is written when it leaves the pair stage.
  // The crossings added by its widenings are kept apart with a valid flag per release number,
  // which that write clears, so that the two never share a write port.
  logic [71:0]  record;
  logic [31:0]  widened;
  logic [127:0] widened_valid;
  logic         own_write;

  assign own_write = adv && w_valid && w_store;

  ram_sdp #(.WIDTH(72), .DEPTH(128)) u_records (
    .clk   (clk),
    .we    (own_write),
    .waddr (w_id),
    .wdata ({3'b000, w_hit.fine, w_window, w_ring}),
    .re    (f0),
    .raddr (pick_id),
    .rdata (record)
  );

  logic        f1_valid_q;
  logic [6:0]  f1_id;
  logic [31:0] f1_widened;

  ram_sdp #(.WIDTH(32), .DEPTH(128)) u_widened (
    .clk   (clk),
    .we    (f1_valid_q),
    .waddr (f1_id),
    .wdata (f1_widened),
    .re    (f0),
    .raddr (pick_id),
    .rdata (widened)
  );

  always_ff @(posedge clk or posedge rst)
    if (rst) widened_valid <= '0;
    else begin
      if (f1_valid_q) widened_valid[f1_id] <= 1'b1;
      if (own_write)  widened_valid[w_id]  <= 1'b0;
    end

  // F1
  typedef struct packed {
    logic [1:0]  layer;
    logic [5:0]  column;
    logic [11:0] stamp;
    logic [4:0]  fine;
    logic [31:0] crossings;
  } widen_t;

  logic [5:0]  f1_column;
  logic [11:0] f1_stamp;
  logic [31:0] f1_window;
  logic        f1_seen;       // the partner has widened crossings
  logic        f1_forward;    // the fetch before wrote this partner's widened crossings
  logic [31:0] f1_widened_q;
  logic [31:0] f1_before;
  logic [31:0] f1_both;
  logic [31:0] f1_new;
  logic        f1_job;
  widen_t      f1_widen;

  assign f1_fine    = record[68:64];
  assign f1_seen    = widened_valid[f1_id];
  assign f1_before  = f1_forward ? f1_widened_q : (f1_seen ? widened : '0);
  assign f1_both    = record[63:32] & f1_window;
  assign f1_new     = f1_both & ~(record[31:0] | f1_before);
  assign f1_widened = f1_before | f1_both;
  assign f1_job     = f1_valid_q && f1_new != '0;
  assign f1_widen   = '{f1_layer, f1_column, f1_stamp, f1_fine, f1_new};

  // WIDENING QUEUE
  widen_t     wq_head;
  logic [4:0] wq_wptr;
  logic [4:0] wq_rptr;
  logic       wq_empty;
  logic       wq_push;
  logic       wq_pop;
  widen_t     dispatch_job;

  assign wq_empty = wq_wptr == wq_rptr;
  assign job_room = 5'(wq_wptr - wq_rptr) + 5'(f1_valid_q) < 5'd16;

  vote_lutram #(.WIDTH($bits(widen_t)), .DEPTH(16)) u_widenings (
    .clk   (clk),
    .we    (wq_push),
    .waddr (wq_wptr[3:0]),
    .wdata (f1_widen),
    .raddr (wq_rptr[3:0]),
    .rdata (wq_head)
  );

  // DISPATCH
  // Own jobs go first. A widening whose entry is read keeps one builder for itself and loads
  // in the first cycle without an own job. Copy 1 is left alone while it waits.
  logic [3:0]   busy;
  logic [3:0]   ending;
  logic [3:0]   idle;
  logic [3:0]   first_idle;
  logic [2:0]   idle_count;
  logic         own_load;
  logic         wload;
  logic         w_handed;
  logic         w_own_done;
  logic         handoff;
  logic         d_single;
  widen_t       wd;
  logic         d_empty_next;
  logic [3:0]   load;
  vote_job_t    job;
  vote_raw_t    je;
  logic         je_widen;
  logic [113:0] je_fixed;

  always_comb begin
    idle       = ~busy | ending;
    first_idle = idle & (~idle + 4'd1);
    idle_count = 3'($countones(idle));

    own_load = w_valid && w_own_any && !w_own_done && idle_count > 3'(wd_valid);
    wload    = wd_valid && !own_load;
    adv      = !w_valid || ((!w_own_any || w_own_done || own_load) && (w_partner == '0 || w_handed || handoff));

    dispatch     = (!wd_valid || wload) && idle_count > 3'(own_load) + 3'(wload) && !rb_busy
                   && (!wq_empty || f1_job);
    dispatch_job = wq_empty ? f1_widen : wq_head;
    wq_pop       = dispatch && !wq_empty;
    wq_push      = f1_job && !(dispatch && wq_empty);


    load = '0;
    if (own_load || wload) load = first_idle;
    if (own_load) begin
      job = make_job(w_hit.layer, w_hit.column, w_hit.stamp, w_ring);
      je  = w_fresh ? raw0 : w_raw;
    end else begin
      job = make_job(wd.layer, wd.column, wd.stamp, wd.crossings);
      je  = raw1;
    end
  end

  // The bundle leaves the pair stage in its first cycle there, independently of the own job.

  assign handoff      = w_valid && w_partner != '0 && !w_handed && ((!d_any && bundle_empty) || !bundle_full);
  assign direct       = handoff && !d_any && bundle_empty;
  assign from_d       = d_any;
  assign f0           = (d_any || direct) && job_room;
  assign d_single     = (d_partner & (d_partner - 32'd1)) == '0;
  assign d_empty_next = from_d && f0 ? d_single : !d_any;
  assign bundle_pop   = d_empty_next && !bundle_empty;
  assign bundle_push  = handoff && !direct;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      w_handed   <= 1'b0;
      w_own_done <= 1'b0;
    end else if (adv) begin
      w_handed   <= 1'b0;
      w_own_done <= 1'b0;
    end else begin
      if (handoff)  w_handed   <= 1'b1;
      if (own_load) w_own_done <= 1'b1;
    end

  assign dispatch_layer = dispatch_job.layer;
  assign dispatch_fine  = dispatch_job.fine;

  // The builder corrects the entry in its first step, from this register.
  vote_raw_t je_q;

  assign je_fixed = fix_entry(je_q);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      d_partner   <= '0;
      f1_valid_q  <= 1'b0;
      wd_valid    <= 1'b0;
      je_widen    <= 1'b0;
      bundle_wptr <= '0;
      bundle_rptr <= '0;
      wq_wptr     <= '0;
      wq_rptr     <= '0;
    end else begin
      if (direct)          d_partner <= w_partner & ~(f0 ? 32'd1 << pick : 32'd0);
      else if (bundle_pop) d_partner <= bundle_head.partner;
      else if (f0)         d_partner[pick] <= 1'b0;
      if (bundle_push) bundle_wptr <= bundle_wptr + 5'd1;
      if (bundle_pop)  bundle_rptr <= bundle_rptr + 5'd1;
      if (wq_push)     wq_wptr <= wq_wptr + 5'd1;
      if (wq_pop)      wq_rptr <= wq_rptr + 5'd1;
      f1_valid_q <= f0;
      if (dispatch)   wd_valid <= 1'b1;
      else if (wload) wd_valid <= 1'b0;
      je_widen   <= wload;
    end

  always_ff @(posedge clk) begin
    if (direct) begin
      d.ids    <= w_ids;
      d.gap    <= w_dist;
      d.newer  <= w_newer;
      d.column <= w_hit.column;
      d.stamp  <= w_hit.stamp;
      d.window <= w_window;
    end else if (bundle_pop) begin
      d.ids    <= bundle_head.ids;
      d.gap    <= bundle_head.gap;
      d.newer  <= bundle_head.newer;
      d.column <= bundle_head.column;
      d.stamp  <= bundle_head.stamp;
      d.window <= bundle_head.window;
    end
    if (f0) begin
      f1_id      <= pick_id;
      f1_layer   <= pick_layer;
      f1_column  <= src.column + 6'(pick_offset) - 6'd1;
      f1_stamp   <= src.stamp - 12'(signed'(src.gap[pick]));
      f1_window  <= src.window;
      f1_forward <= f1_valid_q && f1_id == pick_id;
    end
    f1_widened_q <= f1_widened;
    if (dispatch) wd <= dispatch_job;
    if (load != '0) je_q <= je;
  end

  // BUILDERS
  logic [N_VPORT-1:0][4:0] skipped;

  for (genvar b = 0; b < N_VPORT; b++) begin : g_build
    vote_build u_build (
      .clk        (clk),
      .rst        (rst),
      .cycle      (cycle),
      .load       (load[b]),
      .job_in     (job),
      .entry_in   (je_fixed),
      .busy       (busy[b]),
      .ending     (ending[b]),
      .vote_valid (vote_valid[b]),
      .vote       (vote[b]),
      .skipped    (skipped[b])
    );
  end

  // EVENTS
  logic [7:0][6:0] evt_add;

  always_comb begin
    evt_add[0] = (adv && w_valid) ? 7'(w_late) : 7'd0;
    evt_add[1] = 7'(adv && w_valid && w_overflow);
    evt_add[2] = 7'(a3_fixed) + 7'(je_widen && je_fixed[112] && !je_fixed[113])
                 + 7'(rb_corrected && !rb_uncorrectable);
    evt_add[3] = 7'(a3_bad) + 7'(je_widen && je_fixed[113]) + 7'(rb_uncorrectable)
                 + 7'(scrub_uncorrectable);
    evt_add[4] = 7'(skipped[0]) + 7'(skipped[1]) + 7'(skipped[2]) + 7'(skipped[3]);
    evt_add[5] = 7'(take);
    evt_add[6] = 7'(late_release);
    evt_add[7] = 7'(scrub_fixed);
  end

  vote_evt #(.N(8), .CW(7)) u_evt (
    .clk   (clk),
    .rst   (rst),
    .add   (evt_add),
    .pulse (evt)
  );

  wire unused = ^{SL[0], rst_tmr, a2_fixed[112], w_hit.start, w_slot, record[71:69], wd.fine};

endmodule
