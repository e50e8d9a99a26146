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
  logic                  dispatch;
  logic                  wd_valid;
  logic                  wq_empty;
  logic                  buffer_quiet;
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
    .copy1_idle          (!wd_valid && wq_empty && buffer_quiet),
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
  logic        fetch_valid;
  vote_widen_t fetch;
  logic        buffer_free;

  vote_pair u_pair (
    .clk         (clk),
    .rst         (rst),
    .bx          (bx),
    .adv         (adv),
    .clearing    (clearing),
    .take        (take),
    .take_hit    (take_hit),
    .r_valid     (r_valid),
    .r_hit       (r_hit),
    .w_valid     (w_valid),
    .w_hit       (w_hit),
    .w_ring      (w_ring),
    .w_own_any   (w_own_any),
    .w_window    (w_window),
    .w_late      (w_late),
    .w_overflow  (w_overflow),
    .w_store     (w_store),
    .w_slot      (w_slot),
    .w_paired    (w_paired),
    .fetch_room  (fetch_room),
    .fetch_valid (fetch_valid),
    .fetch       (fetch),
    .buffer_free (buffer_free),
    .buffer_quiet (buffer_quiet)
  );

  // The raw entry of the pair stage's hit is on copy 0 in its first cycle there. It is kept here
  // until the next hit enters, which is after the first step of this hit's own job.
  logic      w_fresh;
  vote_raw_t w_raw;

  always_ff @(posedge clk or posedge rst)
    if (rst) w_fresh <= 1'b0;
    else     w_fresh <= adv && r_valid;

  always_ff @(posedge clk)
    if (w_fresh) w_raw <= raw0;

  // WIDENING QUEUE
  // A widening from the fetch buffer reads its table entry from copy 1 at once when a builder is
  // free and nothing is queued, and otherwise waits here.
  vote_widen_t wq_head;
  logic [4:0]  wq_wptr;
  logic [4:0]  wq_rptr;
  logic        wq_push;
  logic        wq_pop;
  vote_widen_t dispatch_job;

  assign wq_empty   = wq_wptr == wq_rptr;
  assign fetch_room = 5'(wq_wptr - wq_rptr) < 5'd16;

  vote_lutram #(.WIDTH($bits(vote_widen_t)), .DEPTH(16)) u_widenings (
    .clk   (clk),
    .we    (wq_push),
    .waddr (wq_wptr[3:0]),
    .wdata (fetch),
    .raddr (wq_rptr[3:0]),
    .rdata (wq_head)
  );

  // 2 base + 55 of a job of this stamp
  function automatic logic [12:0] deadline(input logic [11:0] stamp);
    return {job_base(stamp), 1'b0} + 13'd55;
  endfunction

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
  logic         w_own_done;
  vote_widen_t  wd;
  logic [3:0]   load;
  vote_job_t    job;
  logic [12:0]  job_margin;
  logic [12:0]  own_margin;
  logic [12:0]  wd_margin;
  logic [8:0]   job_closed;
  logic [8:0]   job_pending;
  logic         job_single;
  vote_job_t    own_job;
  vote_job_t    wd_job;
  logic [12:0]  w_deadline;    // 2 base + 55 of the pair stage's hit
  logic [11:0]  w_base;
  logic         je_own;        // the job loaded in the cycle before is an own job
  logic         je_widen;
  logic         widen_fixed;
  logic         widen_bad;
  logic [113:0] je_fixed;

  always_comb begin
    idle       = ~busy | ending;
    first_idle = idle & (~idle + 4'd1);
    idle_count = 3'($countones(idle));

    own_load = w_valid && w_own_any && !w_own_done && idle_count > 3'(wd_valid);
    wload    = wd_valid && !own_load;
    adv      = !w_valid || ((!w_own_any || w_own_done || own_load) && (!w_paired || buffer_free));

    dispatch     = (!wd_valid || wload) && idle_count > 3'(own_load) + 3'(wload) && !rb_busy
                   && (!wq_empty || fetch_valid);
    dispatch_job = wq_empty ? fetch : wq_head;
    wq_pop       = dispatch && !wq_empty;
    wq_push      = fetch_valid && !(dispatch && wq_empty);

    load = '0;
    if (own_load || wload) load = first_idle;
    own_margin = cycle + 13'd1 - w_deadline;
    wd_margin  = cycle + 13'd1 - deadline(wd.stamp);
    own_job = make_job(w_hit.layer, w_hit.column, !w_hit.stamp[0], w_base, w_ring);
    wd_job  = make_job(wd.layer, wd.column, !wd.stamp[0], job_base(wd.stamp), wd.crossings);
    if (own_load) begin
      job        = own_job;
      job_margin = own_margin;
      job_closed = closed_groups(own_margin);
      job_single = single_group(w_ring);
    end else begin
      job        = wd_job;
      job_margin = wd_margin;
      job_closed = closed_groups(wd_margin);
      job_single = single_group(wd.crossings);
    end
    for (int g = 0; g < 9; g++) job_pending[g] = job.x[2 * g] | job.x[2 * g + 1];
  end

  always_ff @(posedge clk)
    if (adv) begin
      w_deadline <= deadline(r_hit.stamp);
      w_base     <= job_base(r_hit.stamp);
    end

  always_ff @(posedge clk or posedge rst)
    if (rst)      w_own_done <= 1'b0;
    else if (adv) w_own_done <= 1'b0;
    else if (own_load) w_own_done <= 1'b1;

  assign dispatch_layer = dispatch_job.layer;
  assign dispatch_fine  = dispatch_job.fine;

  // The builder corrects the entry in its first step, from w_raw for an own job and otherwise
  // from copy 1 registered here. Each register takes the memory output straight after its
  // syndrome, because the block RAM's output delay leaves no room for a select.
  vote_raw_t wd_raw;

  logic [1:0] wd_flags;        // {uncorrectable, corrected} of copy 1's word

  assign je_fixed = fix_entry(je_own ? w_raw : wd_raw);
  assign wd_flags = entry_flags(wd_raw.syndrome);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      wd_valid <= 1'b0;
      je_widen <= 1'b0;
      je_own   <= 1'b0;
      widen_fixed <= 1'b0;
      widen_bad   <= 1'b0;
      wq_wptr  <= '0;
      wq_rptr  <= '0;
    end else begin
      if (wq_push)    wq_wptr <= wq_wptr + 5'd1;
      if (wq_pop)     wq_rptr <= wq_rptr + 5'd1;
      if (dispatch)   wd_valid <= 1'b1;
      else if (wload) wd_valid <= 1'b0;
      je_widen <= wload;
      je_own   <= own_load;
      widen_fixed <= je_widen && wd_flags[0] && !wd_flags[1];
      widen_bad   <= je_widen && wd_flags[1];
    end

  always_ff @(posedge clk) begin
    if (dispatch) wd <= dispatch_job;
    wd_raw <= raw1;
  end

  // BUILDERS
  logic [N_VPORT-1:0][4:0] skipped;

  for (genvar b = 0; b < N_VPORT; b++) begin : g_build
    vote_build u_build (
      .clk        (clk),
      .rst        (rst),
      .load       (load[b]),
      .job_in     (job),
      .margin_in  (job_margin),
      .closed_in  (job_closed),
      .pending_in (job_pending),
      .single_in  (job_single),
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
    evt_add[2] = 7'(a3_fixed) + 7'(widen_fixed)
                 + 7'(rb_corrected && !rb_uncorrectable);
    evt_add[3] = 7'(a3_bad) + 7'(widen_bad) + 7'(rb_uncorrectable)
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

  wire unused = ^{SL[0], rst_tmr, a2_fixed[112], w_hit.start, w_hit.fine, w_window, w_slot, wd.fine, w_store};

endmodule
