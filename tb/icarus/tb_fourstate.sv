`timescale 1ps/1ps

module tb_fourstate;

  // TIMING, in ps
  localparam int  CROSSING   = 25000;
  localparam int  START      = 100000;   // first rising edge of the timing pair
  localparam int  OSC_LOW    = 10000;    // 20001 ps period, 50 ppm off 50 MHz
  localparam int  OSC_HIGH   = 10001;
  localparam int  OSC_PHASE  = 3777;
  localparam int  SETTLE     = 4;        // crossings between the last reset release and the check

  // RUN LENGTH, plusargs
  int release_limit; // crossing by which the fast-domain resets must be released
  int check_span;    // crossings checked after the window opens
  int force_at;      // crossing of the planted X, -1 for none

  // BOARD
  logic        clk_bx = 1'b0;
  logic        clk_osc = 1'b0;
  logic [15:0] lane_in = '0;
  logic [7:0]  lane_out;
  logic        clk_out;
  logic [3:0]  fe_clk;
  logic        spi_miso;
  logic [3:0]  status;
  logic        reconfig_n;

  dtt_top u_dut (
    .clk_bx_i     (clk_bx),
    .lane_i       (lane_in),
    .lane_o       (lane_out),
    .clk_o        (clk_out),
    .fe_clk_o     (fe_clk),
    .clk_osc_i    (clk_osc),
    .spi_sclk_i   (1'b0),
    .spi_cs_n_i   (1'b1),
    .spi_mosi_i   (1'b0),
    .spi_miso_o   (spi_miso),
    .status_o     (status),
    .reconfig_n_o (reconfig_n)
  );

  // CLOCKS
  initial begin
    #(START);
    forever begin
      clk_bx = 1'b1;
      #(CROSSING / 2);
      clk_bx = 1'b0;
      #(CROSSING / 2);
    end
  end

  initial begin
    #(OSC_PHASE);
    forever begin
      clk_osc = 1'b1;
      #(OSC_HIGH);
      clk_osc = 1'b0;
      #(OSC_LOW);
    end
  end

  // IDLE LANES
  // Every lane sends the idle word of its own count, low count on even crossings,
  // and bit i starts round(i * 25000 / 12) ps into the crossing.
  int crossing = 0;

  function automatic logic [11:0] idle_word(input int count);
    logic [11:0] value;

    value = 12'(count);
    return value[0] ? {2'b01, 4'b1101, value[11:6]} : {2'b00, 4'b1101, value[5:0]};
  endfunction

  function automatic int bit_start(input int bit_index);
    return (bit_index * CROSSING + 6) / 12;
  endfunction

  initial begin
    logic [11:0] word;

    #(START);
    forever begin
      word = idle_word(crossing);
      for (int bit_index = 0; bit_index < 12; bit_index++) begin
        lane_in = {16{word[11 - bit_index]}};
        #(bit_start(bit_index + 1) - bit_start(bit_index));
      end
      crossing++;
    end
  end

  // CHECKED OUTPUTS
  // Every output port. The data lanes carry no deliberate pattern in this run, because
  // every frame is empty, so they are checked as well.
  localparam int N_OUT = 6;

  function automatic string out_name(input int index);
    case (index)
      0:       return "status_o";
      1:       return "reconfig_n_o";
      2:       return "spi_miso_o";
      3:       return "fe_clk_o";
      4:       return "clk_o";
      default: return "lane_o";
    endcase
  endfunction

  // A reduction XOR is X when any bit is X or Z.
  function automatic logic unknown(input int index);
    case (index)
      0:       return ^status === 1'bx;
      1:       return ^reconfig_n === 1'bx;
      2:       return ^spi_miso === 1'bx;
      3:       return ^fe_clk === 1'bx;
      4:       return ^clk_out === 1'bx;
      default: return ^lane_out === 1'bx;
    endcase
  endfunction

  time last_unknown [N_OUT];
  time first_known  [N_OUT];

  initial for (int i = 0; i < N_OUT; i++) begin
    last_unknown[i] = 0;
    first_known[i]  = 0;
  end

  // The outputs are sampled at every change and at every 1 ns, so that a value that
  // stays X from time zero is seen as well.
  logic sample_tick = 1'b0;
  always #1000 sample_tick = !sample_tick;

  logic checking = 1'b0;
  int   failures = 0;

  always @(status or reconfig_n or spi_miso or fe_clk or clk_out or lane_out or sample_tick) begin
    for (int i = 0; i < N_OUT; i++) begin
      if (unknown(i)) begin
        last_unknown[i] = $time;
        first_known[i]  = 0;
        if (checking) begin
          failures++;
          if (failures <= 20)
            $display("X/Z on %s at %0t ps (crossing %0d): status %b reconfig_n %b spi_miso %b fe_clk %b clk_o %b lane_o %b",
                     out_name(i), $time, crossing, status, reconfig_n, spi_miso, fe_clk, clk_out, lane_out);
        end
      end else if (first_known[i] == 0) begin
        first_known[i] = $time;
      end
    end
  end

  // POWER-UP SHORTCUT
  // The clock monitor releases the fast domains after 16 good windows of 1024 control
  // cycles. Unless +full_powerup is given, all three copies of its state are moved on to
  // the release wait after the first good window, as the sixteenth would do, which skips
  // 300 us of identical idle windows. The state is {state, good, wait_count}, and the
  // good count wraps to zero on that step.
  localparam logic [13:0] MON_RELEASE_STATE = {2'd1, 5'd0, 7'd0};

  initial if (!$test$plusargs("full_powerup")) begin
    wait (u_dut.u_ctrl.u_clk_mon.mon[11:7] === 5'd1);
    @(negedge clk_osc);
    u_dut.u_ctrl.u_clk_mon.u_state.\g_copy[0].u_copy .tmr_q = MON_RELEASE_STATE;
    u_dut.u_ctrl.u_clk_mon.u_state.\g_copy[1].u_copy .tmr_q = MON_RELEASE_STATE;
    u_dut.u_ctrl.u_clk_mon.u_state.\g_copy[2].u_copy .tmr_q = MON_RELEASE_STATE;
    $display("clock monitor moved to the release wait at %0t ps", $time);
  end

  // RESET AND LOCK MILESTONES
  time proc_release = 0, link_r_release = 0, link_l_release = 0, all_locked = 0, enabled = 0;

  always @(negedge u_dut.rst_proc)   proc_release   = $time;
  always @(negedge u_dut.rst_link_r) link_r_release = $time;
  always @(negedge u_dut.rst_link_l) link_l_release = $time;
  always @(u_dut.lane_locked) if (u_dut.lane_locked === '1 && all_locked == 0) all_locked = $time;
  always @(posedge u_dut.out_enable) if (enabled == 0) enabled = $time;

  // PROGRESS, every 500 crossings
  always @(crossing)
    if (crossing % 500 == 0) begin
      $display("crossing %0d", crossing);
      $fflush;
    end

  // RUN
  int window_start;

  initial begin
    if (!$value$plusargs("release_limit=%d", release_limit)) release_limit = 3000;
    if (!$value$plusargs("check_span=%d", check_span)) check_span = 1000;
    if (!$value$plusargs("force_at=%d", force_at))     force_at   = -1;

    // The window opens SETTLE crossings after the last of the three fast-domain resets
    // is released, and the run ends check_span crossings later.
    wait (crossing > 0 && u_dut.rst_proc === 1'b0 && u_dut.rst_link_r === 1'b0 && u_dut.rst_link_l === 1'b0
          || crossing >= release_limit);
    if (crossing >= release_limit) begin
      $display("FAIL fourstate: the fast-domain resets were not all released by crossing %0d", release_limit);
      $display("  rst_proc %b rst_link_r %b rst_link_l %b, PLL lock %b %b", u_dut.rst_proc, u_dut.rst_link_r,
               u_dut.rst_link_l, u_dut.lock_r, u_dut.lock_l);
      $finish;
    end
    window_start = crossing + SETTLE;
    wait (crossing == window_start);
    $display("check window opens at crossing %0d, %0t ps", crossing, $time);
    for (int i = 0; i < N_OUT; i++)
      if (unknown(i)) begin
        failures++;
        $display("X/Z on %s at %0t ps (crossing %0d), window start", out_name(i), $time, crossing);
      end
    checking = 1'b1;

    if (force_at >= 0) begin
      wait (crossing == window_start + force_at);
      $display("planting an X on status_o[2] at crossing %0d", crossing);
      force u_dut.status_o[2] = 1'bx;
      #(CROSSING);
      release u_dut.status_o[2];
    end

    wait (crossing == window_start + check_span);
    checking = 1'b0;

    $display("resets released: processing %0t ps, right link %0t ps, left link %0t ps", proc_release,
             link_r_release, link_l_release);
    $display("all 16 lanes locked: %0t ps, output enabled: %0t ps (0 for never)", all_locked, enabled);
    for (int i = 0; i < N_OUT; i++)
      $display("%-13s last X/Z %0t ps, known since %0t ps", out_name(i), last_unknown[i], first_known[i]);
    if (failures == 0)
      $display("PASS fourstate: no X or Z on any checked output over crossings %0d to %0d", window_start,
               window_start + check_span);
    else
      $display("FAIL fourstate: %0d X/Z samples on checked outputs over crossings %0d to %0d", failures,
               window_start, window_start + check_span);
    $finish;
  end

endmodule
