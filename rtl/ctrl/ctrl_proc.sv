// Control endpoint in the processing clock: bus bridge slave, configuration shadow and crossing counter.
module ctrl_proc
  import dtt_pkg::*;
  import ctrl_pkg::*;
(
  input  logic                           clk,
  input  logic [2:0]                     rst_tmr,
  input  logic                           rst,
  input  logic                           clk_link_r,
  input  logic                           rst_link_r,
  input  logic                           clk_fe,          // 40 MHz, crossing phase reference

  // CONFIGURATION LOOP
  input  shadow_t                        shadow,
  input  logic                           cfg_req,
  output logic                           cfg_ack,
  output cfg_t                           cfg,
  output logic [4:0]                     spy_enable,

  // BUS BRIDGE
  input  logic                           bus_req,
  input  bus_op_e                        bus_op,
  input  logic [15:0]                    bus_addr,
  input  logic [31:0]                    bus_wdata,
  input  logic [111:0]                   bus_tbl_wdata,
  output logic                           bus_ack,
  output logic [31:0]                    bus_rdata,
  output logic [111:0]                   bus_tbl_rdata,

  // CROSSING COUNTER
  output logic [11:0]                    bx,
  output logic                           ph,
  output logic [11:0]                    bx_gray,
  output logic                           out_enable,

  // LANES AND UNITS
  input  logic [15:0]                    lane_locked,
  input  logic [15:0][11:0]              lane_fe_count,
  input  logic [15:0]                    lane_fe_count_valid,
  input  logic [15:0][6:0]               lane_tap,
  output logic                           realign,
  output logic                           clear_sweep,
  input  logic [1:0]                     sweep_busy,
  output logic [N_ECC_CLASS-2:0][1:0]    ecc_inject,

  // PROJECTION TABLE
  output logic                           tbl_we,
  output logic [6:0]                     tbl_addr,
  output logic [111:0]                   tbl_wdata,
  output logic [1:0]                     tbl_re,
  input  logic [1:0][111:0]              tbl_rdata,

  // EVENTS
  input  logic [CNT_FRAMER-1:0]          evt,
  input  logic [1:0]                     framer_evt,   // right link clock

  // SPY
  output logic                           spy_rd_req,
  output logic [15:0]                    spy_rd_addr,
  input  logic [31:0]                    spy_rd_data,
  input  logic [4:0][15:0]               spy_status,
  input  logic                           spy_corrected,
  input  logic                           spy_uncorrectable,

  output logic                           mismatch
);

  // CONFIGURATION SHADOW
  logic    cfg_req_s, cfg_take;
  shadow_t local_cfg;
  logic    shadow_mismatch;

  ctrl_sync #(.WIDTH(1)) u_sync_cfg (.clk(clk), .rst(rst), .d(cfg_req), .q(cfg_req_s));

  assign cfg_take = cfg_req_s && !cfg_ack;

  // The output stays disabled after a reset until the first snapshot has arrived.
  logic cfg_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      cfg_ack   <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      cfg_ack   <= cfg_req_s;
      if (cfg_take) cfg_valid <= 1'b1;
    end

  tmr_reg #(.WIDTH($bits(shadow_t)), .INIT(SHADOW_DEFAULT)) u_shadow (
    .clk(clk), .rst(rst_tmr), .en(cfg_take), .d(shadow), .q(local_cfg), .mismatch(shadow_mismatch)
  );

  assign cfg = {local_cfg.threshold, local_cfg.chi2_cut, local_cfg.prune_tol, local_cfg.match_window};
  assign spy_enable = local_cfg.spy_enable;

  // BRIDGE SLAVE
  typedef enum logic [1:0] {SLV_IDLE, SLV_EXEC, SLV_ACK} slave_e;

  typedef struct packed {
    slave_e     state;
    logic [3:0] count;
  } slave_t;

  slave_t  slave, slave_next;
  logic    slave_mismatch, bus_req_s, fire;
  bus_op_e op;
  logic [15:0] op_addr;
  logic [31:0] op_data;

  ctrl_sync #(.WIDTH(1)) u_sync_bus (.clk(clk), .rst(rst), .d(bus_req), .q(bus_req_s));

  always_comb begin
    slave_next = slave;
    case (slave.state)
      SLV_IDLE:
        if (bus_req_s) begin
          slave_next.state = SLV_EXEC;
          slave_next.count = '0;
        end
      SLV_EXEC: begin
        slave_next.count = slave.count + 4'd1;
        if (slave.count == 4'd15) slave_next.state = SLV_ACK;
      end
      SLV_ACK:
        if (!bus_req_s) slave_next.state = SLV_IDLE;
      default: slave_next.state = SLV_IDLE;
    endcase
  end

  tmr_reg #(.WIDTH($bits(slave_t))) u_slave (
    .clk(clk), .rst(rst_tmr), .en(1'b1), .d(slave_next), .q(slave), .mismatch(slave_mismatch)
  );

  assign fire = slave.state == SLV_EXEC && slave.count == 4'd0;

  // The master holds its request fields still from before the request rises until the acknowledge.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      op      <= OP_READ;
      op_addr <= '0;
      op_data <= '0;
    end else if (slave.state == SLV_IDLE && bus_req_s) begin
      op      <= bus_op;
      op_addr <= bus_addr;
      op_data <= bus_wdata;
    end

  logic read_counter, read_spy;
  assign read_counter = op == OP_READ && op_addr[15:8] == A_COUNTER[15:8];
  assign read_spy     = op == OP_READ && op_addr >= A_SPY_HIT0;

  logic [31:0] pulse;
  logic        cnt_rd_req;
  logic [31:0] cnt_rd_data;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pulse       <= '0;
      cnt_rd_req  <= 1'b0;
      spy_rd_req  <= 1'b0;
      spy_rd_addr <= '0;
      tbl_we      <= 1'b0;
      tbl_re      <= '0;
      tbl_addr    <= '0;
      tbl_wdata   <= '0;
      bus_ack     <= 1'b0;
    end else begin
      pulse      <= fire && op == OP_PULSE ? op_data : '0;
      cnt_rd_req <= fire && read_counter;
      spy_rd_req <= fire && read_spy;
      tbl_we     <= fire && op == OP_TBL_WRITE;
      tbl_re     <= fire && op == OP_TBL_READ ? (op_addr[7] ? 2'b10 : 2'b01) : 2'b00;
      if (fire) begin
        spy_rd_addr <= op_addr;
        tbl_addr    <= op_addr[6:0];
      end
      if (fire && op == OP_TBL_WRITE) tbl_wdata <= bus_tbl_wdata;
      bus_ack <= slave.state == SLV_ACK;
    end

  assign realign     = pulse[P_REALIGN];
  assign clear_sweep = pulse[P_SWEEP];

  for (genvar c = 0; c < N_ECC_CLASS - 1; c++) begin : g_inject
    assign ecc_inject[c] = pulse[P_INJECT + 2*c +: 2];
  end

  // CROSSING PHASE
  // A toggle in the front-end clock marks the crossings. It is sampled on the falling edge of the
  // processing clock, because both clocks rise together at the crossing edge.
  logic       mark_fe, mark_fall, mark, mark_last;
  logic [2:0] mark_quiet;     // cycles since the mark last changed
  logic       mark_alive;
  logic       mark_absent;
  logic       mark_second;    // this cycle is the second of its crossing

  always_ff @(posedge clk_fe or posedge rst)
    if (rst) mark_fe <= 1'b0;
    else     mark_fe <= !mark_fe;

  always_ff @(negedge clk or posedge rst)
    if (rst) mark_fall <= 1'b0;
    else     mark_fall <= mark_fe;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      mark       <= 1'b0;
      mark_last  <= 1'b0;
      mark_quiet <= 3'd2;
    end else begin
      mark       <= mark_fall;
      mark_last  <= mark;
      mark_quiet <= mark != mark_last ? 3'd0 : mark_quiet + {2'd0, mark_quiet != 3'd7};
    end

  assign mark_second = mark != mark_last;
  assign mark_alive  = mark_quiet <= 3'd1;
  assign mark_absent = mark_quiet == 3'd7;

  // CROSSING COUNTER
  // bx is loaded from the reference lane, so that it equals the front ends' own count. Until then
  // ph follows the mark. A loaded counter keeps its own phase, and only four cycles in a row
  // against a live mark unload it, so that one upset in the mark chain does nothing.
  //
  // The load is taken in the second cycle of a crossing. With no extra lane delay the count
  // changes on the crossing edge, so it may move by one processing cycle either way and still
  // give the same bx. Without a mark the load waits until the mark has stayed still for seven
  // cycles and then takes any cycle.
  typedef struct packed {
    logic        loaded;
    logic [1:0]  slip;
    logic        ph;
    logic [11:0] bx;
  } count_t;

  count_t count, count_next;
  logic   count_mismatch;
  logic   ref_ready;
  logic   ph_now;
  logic   phase_slip;

  assign ref_ready = lane_locked[local_cfg.ref_lane] && lane_fe_count_valid[local_cfg.ref_lane];
  assign ph_now    = !count.loaded && mark_alive ? mark_second : count.ph;

  always_comb begin
    count_next    = count;
    count_next.ph = !ph_now;
    count_next.bx = ph_now ? count.bx + 12'd1 : count.bx;

    count_next.slip = '0;
    phase_slip      = 1'b0;
    if (count.loaded && mark_alive && count.ph != mark_second) begin
      count_next.slip = count.slip + 2'd1;
      phase_slip      = count.slip == 2'd3;
    end

    if (!count.loaded && ref_ready && (mark_alive ? mark_second : mark_absent)) begin
      count_next.loaded = 1'b1;
      count_next.bx     = lane_fe_count[local_cfg.ref_lane] + 12'(local_cfg.latency) + 12'(ph_now);
    end
    if (pulse[P_BX_RELOAD] || phase_slip) count_next.loaded = 1'b0;
  end

  tmr_reg #(.WIDTH($bits(count_t))) u_count (
    .clk(clk), .rst(rst_tmr), .en(1'b1), .d(count_next), .q(count), .mismatch(count_mismatch)
  );

  assign bx = count.bx;
  assign ph = count.ph;

  // LANE AGREEMENT
  // A lane is judged only in the cycle in which its count changes. A count that changes in the
  // second cycle of a crossing at 6 reads 7 in the next cycle, before the next count arrives.
  // Above 7 the count has stopped, and the lane disagrees at once. An unloaded counter clears
  // every lane, which is judged again at its first count after the load. The bounds are tested
  // on the bits of the difference, so that they need no second carry chain.
  logic [15:0]       agree;
  logic [15:0][11:0] last_count, lag;
  logic              count_ok;
  logic [15:0]       lag_ok, lag_stale, count_step;

  always_comb
    for (int i = 0; i < 16; i++) begin
      lag[i]        = count.bx - lane_fe_count[i];
      lag_ok[i]     = lag[i][11:3] == '0 && lag[i][2:0] != 3'd7;
      lag_stale[i]  = lag[i][11:3] != '0;
      count_step[i] = lane_fe_count_valid[i] && lane_fe_count[i] != last_count[i];
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      agree      <= '0;
      last_count <= '0;
      count_ok   <= 1'b0;
      out_enable <= 1'b0;
      bx_gray    <= '0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (!lane_locked[i] || !count.loaded || lag_stale[i]) agree[i] <= 1'b0;
        else if (count_step[i])                               agree[i] <= lag_ok[i];
        if (lane_fe_count_valid[i]) last_count[i] <= lane_fe_count[i];
      end
      count_ok   <= cfg_valid && count.loaded && &(~local_cfg.lane_mask | (lane_locked & agree));
      out_enable <= count_ok;
      if (count.loaded) bx_gray <= count.bx ^ (count.bx >> 1);
    end

  // EVENT COUNTERS
  logic [N_COUNTER-1:0][1:0] increment;
  logic [1:0][1:0]           framer_increment;
  logic                      cnt_corrected, cnt_uncorrectable, cnt_mismatch;

  ctrl_evt_cross u_framer_cross (
    .clk_src(clk_link_r), .rst_src(rst_link_r), .evt(framer_evt),
    .clk(clk), .rst(rst), .increment(framer_increment)
  );

  always_comb begin
    for (int i = 0; i < CNT_FRAMER; i++) increment[i] = {1'b0, evt[i]};
    for (int i = 0; i < 2; i++) increment[CNT_FRAMER + i] = framer_increment[i];
  end

  ctrl_counters u_counters (
    .clk(clk), .rst_tmr(rst_tmr), .rst(rst),
    .increment(increment), .clear(pulse[P_CNT_CLEAR]), .inject(pulse[P_INJECT + 2*(N_ECC_CLASS-1) +: 2]),
    .rd_req(cnt_rd_req), .rd_index(op_addr[7:0]), .rd_data(cnt_rd_data),
    .ecc_corrected(cnt_corrected), .ecc_uncorrectable(cnt_uncorrectable), .mismatch(cnt_mismatch)
  );

  // PROCESSING-SIDE STICKY FLAGS
  logic [7:0] sticky;

  logic [7:0] sticky_set;

  assign sticky_set = {1'b0, out_enable && !count_ok, pulse[P_BX_RELOAD] || phase_slip, mismatch,
                       spy_uncorrectable, spy_corrected, cnt_uncorrectable, cnt_corrected};

  always_ff @(posedge clk or posedge rst)
    if (rst) sticky <= '0;
    else     sticky <= (pulse[P_STICKY_CLR] ? 8'd0 : sticky) | sticky_set;

  // READ DATA
  logic [31:0] local_data;

  always_comb begin
    local_data = '0;
    if (op_addr == A_BX_STATUS)
      local_data = {13'd0, agree[local_cfg.ref_lane], count_ok, count.loaded, 3'd0, count.ph, count.bx};
    else if (op_addr == A_LANE_STATUS)
      local_data = {agree, lane_locked};
    else if (op_addr == A_PROC_STICKY)
      local_data = 32'(sticky);
    else if (op_addr == A_PROC_STICKY + 1)
      local_data = 32'(sweep_busy);
    else if (op_addr[15:4] == A_LANE_BASE[15:4])
      local_data = {4'd0, last_count[op_addr[3:0]], 6'd0, agree[op_addr[3:0]], lane_locked[op_addr[3:0]],
                    1'b0, lane_tap[op_addr[3:0]]};
    else if (op_addr[15:3] == A_SPY_PTR[15:3] && op_addr[2:0] < 3'd5)
      local_data = 32'(spy_status[op_addr[2:0]]);
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      bus_rdata     <= '0;
      bus_tbl_rdata <= '0;
    end else if (slave.state == SLV_EXEC) begin
      if (slave.count == 4'd4 && read_counter) bus_rdata <= cnt_rd_data;
      if (slave.count == 4'd15) begin
        if (read_spy)                     bus_rdata <= spy_rd_data;
        else if (!read_counter)           bus_rdata <= local_data;
        if (op == OP_TBL_READ)            bus_tbl_rdata <= tbl_rdata[op_addr[7]];
      end
    end

  assign mismatch = shadow_mismatch | slave_mismatch | count_mismatch | cnt_mismatch;

endmodule
