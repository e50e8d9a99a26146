`timescale 1ps/1ps
// Unit testbench of the control block: SPI registers, counters, crossing counters and resets.
module tb_ctrl;
  import dtt_pkg::*;
  import ctrl_pkg::*;

  // CLOCKS
  // The processing, link and front-end clocks are locked to one 25 ns crossing and rise together
  // at its edge, as they are behind the PLL. The front-end clock puts bx on the crossing edge, which
  // the bx_link lag check assumes. The control clock starts 3 ns late, so that no control edge meets
  // a fast one and no result depends on the evaluation order of the build.
  logic clk_ctrl = 0, clk_proc = 0, clk_link_r = 0, clk_link_l = 0, clk_fe = 0;
  logic clocks_on = 1;
  logic fe_on = 1;            // front-end clock running, off after the clock loss below
  logic fe_second = 0;        // second processing cycle of the crossing, set on falling edges
  logic lock_r = 1, lock_l = 1;

  initial begin
    #3000;
    forever #10000 clk_ctrl = !clk_ctrl;
  end

  initial forever begin
    if (clocks_on) begin
      clk_proc = 1; clk_link_r = 1; clk_link_l = 1; clk_fe = fe_on;
      #4167 clk_link_r = 0; clk_link_l = 0;
      #2083 clk_proc = 0; fe_second = 0;
      #2084 clk_link_r = 1; clk_link_l = 1;
      #4166 clk_proc = 1; clk_link_r = 0; clk_link_l = 0; clk_fe = 0;
      #4167 clk_link_r = 1; clk_link_l = 1;
      #2083 clk_proc = 0; fe_second = 1;
      #2084 clk_link_r = 0; clk_link_l = 0;
      #4166;
    end else begin
      #25000;
    end
  end

  // DUT
  logic        spi_sclk = 0, spi_cs_n = 1, spi_mosi = 0, spi_miso;
  logic [3:0]  status_pins;
  logic        reconfig_n;
  logic [2:0]  rst_proc_tmr, rst_link_r_tmr, rst_link_l_tmr;
  logic        rst_proc, rst_link_r, rst_link_l;
  logic [11:0] bx, bx_link;
  logic        bx_link_valid;
  logic        ph;
  logic [1:0]  ph_link;
  logic        out_enable;
  cfg_t        cfg;

  logic [15:0]                   lane_locked = '0;
  logic [15:0][11:0]             lane_fe_count;
  logic [15:0]                   lane_fe_count_valid;
  logic [15:0][6:0]              lane_tap;
  logic                          realign, clear_sweep;
  logic [N_ECC_CLASS-2:0][1:0]   ecc_inject;
  logic                          tbl_we;
  logic [6:0]                    tbl_addr;
  logic [111:0]                  tbl_wdata;
  logic [1:0]                    tbl_re;
  logic [1:0][111:0]             tbl_rdata;
  logic [CNT_FRAMER-1:0]         evt = '0;
  logic [1:0]                    framer_evt = '0;
  logic [4:0]                    spy_enable;
  logic                          spy_rd_req;
  logic [15:0]                   spy_rd_addr;
  logic [31:0]                   spy_rd_data;
  logic [4:0][15:0]              spy_status;

  ctrl_top u_dut (
    .clk_ctrl(clk_ctrl), .clk_proc(clk_proc), .clk_link_r(clk_link_r), .clk_link_l(clk_link_l),
    .clk_fe(clk_fe), .pll_lock_r(lock_r), .pll_lock_l(lock_l),
    .spi_sclk(spi_sclk), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .status_pins(status_pins), .reconfig_n(reconfig_n),
    .rst_proc_tmr(rst_proc_tmr), .rst_proc(rst_proc),
    .rst_link_r_tmr(rst_link_r_tmr), .rst_link_r(rst_link_r),
    .rst_link_l_tmr(rst_link_l_tmr), .rst_link_l(rst_link_l),
    .bx(bx), .ph(ph), .bx_link(bx_link), .ph_link(ph_link), .bx_link_valid(bx_link_valid), .out_enable(out_enable),
    .cfg(cfg),
    .lane_locked(lane_locked), .lane_fe_count(lane_fe_count), .lane_fe_count_valid(lane_fe_count_valid),
    .lane_tap(lane_tap), .realign(realign), .clear_sweep(clear_sweep), .sweep_busy(2'b00),
    .ecc_inject(ecc_inject),
    .tbl_we(tbl_we), .tbl_addr(tbl_addr), .tbl_wdata(tbl_wdata), .tbl_re(tbl_re), .tbl_rdata(tbl_rdata),
    .evt(evt), .framer_evt(framer_evt),
    .spy_enable(spy_enable), .spy_rd_req(spy_rd_req), .spy_rd_addr(spy_rd_addr), .spy_rd_data(spy_rd_data),
    .spy_status(spy_status), .spy_corrected(1'b0), .spy_uncorrectable(1'b0)
  );

  // CHECKS
  int failures = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      failures++;
      $display("FAIL %0t ns: %s", $time / 1000, what);
    end
  endtask

  // FRONT-END COUNT MODEL
  // Every lane delivers one count per crossing, three crossings behind the front ends.
  logic [11:0] fe_now = 12'd100;

  always @(posedge clk_proc)
    if (fe_second) fe_now <= fe_now + 12'd1;

  // Lane 1 can instead run six crossings behind bx, changing in the second cycle of a crossing
  // with its valid held high, and its count can stop.
  logic [11:0] fe_late = '0;
  bit          late_lane = 0, late_stopped = 0;

  always @(posedge clk_proc)
    if (!fe_second && !late_stopped) fe_late <= fe_now - 12'd5;

  for (genvar i = 0; i < 16; i++) begin : g_lane
    if (i == 1) begin : g_late
      assign lane_fe_count[i]       = late_lane ? fe_late : fe_now - 12'd3;
      assign lane_fe_count_valid[i] = late_lane || fe_second;
    end else begin : g_normal
      assign lane_fe_count[i]       = fe_now - 12'd3;
      assign lane_fe_count_valid[i] = fe_second;
    end
    assign lane_tap[i] = 7'(i + 10);
  end

  // TABLE MODEL
  logic [111:0] table_mem [128];
  logic [3:0][1:0] tbl_re_delay;

  always @(posedge clk_proc) begin
    if (tbl_we) table_mem[tbl_addr] <= tbl_wdata;
    tbl_re_delay <= {tbl_re_delay[2:0], tbl_re};
    if (tbl_re_delay[3][0]) tbl_rdata[0] <= table_mem[tbl_addr];
    if (tbl_re_delay[3][1]) tbl_rdata[1] <= ~table_mem[tbl_addr];
  end

  // SPY MODEL
  always @(posedge clk_proc)
    if (spy_rd_req) spy_rd_data <= {16'h5EED, spy_rd_addr};

  assign spy_status = '{default: 16'h8123};

  // PULSE COUNTERS
  int realign_count = 0, sweep_count = 0;
  int inject_count [N_ECC_CLASS-1][2];

  initial foreach (inject_count[c, k]) inject_count[c][k] = 0;

  always @(posedge clk_proc) begin
    if (realign) realign_count++;
    if (clear_sweep) sweep_count++;
    for (int c = 0; c < N_ECC_CLASS - 1; c++)
      for (int k = 0; k < 2; k++)
        if (ecc_inject[c][k]) inject_count[c][k]++;
  end

  // RESET OBSERVERS
  int proc_resets = 0, link_r_resets = 0, link_l_resets = 0;

  always @(posedge rst_proc)   proc_resets++;
  always @(posedge rst_link_r) link_r_resets++;
  always @(posedge rst_link_l) link_l_resets++;

  // SPI MASTER, mode 0 at 10 MHz
  task automatic spi_frame(input logic [7:0] command, input logic [15:0] address,
                           input logic [31:0] data, output logic [31:0] read_data);
    logic [63:0] frame;
    int          bits;

    frame     = {command, address, command == SPI_READ ? 8'h00 : data[31:24], data[23:0], 8'h00};
    bits      = command == SPI_READ ? 64 : 56;
    read_data = '0;
    spi_cs_n  = 0;
    #100000;
    for (int i = 0; i < bits; i++) begin
      spi_mosi = frame[63 - i];
      #50000 spi_sclk = 1;
      if (i >= 32) read_data = {read_data[30:0], spi_miso};
      #50000 spi_sclk = 0;
    end
    #50000 spi_cs_n = 1;
    #200000;
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    spi_frame(SPI_WRITE, address, data, unused);
  endtask

  task automatic spi_read(input logic [15:0] address, output logic [31:0] data);
    spi_frame(SPI_READ, address, '0, data);
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    spi_read(address, value);
    check(value === expected, $sformatf("%s: read %h at %h, expected %h", what, value, address, expected));
  endtask

  task automatic wait_ns(input int ns);
    repeat (ns) #1000;
  endtask

  // EVENT STIMULUS
  task automatic pulse_events(input int index, input int count);
    repeat (count) begin
      @(posedge clk_proc) evt[index] <= 1'b1;
      @(posedge clk_proc) evt[index] <= 1'b0;
    end
  endtask

  task automatic pulse_framer(input int index, input int count);
    repeat (count) begin
      @(posedge clk_link_r) framer_evt[index] <= 1'b1;
      @(posedge clk_link_r) framer_evt[index] <= 1'b0;
      @(posedge clk_link_r);
    end
  endtask

  // CROSSING COUNTER RELATION
  // Record how long after bx takes a value bx_link takes the same value. Both counters are sampled
  // 1 ps after their own clock edges. An event control on the voted bx can fire when only its
  // copies or ph change, which in some builds recorded a second, later time for the same value.
  time         bx_change [4096];
  time         lag_min = 1_000_000, lag_max = 0;
  bit          measure_lag = 0;
  logic [11:0] bx_seen = '0, bx_link_seen = '0;

  always @(posedge clk_proc) begin
    #1;
    if (bx != bx_seen) bx_change[bx] = $time - 1;
    bx_seen = bx;
  end

  always @(posedge clk_link_r) begin
    #1;
    if (measure_lag && bx_link != bx_link_seen) begin
      time lag;
      lag = $time - 1 - bx_change[bx_link];
      if (lag < lag_min) lag_min = lag;
      if (lag > lag_max) lag_max = lag;
    end
    bx_link_seen = bx_link;
  end

  // FIRST ACCESS AFTER A RESET
  // Sweeps the start of a read so that its request meets the end of a soft reset, cycle by cycle.
  time request_fall;
  always @(negedge u_dut.request[0]) request_fall = $time;

  // The offset is -1 while the reset is still requested and 0 in the first cycle after it.
  task automatic reset_then_read(input int domain, input int delay_ns, output int offset, output logic [31:0] value);
    time rd_time;
    bit  during;
    spi_write(A_CONTROL, 32'(1 << domain));
    wait_ns(delay_ns);
    fork
      spi_read(A_BX_STATUS + 1, value);
      begin
        @(posedge u_dut.u_regs.rd_valid);
        rd_time = $time;
        #1 during = u_dut.request[0];
      end
    join
    offset = during ? -1 : int'((rd_time - request_fall) / 20000);
  endtask

  // Step number of an LFSR event count, counted from zero.
  function automatic logic [7:0] step_number(input logic [7:0] state);
    logic [7:0] walk = '0;
    for (int n = 0; n < 255; n++) begin
      if (walk == state) return 8'(n);
      walk = event_step(walk);
    end
    return '0;
  endfunction

  // Write a counter word directly into the RAM, keeping its event count in step. The write is
  // placed well after the sweep's own visit, so its write-back cannot overwrite it.
  task automatic saturate_word(input int index, input logic [31:0] count);
    logic [39:0] data;
    do @(negedge clk_proc); while (u_dut.u_proc.u_counters.sweep.pointer != 8'(index + 10));
    data      = {step_number(u_dut.u_proc.u_counters.events[index]), count};
    word_data = data;
    #1;
    u_dut.u_proc.u_counters.mem[index] = word_code;

  endtask

  logic [39:0] word_data;
  logic [46:0] word_code;

  ctrl_secded_enc #(.WIDTH(40)) u_word_enc (.data(word_data), .word(word_code));

  int enable_falls = 0;

  always @(negedge out_enable) enable_falls++;

  // SEQUENCE
  int          saturated;
  logic [31:0] value;
  int          offset;
  bit          seen_first_cycle;
  int          realign_before, sweep_before;

  initial begin
    // POWER-UP AND CLOCK MONITOR
    // A write that starts inside the power-on reset must be ignored, so the threshold keeps its default.
    spi_write(A_THRESHOLD, 32'd7);
    wait (u_dut.u_clk_mon.mon.state == 2'd2 || $time > 64'd1_000_000_000);
    check(u_dut.u_clk_mon.mon.state == 2'd2, "clock monitor reaches RUN after power-up");
    $display("monitor in RUN at %0t ns", $time / 1000);
    wait_ns(2000);
    check(realign_count == 1 && sweep_count == 1, $sformatf("recovery pulses: realign %0d sweep %0d", realign_count, sweep_count));

    // IDENTITY AND DEFAULTS
    expect_read(A_ID, ID_VALUE, "ID");
    expect_read(A_THRESHOLD, 32'd4, "threshold default");
    expect_read(A_CHI2_CUT, 32'd256, "chi2 default");
    expect_read(A_PRUNE_TOL, 32'd48, "prune default");
    expect_read(A_MATCH_WINDOW, 32'd256, "match default");
    expect_read(A_BX_LOAD, 32'h0000_0400, "bx load default");
    expect_read(A_LANE_MASK, 32'h0000_FFFF, "lane mask default");
    expect_read(A_SPY_ENABLE, 32'h0000_001F, "spy enable default");

    // WRITE AND READ BACK
    spi_write(A_THRESHOLD, 32'd4);
    spi_write(A_CHI2_CUT, 32'h0001_2345);
    spi_write(A_PRUNE_TOL, 32'h0000_0ABC);
    spi_write(A_MATCH_WINDOW, 32'h0000_0321);
    spi_write(A_LANE_MASK, 32'h0000_0003);
    spi_write(A_SPY_ENABLE, 32'h0000_0015);
    expect_read(A_THRESHOLD, 32'd4, "threshold");
    expect_read(A_CHI2_CUT, 32'h0000_2345, "chi2 cut, upper bits dropped");
    expect_read(A_PRUNE_TOL, 32'h0000_02BC, "prune tolerance, upper bits dropped");
    expect_read(A_MATCH_WINDOW, 32'h0000_0321, "match window");
    expect_read(A_LANE_MASK, 32'h0000_0003, "lane mask");
    check(cfg.threshold == 3'd4 && cfg.chi2_cut == 16'h2345 && cfg.prune_tol == 10'h2BC && cfg.match_window == 12'h321,
          "configuration reaches the processing clock");
    check(spy_enable == 5'h15, "spy enable reaches the processing clock");

    // CROSSING COUNTER LOAD AND OUTPUT ENABLE
    check(!out_enable, "output held while no lane is locked");
    @(negedge clk_proc) lane_locked = 16'h0003;
    wait_ns(500);
    check(12'(bx - fe_now) <= 12'd3, $sformatf("bx %0d loaded from lane 0 at count %0d", bx, fe_now));
    check(out_enable, "output enabled once the masked lanes agree");
    spi_read(A_BX_STATUS, value);
    check(value[18:16] == 3'b111, $sformatf("BX_STATUS %h", value));
    measure_lag = 1;
    wait_ns(5000);
    measure_lag = 0;
    check(u_dut.aligned, "link crossing counter aligned");
    check(lag_min >= 25000 && lag_max <= 42000, $sformatf("bx_link lag %0d to %0d ps", lag_min, lag_max));
    $display("bx_link follows bx by %0d to %0d ps", lag_min, lag_max);

    // A lane that leaves the agreement window disables the output.
    @(negedge clk_proc) force lane_fe_count[1] = fe_now - 12'd20;
    wait_ns(200);
    check(!out_enable, "output held when a masked lane disagrees");
    @(negedge clk_proc) release lane_fe_count[1];
    wait_ns(200);
    check(out_enable, "output enabled again");

    // A lane that changes in the second cycle at a difference of 6, with its valid held high as
    // the receiver holds it, keeps the output enabled. A count that stops disables it.
    @(negedge clk_proc) late_lane = 1;
    wait_ns(200);
    enable_falls = 0;
    wait_ns(2000);
    check(out_enable && enable_falls == 0, $sformatf("late lane agrees: output fell %0d times", enable_falls));
    @(negedge clk_proc) late_stopped = 1;
    wait_ns(200);
    check(!out_enable, "output held when a masked lane stops counting");
    @(negedge clk_proc) {late_lane, late_stopped} = 2'b00;
    wait_ns(200);
    check(out_enable, "output enabled again after the late lane");

    // LOCAL AND LANE STATUS THROUGH THE BRIDGE
    expect_read(A_LANE_STATUS, 32'h0003_0003, "lane status");
    spi_read(A_LANE_BASE + 5, value);
    check(value[6:0] == 7'd15 && value[8] == 1'b0, $sformatf("lane 5 status %h", value));
    expect_read(A_SPY_PTR + 2, 32'h0000_8123, "spy pointer");
    expect_read(A_SPY_SEG0 + 16'h0123, 32'h5EED_6123, "spy data");
    expect_read(A_STICKY, 32'h0, "no sticky flag after start-up, load and bridge reads");

    // EVENT COUNTERS
    fork
      pulse_events(5, 1000);
      pulse_events(CNT_CORR + 7, 250);
      pulse_framer(1, 300);
    join
    wait_ns(5000);
    expect_read(A_COUNTER + 5, 32'd1000, "lane 0 event 5 counter");
    expect_read(A_COUNTER + CNT_CORR + 7, 32'd250, "correlator event 7 counter");
    expect_read(A_COUNTER + CNT_FRAMER + 1, 32'd300, "framer event 1 counter");
    expect_read(A_COUNTER + 6, 32'd0, "idle counter");

    // A corrected single-bit error leaves the count intact.
    spi_write(A_ECC_INJECT, 32'h0000_1000);
    wait_ns(5000);
    expect_read(A_COUNTER + 5, 32'd1000, "counter after a single-bit upset");
    spi_read(A_PROC_STICKY, value);
    check(value[0], $sformatf("corrected counter word flagged, sticky %h", value));

    pulse_events(7, 3);
    wait_ns(5000);
    expect_read(A_COUNTER + 7, 32'd3, "small count");

    // Saturation: counter 9 is written close to the top, with its last seen event count.
    saturate_word(9, 32'hFFFF_FFF0);
    pulse_events(9, 40);
    wait_ns(5000);
    expect_read(A_COUNTER + 9, 32'hFFFF_FFFF, "saturated counter");

    // A double-bit upset makes one counter uncorrectable, which is then read as all ones.
    spi_write(A_ECC_INJECT, 32'h0000_2000);
    wait_ns(5000);
    spi_read(A_PROC_STICKY, value);
    check(value[1], $sformatf("uncorrectable counter word flagged, sticky %h", value));
    saturated = 0;
    for (int i = 0; i < N_COUNTER; i++)
      if (u_dut.u_proc.u_counters.mem[i][31:0] == 32'hFFFF_FFFF) saturated++;
    check(saturated == 2, $sformatf("%0d counters at all ones, expected the saturated one and the upset one", saturated));
    spi_write(A_CONTROL, 32'h0000_0080);

    // An upset in one copy of the configuration is outvoted and flagged.
    force u_dut.u_regs.u_live.g_copy[1].u_copy.tmr_q = '0;
    @(posedge clk_ctrl);
    @(negedge clk_ctrl);
    release u_dut.u_regs.u_live.g_copy[1].u_copy.tmr_q;
    wait_ns(2000);
    expect_read(A_THRESHOLD, 32'd4, "threshold after an upset copy");
    check(u_dut.u_regs.u_live.g_copy[1].u_copy.tmr_q == u_dut.u_regs.u_live.g_copy[0].u_copy.tmr_q,
          "upset copy reloaded from the vote");
    check(cfg.threshold == 3'd4, "processing configuration unchanged by an upset copy");
    spi_read(A_STICKY, value);
    check(value[2], $sformatf("copy disagreement flagged, sticky %h", value));
    spi_write(A_STICKY, 32'h4);

    spi_write(A_CONTROL, 32'h0000_0020);
    wait_ns(5000);
    expect_read(A_COUNTER + 5, 32'd0, "counter after clear");
    expect_read(A_COUNTER + CNT_FRAMER + 1, 32'd0, "framer counter after clear");

    // PROJECTION TABLE
    spi_write(A_TBL_ADDR, 32'd77);
    spi_write(A_TBL_DATA, 32'h1111_2222);
    spi_write(A_TBL_DATA + 1, 32'h3333_4444);
    spi_write(A_TBL_DATA + 2, 32'h5555_6666);
    spi_write(A_TBL_DATA + 3, 32'h0000_7777);
    spi_write(A_TBL_CMD, 32'd1);
    spi_write(A_TBL_DATA, 32'h0);
    spi_write(A_TBL_DATA + 3, 32'h0);
    check(table_mem[77] == 112'h7777_5555_6666_3333_4444_1111_2222, "table write");
    spi_write(A_TBL_CMD, 32'd2);
    expect_read(A_TBL_DATA, 32'h1111_2222, "table read superlayer 0, word 0");
    expect_read(A_TBL_DATA + 3, 32'h0000_7777, "table read superlayer 0, word 3");
    spi_write(A_TBL_CMD, 32'd3);
    expect_read(A_TBL_DATA + 1, ~32'h3333_4444, "table read superlayer 1, word 1");

    // ECC INJECTION PULSES
    spi_write(A_ECC_INJECT, 32'h0000_0009);
    wait_ns(1000);
    check(inject_count[0][0] == 1 && inject_count[1][1] == 1 && inject_count[0][1] == 0,
          "ECC injection: lanes single, vote double");

    // RESET OF EACH DOMAIN ALONE
    for (int d = 0; d < 3; d++) begin
      int count_before [3];
      int sweeps_before;
      count_before  = '{proc_resets, link_r_resets, link_l_resets};
      sweeps_before = sweep_count;
      spi_write(A_CONTROL, 32'(1 << d));
      wait_ns(8000);
      check(proc_resets - count_before[0] == int'(d == 0) && link_r_resets - count_before[1] == int'(d == 1)
            && link_l_resets - count_before[2] == int'(d == 2), $sformatf("soft reset %0d touches only its own domain", d));
      check(cfg.threshold == 3'd4, $sformatf("configuration back after soft reset %0d", d));
      check(sweep_count - sweeps_before == int'(d == 0), $sformatf("histogram sweep after soft reset %0d", d));
      wait_ns(2000);
      check(out_enable, $sformatf("output enabled again after soft reset %0d", d));
      check(u_dut.aligned, $sformatf("link counter aligned after soft reset %0d", d));
    end

    // A realign written together with a processing reset is lost and flagged.
    realign_before = realign_count;
    spi_write(A_CONTROL, 32'h0000_0009);
    wait_ns(8000);
    check(realign_count == realign_before, "realign lost under a processing reset");
    spi_read(A_STICKY, value);
    check(value[1], "lost transfer flagged");
    spi_write(A_STICKY, 32'h2);

    // FIRST ACCESS AFTER A PROCESSING RESET
    seen_first_cycle = 0;
    for (int delay = 2200; delay <= 2700; delay += 20) begin
      reset_then_read(0, delay, offset, value);
      if (offset >= 0) begin
        check(value == 32'h0003_0003 || value == 32'h0000_0003 || value == 32'h0,
              $sformatf("read %0d cycles after reset: %h", offset, value));
        $display("read started %0d ns after the reset write: offset %0d cycles, data %h", delay, offset, value);
        if (offset == 0) begin
          seen_first_cycle = 1;
          check(value[15:0] == 16'h0003, $sformatf("read in the first cycle after reset: %h", value));
        end
      end else begin
        check(value == 32'h0, $sformatf("read during reset returns zero: %h", value));
      end
    end
    check(seen_first_cycle, "a read met the first cycle after the reset");
    spi_read(A_STICKY, value);
    check(value[1], "a refused access is flagged");
    spi_write(A_STICKY, 32'h2);

    // CLOCK LOSS AND RETURN
    // The front-end clock stays off after the return, so the counter then loads without a mark.
    realign_before = realign_count;
    sweep_before   = sweep_count;
    clocks_on = 0;
    fe_on     = 0;
    lock_r    = 0;
    wait_ns(50_000);
    check(u_dut.u_clk_mon.mon.state == 2'd0, "clock loss detected");
    check(rst_proc && rst_link_r && rst_link_l, "fast domains held in reset while the clock is lost");
    check(status_pins[0] == 1'b0, "status pin reports the loss");
    expect_read(A_ID, ID_VALUE, "control answers while the clock is lost");
    spi_read(A_BX_STATUS, value);
    check(value == 32'h0, "a processing register read is refused while the clock is lost");
    clocks_on = 1;
    lock_r    = 1;
    wait (u_dut.u_clk_mon.mon.state == 2'd2 || $time > 64'd3_000_000_000);
    wait_ns(3000);
    check(u_dut.u_clk_mon.mon.state == 2'd2, "clock monitor back in RUN");
    check(realign_count == realign_before + 1 && sweep_count == sweep_before + 1,
          "one realign and one sweep after the clock returns");
    check(out_enable, "output enabled after the clock returns");
    check(u_dut.u_proc.mark_absent && u_dut.u_proc.count.loaded, "counter loaded without a mark");
    spi_read(A_STICKY, value);
    check(value[0], "clock loss flagged");

    // A lock lost again while the good windows are counted is flagged as well.
    spi_write(A_STICKY, 32'h1);
    clocks_on = 0;
    lock_r    = 0;
    wait_ns(50_000);
    clocks_on = 1;
    lock_r    = 1;
    wait_ns(50_000);
    check(u_dut.u_clk_mon.mon.state == 2'd0 && u_dut.u_clk_mon.mon.good != '0, "good windows counted after a return");
    spi_write(A_STICKY, 32'hF);
    spi_read(A_STICKY, value);
    check(value[0] == 1'b0, $sformatf("STICKY %h cleared while the good windows are counted", value));
    lock_r = 0;
    wait_ns(2000);
    lock_r = 1;
    spi_read(A_STICKY, value);
    check(value[0], "lock loss during the good windows flagged");

    // RECONFIGURATION NEEDS THE KEY
    spi_write(A_CONTROL, 32'h0000_0100);
    check(reconfig_n, "reconfiguration ignored without the key");
    spi_write(A_CONTROL, {RELOAD_KEY, 16'h0100});
    check(!reconfig_n, "reconfiguration requested with the key");

    if (failures == 0) $display("PASS tb_ctrl");
    else               $display("FAIL tb_ctrl: %0d failures", failures);
    $finish;
  end

  initial begin
    #(64'd8_000_000_000);
    $display("FAIL tb_ctrl: time-out");
    $finish;
  end

endmodule
