// Control register file, configuration loop and bus bridge master, in the control clock.
module ctrl_regs
  import ctrl_pkg::*;
(
  input  logic          clk,
  input  logic [2:0]    rst_tmr,
  input  logic          rst,

  // SPI ACCESSES
  input  logic          wr_valid,
  input  logic          rd_valid,
  input  logic [15:0]   addr,
  input  logic [31:0]   wdata,
  output logic [31:0]   rd_data,

  // STATUS AND ACTIONS
  input  logic [15:0]   status,
  input  logic [7:0]    sticky_set,
  output logic [7:0]    sticky,
  output logic [2:0]    soft_reset,     // pulses: proc, right link, left link
  output logic          reconfig_n,
  input  logic          proc_in_reset,
  input  logic          recover,        // pulse: realign, sweep and reload after clock return
  input  logic          proc_restart,   // pulse: sweep after a processing reset

  // CONFIGURATION LOOP
  output shadow_t       shadow,
  output logic          cfg_req,
  input  logic          cfg_ack,        // from the processing clock, not synchronised

  // BUS BRIDGE
  output logic          bus_req,
  output bus_op_e       bus_op,
  output logic [15:0]   bus_addr,
  output logic [31:0]   bus_wdata,
  output logic [111:0]  bus_tbl_wdata,
  input  logic          bus_ack,        // from the processing clock, not synchronised
  input  logic [31:0]   bus_rdata,
  input  logic [111:0]  bus_tbl_rdata,
  output logic          bus_busy,

  output logic          mismatch
);

  logic cfg_ack_s, bus_ack_s;

  ctrl_sync #(.WIDTH(2)) u_sync_ack (.clk(clk), .rst(rst), .d({cfg_ack, bus_ack}), .q({cfg_ack_s, bus_ack_s}));

  // CONFIGURATION REGISTERS
  shadow_t live, live_next;
  logic    live_en, live_mismatch;

  always_comb begin
    live_next = live;
    live_en   = wr_valid;
    case (addr)
      A_THRESHOLD:    live_next.threshold    = wdata[2:0];
      A_CHI2_CUT:     live_next.chi2_cut     = wdata[15:0];
      A_PRUNE_TOL:    live_next.prune_tol    = wdata[9:0];
      A_MATCH_WINDOW: live_next.match_window = wdata[11:0];
      A_BX_LOAD: begin
        live_next.ref_lane = wdata[3:0];
        live_next.latency  = wdata[10:8];
      end
      A_LANE_MASK:    live_next.lane_mask    = wdata[15:0];
      A_SPY_ENABLE:   live_next.spy_enable   = wdata[4:0];
      default:        live_en                = 1'b0;
    endcase
  end

  tmr_reg #(.WIDTH($bits(shadow_t)), .INIT(SHADOW_DEFAULT)) u_live (
    .clk(clk), .rst(rst_tmr), .en(live_en), .d(live_next), .q(live), .mismatch(live_mismatch)
  );

  // CONFIGURATION LOOP
  // The snapshot is taken one cycle before the request rises and stays still until the
  // acknowledge has fallen again, so the processing side always captures settled data.
  // The request is a bit of the loop register rather than a decode of its state, because the
  // step from LOWER to SNAP changes both state bits and a decode could pass through HOLD.
  typedef enum logic [1:0] {LOOP_SNAP, LOOP_RAISE, LOOP_HOLD, LOOP_LOWER} loop_e;

  typedef struct packed {
    logic  req;
    loop_e state;
  } loop_t;

  loop_t loop, loop_next;
  logic  loop_mismatch, snap_mismatch;

  always_comb begin
    loop_next = loop;
    case (loop.state)
      LOOP_SNAP:  loop_next.state = LOOP_RAISE;
      LOOP_RAISE: loop_next.state = LOOP_HOLD;
      LOOP_HOLD:  if (cfg_ack_s)  loop_next.state = LOOP_LOWER;
      LOOP_LOWER: if (!cfg_ack_s) loop_next.state = LOOP_SNAP;
    endcase
    loop_next.req = loop_next.state == LOOP_HOLD;
  end

  tmr_reg #(.WIDTH($bits(loop_t))) u_loop (
    .clk(clk), .rst(rst_tmr), .en(1'b1), .d(loop_next), .q(loop), .mismatch(loop_mismatch)
  );

  tmr_reg #(.WIDTH($bits(shadow_t)), .INIT(SHADOW_DEFAULT)) u_snapshot (
    .clk(clk), .rst(rst_tmr), .en(loop.state == LOOP_SNAP), .d(live), .q(shadow), .mismatch(snap_mismatch)
  );

  assign cfg_req = loop.req;

  // TABLE STAGING
  logic [6:0]   tbl_addr;
  logic [111:0] tbl_data;

  // BRIDGE REQUESTS
  logic        spi_pending, rec_pending, sweep_only;
  bus_op_e     pend_op;
  logic [15:0] pend_addr;
  logic [31:0] pend_data;
  logic        refuse, take_spi, take_rec;
  logic        new_op;
  bus_op_e     new_kind;
  logic [15:0] new_addr;
  logic [31:0] new_data;

  always_comb begin
    new_op   = 1'b0;
    new_kind = OP_READ;
    new_addr = addr;
    new_data = '0;
    if (rd_valid && addr >= A_BX_STATUS) begin
      new_op = 1'b1;
    end else if (wr_valid && addr == A_CONTROL && wdata[C_STICKY_CLR:C_REALIGN] != '0) begin
      new_op   = 1'b1;
      new_kind = OP_PULSE;
      new_data = 32'(wdata[C_STICKY_CLR:C_REALIGN]);
    end else if (wr_valid && addr == A_ECC_INJECT && wdata[2*N_ECC_CLASS-1:0] != '0) begin
      new_op   = 1'b1;
      new_kind = OP_PULSE;
      new_data = 32'(wdata[2*N_ECC_CLASS-1:0]) << P_INJECT;
    end else if (wr_valid && addr == A_TBL_CMD && wdata[1:0] != 2'd0) begin
      new_op   = 1'b1;
      new_kind = wdata[1] ? OP_TBL_READ : OP_TBL_WRITE;
      new_addr = {8'd0, wdata[0], tbl_addr};
    end
  end

  // No transfer is passed to the processing side while its reset request is up.
  assign refuse = new_op && (proc_in_reset || spi_pending);

  // BRIDGE MASTER
  typedef enum logic [1:0] {BUS_IDLE, BUS_REQ, BUS_DROP} bus_e;

  typedef struct packed {
    logic       req;        // a register bit, as in the loop
    bus_e       state;
    logic       from_spi;
    logic [5:0] timer;
  } bus_state_t;

  bus_state_t bus, bus_next;
  logic       bus_mismatch, bus_done, bus_timeout;

  assign take_rec    = bus.state == BUS_IDLE && !bus_ack_s && (rec_pending || sweep_only) && !proc_in_reset;
  assign take_spi    = bus.state == BUS_IDLE && !bus_ack_s && !rec_pending && !sweep_only && spi_pending;
  assign bus_timeout = bus.timer == 6'd63;
  assign bus_done    = bus.state == BUS_REQ && bus_ack_s;

  always_comb begin
    bus_next = bus;
    bus_next.timer = bus.timer + 6'd1;
    case (bus.state)
      BUS_IDLE: begin
        bus_next.timer = '0;
        if (take_rec || take_spi) begin
          bus_next.state    = BUS_REQ;
          bus_next.from_spi = take_spi;
        end
      end
      BUS_REQ:
        if (bus_ack_s || bus_timeout) begin
          bus_next.state = BUS_DROP;
          bus_next.timer = '0;
        end
      BUS_DROP:
        if (!bus_ack_s || bus_timeout) bus_next.state = BUS_IDLE;
      default: bus_next.state = BUS_IDLE;
    endcase
    bus_next.req = bus_next.state == BUS_REQ;
  end

  tmr_reg #(.WIDTH($bits(bus_state_t))) u_bus (
    .clk(clk), .rst(rst_tmr), .en(1'b1), .d(bus_next), .q(bus), .mismatch(bus_mismatch)
  );

  assign bus_req  = bus.req;
  assign bus_busy = bus.state != BUS_IDLE || spi_pending || rec_pending || sweep_only;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      spi_pending <= 1'b0;
      rec_pending <= 1'b0;
      sweep_only  <= 1'b0;
      pend_op     <= OP_READ;
      pend_addr   <= '0;
      pend_data   <= '0;
      bus_op      <= OP_READ;
      bus_addr    <= '0;
      bus_wdata   <= '0;
    end else begin
      if (new_op && !refuse) begin
        spi_pending <= 1'b1;
        pend_op     <= new_kind;
        pend_addr   <= new_addr;
        pend_data   <= new_data;
      end
      if (recover)      rec_pending <= 1'b1;
      if (proc_restart) sweep_only  <= 1'b1;
      if (recover)      sweep_only  <= 1'b0;

      if (take_rec) begin
        rec_pending <= 1'b0;
        sweep_only  <= 1'b0;
        bus_op      <= OP_PULSE;
        bus_addr    <= '0;
        bus_wdata   <= rec_pending ? 32'((1 << P_REALIGN) | (1 << P_SWEEP) | (1 << P_BX_RELOAD)) : 32'(1 << P_SWEEP);
      end else if (take_spi) begin
        spi_pending <= 1'b0;
        bus_op      <= pend_op;
        bus_addr    <= pend_addr;
        bus_wdata   <= pend_data;
      end
    end

  assign bus_tbl_wdata = tbl_data;

  // LOCAL REGISTERS
  logic reconfig, reconfig_mismatch;
  logic reconfig_write;

  assign reconfig_write = wr_valid && addr == A_CONTROL && wdata[C_RECONFIG] && wdata[31:16] == RELOAD_KEY;

  tmr_reg #(.WIDTH(1)) u_reconfig (
    .clk(clk), .rst(rst_tmr), .en(reconfig_write), .d(1'b1), .q(reconfig), .mismatch(reconfig_mismatch)
  );

  assign reconfig_n = ~reconfig;
  assign soft_reset = wr_valid && addr == A_CONTROL ? wdata[C_RST_LINK_L:C_RST_PROC] : 3'b000;

  logic [31:0] local_data;

  always_comb begin
    local_data = '0;
    case (addr)
      A_ID:           local_data = ID_VALUE;
      A_STATUS:       local_data = 32'(status);
      A_STICKY:       local_data = 32'(sticky);
      A_THRESHOLD:    local_data = 32'(live.threshold);
      A_CHI2_CUT:     local_data = 32'(live.chi2_cut);
      A_PRUNE_TOL:    local_data = 32'(live.prune_tol);
      A_MATCH_WINDOW: local_data = 32'(live.match_window);
      A_BX_LOAD:      local_data = {21'd0, live.latency, 4'd0, live.ref_lane};
      A_LANE_MASK:    local_data = 32'(live.lane_mask);
      A_SPY_ENABLE:   local_data = 32'(live.spy_enable);
      A_TBL_ADDR:     local_data = 32'(tbl_addr);
      A_TBL_CMD:      local_data = 32'(bus_busy);
      A_TBL_DATA:     local_data = tbl_data[31:0];
      A_TBL_DATA + 1: local_data = tbl_data[63:32];
      A_TBL_DATA + 2: local_data = tbl_data[95:64];
      A_TBL_DATA + 3: local_data = 32'(tbl_data[111:96]);
      default:        local_data = '0;
    endcase
  end

  // A read that completes after the dummy byte (38 control cycles at 10 MHz SCLK) has already
  // been shifted out as zero, so it is flagged like a refused one.
  logic [5:0] read_age;
  logic       read_late;

  always_ff @(posedge clk or posedge rst)
    if (rst)                      read_age <= '1;
    else if (rd_valid)            read_age <= '0;
    else if (read_age != '1)      read_age <= read_age + 6'd1;

  assign read_late = bus_done && bus.from_spi && bus_op == OP_READ && read_age >= 6'd38;

  logic [7:0] sticky_clear;

  always_comb begin
    sticky_clear = '0;
    if (wr_valid && addr == A_STICKY) sticky_clear = wdata[7:0];
    if (wr_valid && addr == A_CONTROL && wdata[C_STICKY_CLR]) sticky_clear = '1;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rd_data  <= '0;
      sticky   <= '0;
      tbl_addr <= '0;
      tbl_data <= '0;
    end else begin
      if (rd_valid) rd_data <= addr < A_BX_STATUS ? local_data : '0;
      if (bus_done && bus.from_spi && bus_op == OP_READ) rd_data <= bus_rdata;
      if (bus_done && bus.from_spi && bus_op == OP_TBL_READ) tbl_data <= bus_tbl_rdata;

      if (wr_valid && addr == A_TBL_ADDR) tbl_addr <= wdata[6:0];
      if (wr_valid && addr == A_TBL_DATA)     tbl_data[31:0]   <= wdata;
      if (wr_valid && addr == A_TBL_DATA + 1) tbl_data[63:32]  <= wdata;
      if (wr_valid && addr == A_TBL_DATA + 2) tbl_data[95:64]  <= wdata;
      if (wr_valid && addr == A_TBL_DATA + 3) tbl_data[111:96] <= wdata[15:0];

      sticky <= sticky & ~sticky_clear | sticky_set
                | {6'd0, refuse | read_late | (bus.state != BUS_IDLE && bus_timeout), 1'b0};
    end

  assign mismatch = live_mismatch | loop_mismatch | snap_mismatch | bus_mismatch | reconfig_mismatch;

endmodule
