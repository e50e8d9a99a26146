// Board control: SPI registers, resets, clock monitor, crossing counters and event counters.
module ctrl_top
  import dtt_pkg::*;
  import ctrl_pkg::*;
(
  // CLOCKS
  input  logic                         clk_ctrl,
  input  logic                         clk_proc,
  input  logic                         clk_link_r,
  input  logic                         clk_link_l,
  input  logic                         clk_fe,      // 40 MHz from the right PLL, crossing phase only
  input  logic                         pll_lock_r,
  input  logic                         pll_lock_l,

  // PINS
  input  logic                         spi_sclk,
  input  logic                         spi_cs_n,
  input  logic                         spi_mosi,
  output logic                         spi_miso,
  output logic [3:0]                   status_pins,
  output logic                         reconfig_n,

  // RESETS
  output logic [2:0]                   rst_proc_tmr,
  output logic                         rst_proc,
  output logic [2:0]                   rst_link_r_tmr,
  output logic                         rst_link_r,
  output logic [2:0]                   rst_link_l_tmr,
  output logic                         rst_link_l,

  // CROSSING COUNTERS AND CONFIGURATION
  output logic [11:0]                  bx,
  output logic                         ph,
  output logic [11:0]                  bx_link,
  output logic                         bx_link_valid,
  output logic [1:0]                   ph_link,
  output logic                         out_enable,
  output cfg_t                         cfg,

  // LANES AND UNITS, processing clock
  input  logic [15:0]                  lane_locked,
  input  logic [15:0][11:0]            lane_fe_count,
  input  logic [15:0]                  lane_fe_count_valid,
  input  logic [15:0][6:0]             lane_tap,
  output logic                         realign,
  output logic                         clear_sweep,
  input  logic [1:0]                   sweep_busy,
  output logic [N_ECC_CLASS-2:0][1:0]  ecc_inject,   // the counters' own class stays inside

  // PROJECTION TABLE
  output logic                         tbl_we,
  output logic [6:0]                   tbl_addr,
  output logic [111:0]                 tbl_wdata,
  output logic [1:0]                   tbl_re,
  input  logic [1:0][111:0]            tbl_rdata,

  // EVENTS
  input  logic [CNT_FRAMER-1:0]        evt,
  input  logic [1:0]                   framer_evt,  // right link clock

  // SPY
  output logic [4:0]                   spy_enable,
  output logic                         spy_rd_req,
  output logic [15:0]                  spy_rd_addr,
  input  logic [31:0]                  spy_rd_data,
  input  logic [4:0][15:0]             spy_status,
  input  logic                         spy_corrected,
  input  logic                         spy_uncorrectable
);

  // RESETS
  logic [2:0] rst_ctrl_tmr;
  logic       rst_ctrl;
  logic [2:0] soft_reset, request;
  logic       hold, seq_mismatch;

  ctrl_rst_seq u_rst_seq (
    .clk_ctrl(clk_ctrl), .clk_proc(clk_proc), .clk_link_r(clk_link_r), .clk_link_l(clk_link_l),
    .soft_reset(soft_reset), .hold(hold),
    .rst_ctrl_tmr(rst_ctrl_tmr), .rst_ctrl(rst_ctrl),
    .rst_proc_tmr(rst_proc_tmr), .rst_proc(rst_proc),
    .rst_link_r_tmr(rst_link_r_tmr), .rst_link_r(rst_link_r),
    .rst_link_l_tmr(rst_link_l_tmr), .rst_link_l(rst_link_l),
    .request(request), .mismatch(seq_mismatch)
  );

  // CLOCK MONITOR
  logic       recover, lost, mon_mismatch;
  logic [4:0] clock_flags;
  logic [1:0] mon_state;

  ctrl_clk_mon u_clk_mon (
    .clk(clk_ctrl), .rst_tmr(rst_ctrl_tmr), .rst(rst_ctrl),
    .clk_proc(clk_proc), .clk_link_r(clk_link_r), .clk_link_l(clk_link_l),
    .lock_r(pll_lock_r), .lock_l(pll_lock_l),
    .hold(hold), .recover(recover), .lost(lost), .flags(clock_flags), .state_out(mon_state),
    .mismatch(mon_mismatch)
  );

  // SPI SLAVE
  logic        wr_valid, rd_valid, spi_mismatch;
  logic [15:0] addr;
  logic [31:0] wdata, rd_data;

  ctrl_spi u_spi (
    .clk(clk_ctrl), .rst_tmr(rst_ctrl_tmr), .rst(rst_ctrl),
    .sclk_i(spi_sclk), .cs_n_i(spi_cs_n), .mosi_i(spi_mosi), .miso_o(spi_miso),
    .wr_valid(wr_valid), .rd_valid(rd_valid), .addr(addr), .wdata(wdata), .rd_data(rd_data),
    .mismatch(spi_mismatch)
  );

  // STATUS INTO THE CONTROL CLOCK
  logic clocks_good;
  logic out_enable_s, aligned_s, aligned, bx_link_mismatch;

  ctrl_sync #(.WIDTH(2)) u_sync_status (
    .clk(clk_ctrl), .rst(rst_ctrl), .d({aligned, out_enable}), .q({aligned_s, out_enable_s})
  );

  logic [15:0] status;
  logic [7:0]  sticky, sticky_set;
  logic        bus_busy, regs_mismatch;

  assign clocks_good = mon_state == 2'd2;
  assign status      = {4'd0, bus_busy, request, aligned_s, out_enable_s, mon_state, clock_flags[4:3],
                        clock_flags[2:0] == 3'b111, clocks_good};

  // The link counter realigns within two crossings after every reload, so only a longer loss of
  // alignment (16 control cycles) is flagged.
  logic [4:0] misaligned;

  always_ff @(posedge clk_ctrl or posedge rst_ctrl)
    if (rst_ctrl)                                          misaligned <= '0;
    else if (!(clocks_good && out_enable_s && !aligned_s)) misaligned <= '0;
    else if (misaligned != 5'd16)                          misaligned <= misaligned + 5'd1;

  assign sticky_set  = {4'd0, misaligned == 5'd16,
                        seq_mismatch | mon_mismatch | spi_mismatch | regs_mismatch, 1'b0, lost};

  // A processing reset alone is followed by a histogram sweep, because the ring may hold stale flags.
  logic request_proc_q, proc_restart;

  always_ff @(posedge clk_ctrl or posedge rst_ctrl)
    if (rst_ctrl) request_proc_q <= 1'b1;
    else          request_proc_q <= request[0];

  assign proc_restart = request_proc_q && !request[0] && clocks_good;

  // REGISTER FILE
  shadow_t       shadow;
  logic          cfg_req, cfg_ack;
  logic          bus_req, bus_ack;
  bus_op_e       bus_op;
  logic [15:0]   bus_addr;
  logic [31:0]   bus_wdata, bus_rdata;
  logic [111:0]  bus_tbl_wdata, bus_tbl_rdata;

  ctrl_regs u_regs (
    .clk(clk_ctrl), .rst_tmr(rst_ctrl_tmr), .rst(rst_ctrl),
    .wr_valid(wr_valid), .rd_valid(rd_valid), .addr(addr), .wdata(wdata), .rd_data(rd_data),
    .status(status), .sticky_set(sticky_set), .sticky(sticky),
    .soft_reset(soft_reset), .reconfig_n(reconfig_n), .proc_in_reset(request[0]), .recover(recover),
    .proc_restart(proc_restart),
    .shadow(shadow), .cfg_req(cfg_req), .cfg_ack(cfg_ack),
    .bus_req(bus_req), .bus_op(bus_op), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
    .bus_tbl_wdata(bus_tbl_wdata), .bus_ack(bus_ack), .bus_rdata(bus_rdata),
    .bus_tbl_rdata(bus_tbl_rdata), .bus_busy(bus_busy), .mismatch(regs_mismatch)
  );

  // PROCESSING CLOCK ENDPOINT
  logic [11:0] bx_gray;
  logic        proc_mismatch;

  ctrl_proc u_proc (
    .clk(clk_proc), .rst_tmr(rst_proc_tmr), .rst(rst_proc), .clk_link_r(clk_link_r), .rst_link_r(rst_link_r),
    .clk_fe(clk_fe), .shadow(shadow), .cfg_req(cfg_req), .cfg_ack(cfg_ack), .cfg(cfg), .spy_enable(spy_enable),
    .bus_req(bus_req), .bus_op(bus_op), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
    .bus_tbl_wdata(bus_tbl_wdata), .bus_ack(bus_ack), .bus_rdata(bus_rdata), .bus_tbl_rdata(bus_tbl_rdata),
    .bx(bx), .ph(ph), .bx_gray(bx_gray), .out_enable(out_enable),
    .lane_locked(lane_locked), .lane_fe_count(lane_fe_count), .lane_fe_count_valid(lane_fe_count_valid),
    .lane_tap(lane_tap), .realign(realign), .clear_sweep(clear_sweep), .sweep_busy(sweep_busy),
    .ecc_inject(ecc_inject),
    .tbl_we(tbl_we), .tbl_addr(tbl_addr), .tbl_wdata(tbl_wdata), .tbl_re(tbl_re), .tbl_rdata(tbl_rdata),
    .evt(evt), .framer_evt(framer_evt),
    .spy_rd_req(spy_rd_req), .spy_rd_addr(spy_rd_addr), .spy_rd_data(spy_rd_data), .spy_status(spy_status),
    .spy_corrected(spy_corrected), .spy_uncorrectable(spy_uncorrectable),
    .mismatch(proc_mismatch)
  );

  // RIGHT LINK CROSSING COUNTER
  ctrl_bx_link u_bx_link (
    .clk(clk_link_r), .rst_tmr(rst_link_r_tmr), .rst(rst_link_r), .bx_gray(bx_gray),
    .bx_link(bx_link), .ph_link(ph_link), .aligned(aligned), .valid(bx_link_valid),
    .mismatch(bx_link_mismatch)
  );

  // STATUS PINS
  // Pin 3 blinks at about 1.5 Hz while the control clock runs.
  logic [24:0] heartbeat;

  always_ff @(posedge clk_ctrl or posedge rst_ctrl)
    if (rst_ctrl) begin
      heartbeat   <= '0;
      status_pins <= '0;
    end else begin
      heartbeat   <= heartbeat + 25'd1;
      status_pins <= {heartbeat[24], |sticky, out_enable_s, clocks_good};
    end

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{proc_mismatch, bx_link_mismatch};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
