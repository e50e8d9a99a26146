// Vote generator: release in start order, pairing, a table of hits to vote and eight word builders.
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

  // VOTE WORDS, issued into way p or p + 8 in the cycle they are valid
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

  // JUMP OF THE COUNT
  // A count that did not step by one (a load or reload of bx, a phase slip) flushes every hit
  // released before it and every table place in the next cycle, because their release cycles and
  // margins belong to the old count. The histogram sees the new count two cycles after this unit,
  // so the pick of the cycle of the jump must not issue either.
  logic [12:0] cycle_last;
  logic        flush;

  always_ff @(posedge clk) cycle_last <= cycle;

  always_ff @(posedge clk or posedge rst)
    if (rst) flush <= 1'b0;
    else     flush <= cycle != cycle_last + 13'd1;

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
  logic        r_after_idle;  // nothing was taken in the cycle before the pop, though it could be
  logic        could_take;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      r_valid    <= 1'b0;
      r_fresh    <= 1'b0;
      could_take <= 1'b0;
    end else begin
      if (adv || flush) r_valid <= take;
      r_fresh    <= take;
      could_take <= adv && !clearing && !take;
    end

  always_ff @(posedge clk)
    if (take) begin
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
  logic                  fetch_valid;
  vote_widen_t           fetch;
  logic                  rd_valid;
  logic                  buffer_quiet;

  assign look_re[0]   = r_fresh;
  assign look_addr[0] = {r_hit.layer, r_hit.fine};
  assign look_re[1]   = fetch_valid;
  assign look_addr[1] = {fetch.layer, fetch.fine};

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
    .copy1_idle          (!rd_valid && buffer_quiet),
    .copy1_hold          (rd_valid),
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

  vote_syndrome u_syndrome0 (
    .word     (look_word[0]),
    .syndrome (raw0.syndrome)
  );

  vote_syndrome u_syndrome1 (
    .word     (look_word[1]),
    .syndrome (raw1.syndrome)
  );

  assign raw0.word = look_word[0];
  assign raw1.word = look_word[1];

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
  hit_t        w_hit;
  logic [31:0] w_ring;
  logic        w_own_any;
  logic [31:0] w_window;
  logic [4:0]  w_late;
  logic        w_overflow;
  logic        w_store;
  logic        w_slot;
  logic        w_paired;
  logic        fetch_room;
  logic        buffer_done;
  logic [4:0]  fetch_age;

  vote_pair u_pair (
    .clk          (clk),
    .rst          (rst),
    .bx           (bx),
    .flush        (flush),
    .adv          (adv),
    .clearing     (clearing),
    .take         (take),
    .take_hit     (take_hit),
    .r_valid      (r_valid),
    .r_hit        (r_hit),
    .w_valid      (w_valid),
    .w_hit        (w_hit),
    .w_ring       (w_ring),
    .w_own_any    (w_own_any),
    .w_window     (w_window),
    .w_late       (w_late),
    .w_overflow   (w_overflow),
    .w_store      (w_store),
    .w_slot       (w_slot),
    .w_paired     (w_paired),
    .fetch_room   (fetch_room),
    .fetch_valid  (fetch_valid),
    .fetch        (fetch),
    .buffer_done  (buffer_done),
    .buffer_quiet (buffer_quiet),
    .fetch_age    (fetch_age)
  );

  // The raw entry of the pair stage's hit is on copy 0 in its first cycle there. It is kept here
  // until the hit moves on.
  logic      w_fresh;
  vote_raw_t w_raw;

  always_ff @(posedge clk or posedge rst)
    if (rst) w_fresh <= 1'b0;
    else     w_fresh <= adv && r_valid;

  always_ff @(posedge clk)
    if (w_fresh) w_raw <= raw0;

  // OWN STAGE
  // The own crossings of the hit that leaves the pair stage wait here for a free own place. The
  // job is prepared for the table one cycle ahead of each write that can take it, from the pair
  // stage on the load and from the own stage while it waits. Its margin is kept as a count for
  // a write in the next cycle, because the margin of a place saturates only at its write.
  logic [1:0]        job_valid;
  vote_job_t [1:0]   job;           // unprepared, as the testbench logs the write
  vote_prep_t [1:0]  job_prep;
  logic [1:0]        job_done;
  logic [1:0][3:0]   job_place;
  logic [1:0]        job_room;
  logic              free_next;     // free half of the first pick after a write in the next cycle
  logic [12:0]       w_margin;      // margin of a write in the next cycle, pair stage
  logic              own_valid;
  logic              own_hold;
  hit_t              own_hit;
  logic [31:0]       own_ring;
  vote_raw_t         own_raw;
  logic [11:0]       own_base;
  logic [8:0]        own_groups;
  logic [12:0]       own_margin;
  logic [6:0]        own_e;         // own_margin saturated
  logic              own_load;

  assign free_next = !(cycle[0] ^ cycle[2]);
  assign own_load  = adv && w_valid && w_own_any;
  assign own_hold  = own_valid && !job_done[0];
  assign adv       = !w_valid || ((!w_own_any || !own_valid || job_done[0]) && (!w_paired || buffer_done));

  always_ff @(posedge clk)
    if (adv) w_margin <= write_margin(cycle + 13'd2, job_base(r_hit.stamp), position_groups(r_hit.column)[0][2:1]);
    else     w_margin <= w_margin + 13'd1;

  always_ff @(posedge clk or posedge rst)
    if (rst) own_valid <= 1'b0;
    else     own_valid <= !flush && (own_load || own_hold);

  // The own stage takes the pair stage's hit whenever it does not hold a job of its own, which
  // keeps the advance out of the enables. A hit that does not load leaves the stage empty.
  always_ff @(posedge clk)
    if (!own_hold) begin
      own_hit  <= w_hit;
      own_ring <= w_ring;
      own_raw  <= w_fresh ? raw0 : w_raw;
      own_base <= job_base(w_hit.stamp);
    end

  // A waiting job is prepared again for the next cycle, from a registered margin. Otherwise the
  // pair stage's hit is prepared, which is kept only when it loads. Both are prepared in every
  // cycle, so that the hold, which waits for the free own place, only selects between them.
  always_ff @(posedge clk) begin
    logic [3:0]  first_pair;     // base[4:1]
    logic [8:0]  groups;
    logic [12:0] margin;

    first_pair = job_base(w_hit.stamp)[4:1];
    groups     = crossing_groups(w_ring, first_pair);
    margin     = own_hold ? own_margin : w_margin;
    if (!own_hold) own_groups <= groups;
    own_margin <= margin + 13'd1;
    own_e      <= saturate_margin(margin + 13'd1);
    job_prep[0] <= own_hold
                   ? prepare_job(own_hit.layer, own_hit.column, own_base[2:1], own_groups, own_e, free_next)
                   : prepare_job(w_hit.layer, w_hit.column, first_pair[1:0], groups, saturate_margin(w_margin),
                                 free_next);
  end

  // WIDENING PATH
  // A widening handed out by the fetch buffer reads copy 1 (read stage), has its syndrome
  // registered (fix stage) and is corrected and written into a free widening place. It waits in
  // the fix stage while no such place is free, and the read stage and the buffer wait with it.
  // Its job is prepared in the read stage and again in each cycle it waits in the fix stage. The
  // fix stage takes the read stage's widening whenever it holds none.
  vote_widen_t  rd;
  logic         rd_moves;
  logic [12:0]  rd_margin;      // margin of a write in the next cycle
  logic         fx_valid;
  logic         fx_hold;
  vote_widen_t  fx;
  vote_raw_t    fx_raw;
  logic [17:0]  fx_x;
  logic [11:0]  fx_base;
  logic [8:0]   fx_groups;
  logic [12:0]  fx_margin;
  logic [6:0]   fx_e;           // fx_margin saturated
  logic [12:0]  buffer_count;   // cycle - 23 - 2 S
  logic         buffer_odd;     // S[0]

  assign rd_moves   = rd_valid && (!fx_valid || job_done[1]);
  assign fx_hold    = fx_valid && !job_done[1];
  assign fetch_room = (!rd_valid || rd_moves) && !rb_busy;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rd_valid <= 1'b0;
      fx_valid <= 1'b0;
    end else begin
      rd_valid <= !flush && (fetch_valid || (rd_valid && !rd_moves));
      fx_valid <= !flush && (rd_moves || fx_hold);
    end

  // The margin of a widening is taken from its distance a to the start S of the buffer's hit, so
  // that the fetch adds no subtraction of stamps. Its stamp S - a gives 2 base = 2 S - 2 a - 32
  // + 2 (S[0] ^ a[0]).
  always_ff @(posedge clk)
    if (buffer_done) begin
      buffer_count <= cycle - 13'd22 - {w_hit.start, 1'b0};
      buffer_odd   <= w_hit.start[0];
    end else begin
      buffer_count <= buffer_count + 13'd1;
    end

  always_ff @(posedge clk) begin
    logic [6:0] offset;

    offset = {1'b0, fetch_age, 1'b0} - {5'd0, buffer_odd ^ fetch_age[0], 1'b0}
             - 7'(position_groups(fetch.column)[0][2:1]);
    if (fetch_valid) rd_margin <= buffer_count + 13'(signed'(offset));
    else             rd_margin <= rd_margin + 13'd1;
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) rd <= fetch;
    if (!fx_hold) begin
      fx      <= rd;
      fx_raw  <= raw1;
      fx_base <= job_base(rd.stamp);
      fx_x    <= place_crossings(rd.crossings, job_base(rd.stamp)[4:0]);
    end
  end

  always_ff @(posedge clk) begin
    logic [3:0]  first_pair;     // base[4:1]
    logic [8:0]  groups;
    logic [12:0] margin;

    first_pair = job_base(rd.stamp)[4:1];
    groups     = crossing_groups(rd.crossings, first_pair);
    margin     = fx_hold ? fx_margin : rd_margin;
    if (!fx_hold) fx_groups <= groups;
    fx_margin <= margin + 13'd1;
    fx_e      <= saturate_margin(margin + 13'd1);
    job_prep[1] <= fx_hold
                   ? prepare_job(fx.layer, fx.column, fx_base[2:1], fx_groups, fx_e, free_next)
                   : prepare_job(rd.layer, rd.column, first_pair[1:0], groups, saturate_margin(rd_margin), free_next);
  end

  // TABLE WRITES
  // The builders' copies are written one cycle after the table place. A place written in cycle
  // n is picked from n + 1 and read by the builders from n + 2, and a place is never written
  // in the cycle it is picked, so the later write is always in time.
  logic [113:0]         own_fixed;
  logic [113:0]         fx_fixed;
  vote_place_t [1:0]    place_data;
  logic [1:0]           place_we;
  logic [1:0][3:0]      place_addr;
  logic [1:0]           wd_flags;     // {uncorrectable, corrected} of the widening's entry
  logic                 widen_fixed;
  logic                 widen_bad;

  assign own_fixed = fix_entry(own_raw);
  assign fx_fixed  = fix_entry(fx_raw);
  assign wd_flags  = entry_flags(fx_raw.syndrome);

  always_comb begin
    job_valid = {fx_valid, own_valid};
    job[0] = '{layer: own_hit.layer, column: own_hit.column, base: own_base,
               x: place_crossings(own_ring, own_base[4:0])};
    job[1] = '{layer: fx.layer, column: fx.column, base: fx_base, x: fx_x};
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      place_we    <= '0;
      widen_fixed <= 1'b0;
      widen_bad   <= 1'b0;
    end else begin
      place_we    <= job_done;
      widen_fixed <= job_done[1] && wd_flags[0] && !wd_flags[1];
      widen_bad   <= job_done[1] && wd_flags[1];
    end

  always_ff @(posedge clk) begin
    place_addr <= job_place;
    if (job_done[0])
      place_data[0] <= place_record(own_hit.layer, own_hit.column, own_base[6:1], !own_hit.stamp[0],
                                    job[0].x[16:0], own_fixed[113], own_fixed[111:0]);
    if (job_done[1])
      place_data[1] <= place_record(fx.layer, fx.column, fx_base[6:1], !fx.stamp[0], fx_x[16:0],
                                    fx_fixed[113], fx_fixed[111:0]);
  end

  // HIT TABLE AND PICK
  logic [7:0]       sel_valid;
  logic [7:0][4:0]  sel_place;
  logic [7:0]       sel_high;
  logic [7:0][3:0]  sel_group;
  logic [6:0]       skipped;

  vote_select u_select (
    .clk       (clk),
    .rst       (rst),
    .cycle     (cycle),
    .flush     (flush),
    .job_valid (job_valid),
    .job       (job_prep),
    .job_plain (job),
    .job_done  (job_done),
    .job_place (job_place),
    .job_room  (job_room),
    .sel_valid (sel_valid),
    .sel_place (sel_place),
    .sel_high  (sel_high),
    .sel_group (sel_group),
    .skipped   (skipped)
  );

  // BUILDERS
  for (genvar p = 0; p < N_VPORT; p++) begin : g_build
    vote_build u_build (
      .clk        (clk),
      .rst        (rst),
      .place_we   (place_we),
      .place_addr (place_addr),
      .place_data (place_data),
      .sel_valid  (sel_valid[p] && !flush),
      .sel_place  (sel_place[p]),
      .sel_high   (sel_high[p]),
      .sel_group  (sel_group[p]),
      .vote_valid (vote_valid[p]),
      .vote       (vote[p])
    );
  end

  // EVENTS
  logic [7:0][6:0] evt_add;

  always_comb begin
    evt_add[0] = (adv && w_valid) ? 7'(w_late) : 7'd0;
    evt_add[1] = 7'(adv && w_valid && w_overflow);
    evt_add[2] = 7'(a3_fixed) + 7'(widen_fixed)
                 + 7'(rb_corrected && !rb_uncorrectable);
    evt_add[3] = 7'(a3_bad) + 7'(widen_bad) + 7'(rb_uncorrectable)
                 + 7'(scrub_uncorrectable);
    evt_add[4] = skipped;
    evt_add[5] = 7'(take);
    evt_add[6] = 7'(late_release);
    evt_add[7] = 7'(scrub_fixed);
  end

  vote_evt #(.N(8), .CW(7), .SINGLE(8'b1110_0010)) u_evt (
    .clk   (clk),
    .rst   (rst),
    .add   (evt_add),
    .pulse (evt)
  );

  wire unused = ^{SL[0], rst_tmr, a2_fixed[112], w_hit.start, w_hit.fine, w_window, w_slot, fx.fine, fx.stamp,
                  w_store, own_fixed[112], fx_fixed[112], job_room, own_hit.start, own_hit.fine, fx.crossings};

endmodule
