// Board top level: clocking, sixteen lane receivers, the trigger data path, output lanes and control.
module dtt_top
  import dtt_pkg::*;
  import ctrl_pkg::*;
(
  // LEFT AND RIGHT BANKS, LVDS
  input  logic        clk_bx_i,       // 40 MHz timing pair
  input  logic [15:0] lane_i,         // 0 to 7 left, 8 to 15 right
  output logic [7:0]  lane_o,
  output logic        clk_o,          // forwarded clock
  output logic [3:0]  fe_clk_o,       // 0 and 1 left, 2 and 3 right

  // TOP BANKS, LVCMOS33
  input  logic        clk_osc_i,      // 50 MHz oscillator
  input  logic        spi_sclk_i,
  input  logic        spi_cs_n_i,
  input  logic        spi_mosi_i,
  output logic        spi_miso_o,
  output logic [3:0]  status_o,
  output logic        reconfig_n_o    // to PROGRAMN on the board
);

  // CLOCKS
  logic clk_ctrl, clk_proc, clk_fe;
  logic pll_op_r, pll_op_l, eclk_r, eclk_l, sclk_r, sclk_l;
  logic lock_r, lock_l;
  logic [9:0] pll_spare;

  assign clk_ctrl = clk_osc_i;

  (* FREQUENCY_PIN_CLKI="40" *)
  (* FREQUENCY_PIN_CLKOP="240" *)
  (* FREQUENCY_PIN_CLKOS="80" *)
  (* FREQUENCY_PIN_CLKOS2="40" *)
  (* ICP_CURRENT="12" *) (* LPF_RESISTOR="8" *) (* MFG_ENABLE_FILTEROPAMP="1" *) (* MFG_GMCREF_SEL="2" *)
  EHXPLLL #(
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (1),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (2),
    .CLKOP_CPHASE     (1),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (6),
    .CLKOS_CPHASE     (5),
    .CLKOS_FPHASE     (0),
    .CLKOS2_ENABLE    ("ENABLED"),
    .CLKOS2_DIV       (12),
    .CLKOS2_CPHASE    (11),
    .CLKOS2_FPHASE    (0),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKFB_DIV        (6)
  ) u_pll_r (
    .RST(1'b0), .STDBY(1'b0), .CLKI(clk_bx_i), .CLKFB(pll_op_r),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1), .PHASELOADREG(1'b1),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(pll_op_r), .CLKOS(clk_proc), .CLKOS2(clk_fe), .CLKOS3(pll_spare[0]),
    .LOCK(lock_r), .INTLOCK(pll_spare[1]), .REFCLK(pll_spare[2]), .CLKINTFB(pll_spare[3])
  );

  // The left PLL takes the 40 MHz front-end clock from the primary network, because an edge
  // clock can only be driven by a PLL on its own side.
  (* FREQUENCY_PIN_CLKI="40" *)
  (* FREQUENCY_PIN_CLKOP="240" *)
  (* ICP_CURRENT="12" *) (* LPF_RESISTOR="8" *) (* MFG_ENABLE_FILTEROPAMP="1" *) (* MFG_GMCREF_SEL="2" *)
  EHXPLLL #(
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (1),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (2),
    .CLKOP_CPHASE     (1),
    .CLKOP_FPHASE     (0),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKFB_DIV        (6)
  ) u_pll_l (
    .RST(1'b0), .STDBY(1'b0), .CLKI(clk_fe), .CLKFB(pll_op_l),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1), .PHASELOADREG(1'b1),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(pll_op_l), .CLKOS(pll_spare[4]), .CLKOS2(pll_spare[5]), .CLKOS3(pll_spare[6]),
    .LOCK(lock_l), .INTLOCK(pll_spare[7]), .REFCLK(pll_spare[8]), .CLKINTFB(pll_spare[9])
  );

  ECLKSYNCB u_eclk_r (.ECLKI(pll_op_r), .STOP(1'b0), .ECLKO(eclk_r));
  ECLKSYNCB u_eclk_l (.ECLKI(pll_op_l), .STOP(1'b0), .ECLKO(eclk_l));

  CLKDIVF #(.DIV("2.0")) u_div_r (.CLKI(eclk_r), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(sclk_r));
  CLKDIVF #(.DIV("2.0")) u_div_l (.CLKI(eclk_l), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(sclk_l));

  // FRONT-END CLOCKS
  // Each leaves through an output DDR register, so its edges come from the I/O cell.
  for (genvar k = 0; k < 4; k++) begin : g_fe_clk
    ODDRX1F u_oddr (.D0(1'b1), .D1(1'b0), .SCLK(clk_fe), .RST(1'b0), .Q(fe_clk_o[k]));
  end

  // CONTROL
  logic [2:0]  rst_proc_tmr, rst_link_r_tmr, rst_link_l_tmr;
  logic        rst_proc, rst_link_r, rst_link_l;
  logic [11:0] bx, bx_link;
  logic        ph;
  logic [1:0]  ph_link;
  logic        bx_link_valid;
  logic        out_enable;
  cfg_t        cfg;

  logic [15:0]                    lane_locked, lane_fe_count_valid;
  logic [15:0][11:0]              lane_fe_count;
  logic [15:0][6:0]               lane_tap;
  logic                           realign, clear_sweep;
  logic [1:0]                     sweep_busy;
  logic [N_ECC_CLASS-2:0][1:0]    ecc_inject;

  logic                           tbl_we;
  logic [6:0]                     tbl_addr;
  logic [111:0]                   tbl_wdata;
  logic [1:0]                     tbl_re;
  logic [1:0][111:0]              tbl_rdata;

  logic [CNT_FRAMER-1:0]          evt;
  logic [1:0]                     framer_evt;

  logic [4:0]                     spy_enable;
  logic                           spy_rd_req, spy_corrected, spy_uncorrectable;
  logic [15:0]                    spy_rd_addr;
  logic [31:0]                    spy_rd_data;
  logic [4:0][15:0]               spy_status;

  ctrl_top u_ctrl (
    .clk_ctrl(clk_ctrl), .clk_proc(clk_proc), .clk_link_r(sclk_r), .clk_link_l(sclk_l), .clk_fe(clk_fe),
    .pll_lock_r(lock_r), .pll_lock_l(lock_l),
    .spi_sclk(spi_sclk_i), .spi_cs_n(spi_cs_n_i), .spi_mosi(spi_mosi_i), .spi_miso(spi_miso_o),
    .status_pins(status_o), .reconfig_n(reconfig_n_o),
    .rst_proc_tmr(rst_proc_tmr), .rst_proc(rst_proc),
    .rst_link_r_tmr(rst_link_r_tmr), .rst_link_r(rst_link_r),
    .rst_link_l_tmr(rst_link_l_tmr), .rst_link_l(rst_link_l),
    .bx(bx), .ph(ph), .bx_link(bx_link), .ph_link(ph_link), .bx_link_valid(bx_link_valid), .out_enable(out_enable), .cfg(cfg),
    .lane_locked(lane_locked), .lane_fe_count(lane_fe_count), .lane_fe_count_valid(lane_fe_count_valid),
    .lane_tap(lane_tap), .realign(realign), .clear_sweep(clear_sweep), .sweep_busy(sweep_busy),
    .ecc_inject(ecc_inject),
    .tbl_we(tbl_we), .tbl_addr(tbl_addr), .tbl_wdata(tbl_wdata), .tbl_re(tbl_re), .tbl_rdata(tbl_rdata),
    .evt(evt), .framer_evt(framer_evt),
    .spy_enable(spy_enable), .spy_rd_req(spy_rd_req), .spy_rd_addr(spy_rd_addr), .spy_rd_data(spy_rd_data),
    .spy_status(spy_status), .spy_corrected(spy_corrected), .spy_uncorrectable(spy_uncorrectable)
  );

  // LANE RECEIVERS
  logic [15:0]       hit_valid, hit_pop;
  hit_t [15:0]       hit;
  logic [15:0][7:0]  lane_evt;

  for (genvar i = 0; i < N_LANE; i++) begin : g_lane
    localparam bit RIGHT = i >= N_LANE_SL;

    link_rx #(.LANE(i)) u_link (
      .pad_i          (lane_i[i]),
      .eclk           (RIGHT ? eclk_r : eclk_l),
      .sclk           (RIGHT ? sclk_r : sclk_l),
      .rst_link_tmr   (RIGHT ? rst_link_r_tmr : rst_link_l_tmr),
      .rst_link       (RIGHT ? rst_link_r : rst_link_l),
      .clk_proc       (clk_proc),
      .rst_proc_tmr   (rst_proc_tmr),
      .rst_proc       (rst_proc),
      .bx             (bx),
      .ph             (ph),
      .hit_valid      (hit_valid[i]),
      .hit            (hit[i]),
      .hit_pop        (hit_pop[i]),
      .realign        (realign),
      .locked         (lane_locked[i]),
      .fe_count       (lane_fe_count[i]),
      .fe_count_valid (lane_fe_count_valid[i]),
      .tap            (lane_tap[i]),
      .evt            (lane_evt[i]),
      .ecc_inject     (ecc_inject[0])
    );
  end

  // SUPERLAYERS
  logic [1:0]            assoc_valid, seg_valid;
  hit_t [1:0]            assoc_hit;
  logic [1:0][111:0]     assoc_entry;
  segment_t [1:0]        seg;
  logic [1:0][7:0]       vote_evt, hist_evt, seg_evt;

  for (genvar s = 0; s < N_SL; s++) begin : g_sl
    logic [N_VPORT-1:0]  vote_valid;
    vote_t [N_VPORT-1:0] vote;
    logic [N_WAY-1:0]       scan_valid;
    scan_word_t [N_WAY-1:0] scan;

    vote_gen #(.SL(s)) u_vote (
      .clk         (clk_proc),
      .rst_tmr     (rst_proc_tmr),
      .rst         (rst_proc),
      .bx          (bx),
      .ph          (ph),
      .lane_valid  (hit_valid[N_LANE_SL*s +: N_LANE_SL]),
      .lane_hit    (hit[N_LANE_SL*s +: N_LANE_SL]),
      .lane_pop    (hit_pop[N_LANE_SL*s +: N_LANE_SL]),
      .vote_valid  (vote_valid),
      .vote        (vote),
      .assoc_valid (assoc_valid[s]),
      .assoc_hit   (assoc_hit[s]),
      .assoc_entry (assoc_entry[s]),
      .tbl_we      (tbl_we),
      .tbl_addr    (tbl_addr),
      .tbl_wdata   (tbl_wdata),
      .tbl_rdata   (tbl_rdata[s]),
      .tbl_re      (tbl_re[s]),
      .evt         (vote_evt[s]),
      .ecc_inject  (ecc_inject[1])
    );

    hist_plane u_hist (
      .clk         (clk_proc),
      .rst_tmr     (rst_proc_tmr),
      .rst         (rst_proc),
      .bx          (bx),
      .ph          (ph),
      .clear_sweep (clear_sweep),
      .vote_valid  (vote_valid),
      .vote        (vote),
      .scan_valid  (scan_valid),
      .scan        (scan),
      .sweep_busy  (sweep_busy[s]),
      .evt         (hist_evt[s]),
      .ecc_inject  (ecc_inject[2])
    );

    seg_sl #(.SL(s)) u_seg (
      .clk         (clk_proc),
      .rst_tmr     (rst_proc_tmr),
      .rst         (rst_proc),
      .bx          (bx),
      .ph          (ph),
      .cfg         (cfg),
      .scan_valid  (scan_valid),
      .scan        (scan),
      .assoc_valid (assoc_valid[s]),
      .assoc_hit   (assoc_hit[s]),
      .assoc_entry (assoc_entry[s]),
      .seg_valid   (seg_valid[s]),
      .seg         (seg[s]),
      .evt         (seg_evt[s]),
      .ecc_inject  (ecc_inject[3])
    );
  end

  // CORRELATOR AND OUTPUT
  logic       frame_valid, frame_write;
  frame_t     frame;
  logic [7:0] corr_evt;

  correlator u_corr (
    .clk         (clk_proc),
    .rst_tmr     (rst_proc_tmr),
    .rst         (rst_proc),
    .bx          (bx),
    .ph          (ph),
    .cfg         (cfg),
    .seg_valid   (seg_valid),
    .seg         (seg),
    .frame_valid (frame_valid),
    .frame       (frame),
    .evt         (corr_evt),
    .ecc_inject  (ecc_inject[4])
  );

  // Frames are written only while the output is enabled. Before the counter is loaded their
  // crossing is unrelated to bx_link, and the framer sends empty frames meanwhile.
  assign frame_write = frame_valid && out_enable;

  // bx_link lags the crossing edge by five link cycles (Gray register, two synchroniser stages,
  // conversion and compare), and the ODDRX2F sends a nibble one link cycle after it is chosen.
  // The framer gets the link count two crossings ahead, so that the first bit leaves on the edge.
  localparam int LINK_LEAD = 2;

  out_framer u_framer (
    .clk_proc     (clk_proc),
    .rst_proc_tmr (rst_proc_tmr),
    .rst_proc     (rst_proc),
    .frame_valid  (frame_write),
    .frame        (frame),
    .eclk         (eclk_r),
    .sclk         (sclk_r),
    .rst_link_tmr (rst_link_r_tmr),
    .rst_link     (rst_link_r),
    .bx_link      (bx_link + 12'(LINK_LEAD)),
    .ph_link      (ph_link),
    .bx_valid     (bx_link_valid),
    .lane_o       (lane_o),
    .clk_o        (clk_o),
    .evt          (framer_evt)
  );

  // SPY BUFFERS
  spy_top u_spy (
    .clk               (clk_proc),
    .rst               (rst_proc),
    .bx                (bx),
    .enable            (spy_enable),
    .inject            (ecc_inject[5]),
    .hit_valid         (assoc_valid),
    .hit               (assoc_hit),
    .seg_valid         (seg_valid),
    .seg               (seg),
    .frame_valid       (frame_write),
    .frame             (frame),
    .rd_req            (spy_rd_req),
    .rd_addr           (spy_rd_addr),
    .rd_data           (spy_rd_data),
    .status            (spy_status),
    .ecc_corrected     (spy_corrected),
    .ecc_uncorrectable (spy_uncorrectable)
  );

  // EVENT MAP
  always_comb begin
    for (int i = 0; i < N_LANE; i++) evt[CNT_LANE + 8*i +: 8] = lane_evt[i];
    for (int s = 0; s < N_SL; s++) begin
      evt[CNT_VOTE + 8*s +: 8] = vote_evt[s];
      evt[CNT_HIST + 8*s +: 8] = hist_evt[s];
      evt[CNT_SEG  + 8*s +: 8] = seg_evt[s];
    end
    evt[CNT_CORR +: 8] = corr_evt;
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^pll_spare;
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
