`timescale 1ps/1ps
// Unit testbench of the lane receiver with a jittered serial source and a closed-eye region.
module link_rx_tb;
  import dtt_pkg::*;

  localparam int    LANE      = 5;
  localparam longint CROSSING = 25000;        // ps
  localparam int    COUNT0    = 4000;         // front-end count of crossing 0, wraps early

  // SETTINGS
  string  test_name;
  int     seed;
  longint channel_ps;            // lane delay after the front end
  int     jitter_ps;             // peak to peak, uniform around every edge
  int     closed_ps;             // width of the region around an edge where the pin is random

  // CLOCKS AND RESETS
  logic eclk = 0, sclk = 0, clk_proc = 0;
  logic rst_link = 1, rst_proc = 1;
  logic pad = 0;

  // Edges of the 240 MHz clock lie on the bit grid, 12 bits per crossing.
  initial begin
    for (longint n = 1; ; n++) begin
      #((n * CROSSING / 12) - $time);
      eclk = ~eclk;
      if (n % 2 == 1) sclk = ~sclk;
    end
  end

  initial begin
    #1000;
    forever begin
      #6250 clk_proc = 1;
      #6250 clk_proc = 0;
    end
  end

  // DUT
  logic        hit_valid, hit_pop;
  hit_t        hit;
  logic        realign = 0;
  logic        locked;
  logic [11:0] fe_count;
  logic        fe_count_valid;
  logic [6:0]  tap;
  logic [7:0]  evt;
  logic [1:0]  ecc_inject = 0;
  logic [11:0] bx = 0;
  logic        ph = 0;

  link_rx #(.LANE(LANE)) dut (
    .pad_i          (pad),
    .eclk           (eclk),
    .sclk           (sclk),
    .rst_link_tmr   ({3{rst_link}}),
    .rst_link       (rst_link),
    .clk_proc       (clk_proc),
    .rst_proc_tmr   ({3{rst_proc}}),
    .rst_proc       (rst_proc),
    .bx             (bx),
    .ph             (ph),
    .hit_valid      (hit_valid),
    .hit            (hit),
    .hit_pop        (hit_pop),
    .realign        (realign),
    .locked         (locked),
    .fe_count       (fe_count),
    .fe_count_valid (fe_count_valid),
    .tap            (tap),
    .evt            (evt),
    .ecc_inject     (ecc_inject)
  );

  // FRONT END
  logic [11:0] tx_word [longint];   // words other than idle, by crossing
  longint      tx_time [longint];   // nominal end of each hit's tail on the pin
  hit_t        expected [$];
  bit          optional [hit_t];    // sent where a loss is allowed, so correct if received
  longint      expected_end [$];

  function automatic logic [11:0] fe_count_of(longint n);
    return 12'((n + COUNT0) % 4096);
  endfunction

  function automatic logic [11:0] word_of(longint n);
    logic [11:0] count;

    if (tx_word.exists(n)) return tx_word[n];
    count = fe_count_of(n);
    return count[0] ? {2'b01, 4'b1101, count[11:6]} : {2'b00, 4'b1101, count[5:0]};
  endfunction

  function automatic longint now();
    return longint'($time);
  endfunction

  function automatic longint now_crossing();
    return (now() - channel_ps) / CROSSING;
  endfunction

  // Hit with head in crossing n and stamp offset back from the head's count.
  task automatic send_hit(longint n, int column, int fine, int offset, bit expect_it = 1);
    logic [11:0] start, stamp;
    logic [9:0]  head_payload, tail_payload;
    hit_t        h;

    start = fe_count_of(n);
    stamp = start - 12'(offset);
    head_payload = {5'(column), stamp[8:4]};
    tail_payload = {stamp[3:0], 5'(fine), 1'b0};
    tail_payload[0] = ^{head_payload, tail_payload};
    tx_word[n]     = {2'b10, head_payload};
    tx_word[n + 1] = {2'b11, tail_payload};

    h.layer  = 2'((LANE % 8) / 2);
    h.column = {1'(LANE % 2), 5'(column)};
    h.stamp  = stamp;
    h.fine   = 5'(fine);
    h.start  = stamp + 12'((offset > 127) ? 127 : offset);
    if (expect_it) begin
      expected.push_back(h);
      expected_end.push_back((n + 2) * CROSSING + channel_ps);
    end else begin
      optional[h] = 1'b1;
    end
  endtask

  // SERIAL SOURCE
  int unsigned rng;

  function automatic int rand_range(int low, int high);
    rng = rng * 1103515245 + 12345;
    return low + int'((rng >> 8) % unsigned'(high - low + 1));
  endfunction

  initial begin
    longint bit_index, edge_time;
    logic [11:0] word;
    logic value;

    #10;
    bit_index = 0;
    forever begin
      word = word_of(bit_index / 12);
      value = word[11 - (bit_index % 12)];
      edge_time = bit_index * CROSSING / 12 + channel_ps + rand_range(-jitter_ps / 2, jitter_ps / 2);
      if (edge_time - closed_ps / 2 > now()) #(edge_time - closed_ps / 2 - now());
      while (now() < edge_time + closed_ps / 2) begin
        pad = rand_range(0, 1) == 1;
        #40;
      end
      pad = value;
      bit_index++;
    end
  end

  // CHECKS
  int errors = 0;
  int received = 0;
  int event_count [8];
  int sweeps = 0;
  int pop_percent = 100;
  bit ignore_hits = 0;           // set while hits may be lost or stale, for example across a reset
  bit allow_loss = 0;            // hits may be missing, but those received must be expected ones
  bit allow_wrong = 0;           // and wrong hits are only counted
  int lost = 0;
  int wrong = 0;
  int rescued = 0;               // hits received from a stretch where loss was allowed
  longint latency_min = 1 << 40, latency_max = 0;

  task automatic fail(string message);
    errors++;
    $display("FAIL %s at %0t ps: %s", test_name, $time, message);
  endtask

  always @(posedge clk_proc) hit_pop <= rand_range(1, 100) <= pop_percent;

  always @(posedge clk_proc) begin
    if (!rst_proc) begin
      for (int i = 0; i < 8; i++) if (evt[i]) event_count[i]++;
      if (hit_valid && hit_pop && !ignore_hits) begin
        received++;
        if (optional.exists(hit)) begin
          optional.delete(hit);
          rescued++;
        end else if (expected.size() == 0) begin
          fail($sformatf("unexpected hit %p", hit));
        end else begin
          // A hit that matches none of the next 64 expected is wrong and leaves the queue alone.
          int position;

          position = 0;
          if (allow_loss)
            while (position < 64 && position < expected.size() && hit !== expected[position]) position++;
          if (allow_loss && position < 64 && position < expected.size()) begin
            repeat (position) begin
              if (trace) $display("%0t ps: lost %p", $time, expected[0]);
              void'(expected.pop_front());
              void'(expected_end.pop_front());
              lost++;
            end
          end else if (allow_loss) begin
            wrong++;
          end
          if (hit !== expected[0]) begin
            if (!allow_wrong) fail($sformatf("hit %p, expected %p", hit, expected[0]));
          end else begin
            if (now() - expected_end[0] < latency_min) latency_min = now() - expected_end[0];
            if (now() - expected_end[0] > latency_max) latency_max = now() - expected_end[0];
          end
          if (hit === expected[0] || !allow_loss) begin
            void'(expected.pop_front());
            void'(expected_end.pop_front());
          end
        end
      end
    end
  end

  // Sweeps are counted from the alignment state so that reloads and sweeps can be told apart.
  logic [3:0] align_state_last = 4'hf;

  always @(posedge sclk) begin
    if (!rst_link && dut.u_align.state_q == 4'd0 && align_state_last != 4'd0) sweeps++;
    align_state_last <= rst_link ? 4'hf : dut.u_align.state_q;
  end

  // Alignment trace with +trace
  bit trace = 0;

  always @(posedge sclk)
    if (trace && dut.u_align.state_q != align_state_last)
      $display("%0t ps: state %0d tap %0d cell %0d slip %0d phase %0d best %0d+%0d", $time, dut.u_align.state_q,
               dut.u_align.tap_q, dut.u_delay.tap, dut.u_align.slip_q, dut.u_align.phase_q, dut.u_align.best_start,
               dut.u_align.best_length);

  logic [2:0] track_last = 0;

  always @(posedge sclk) begin
    if (trace && dut.u_align.track_q != track_last)
      $display("%0t ps: track %0d side %0d tap %0d cell %0d", $time, dut.u_align.track_q, dut.u_align.side_q,
               dut.u_align.tap_q, dut.u_delay.tap);
    if (trace && dut.u_align.check_strobe && dut.u_align.state_q == 4'd8
        && (dut.u_align.word_error || dut.u_align.count_error))
      $display("%0t ps: word error %h track %0d cell %0d", $time, dut.u_align.check_word, dut.u_align.track_q,
               dut.u_delay.tap);
    track_last <= dut.u_align.track_q;
  end

  always @(posedge clk_proc)
    if (trace && evt != 0) $display("%0t ps: events %b%s", $time, evt, rst_proc ? " in reset" : "");

  // fe_count against the crossing whose word has just left the pin
  longint count_lag_min = 1 << 40, count_lag_max = 0;
  logic [11:0] fe_count_last = 0;

  always @(posedge clk_proc) begin
    if (fe_count_valid && fe_count != fe_count_last) begin
      longint n, lag;
      n = (longint'(fe_count) - COUNT0 + 4096) % 4096;
      while ((n + 4096 + 1) * CROSSING + channel_ps <= now()) n += 4096;
      lag = now() - ((n + 1) * CROSSING + channel_ps);
      if (lag < count_lag_min) count_lag_min = lag;
      if (lag > count_lag_max) count_lag_max = lag;
      if (lag < 0 || lag > 4 * CROSSING) fail($sformatf("fe_count %0d lags by %0d ps", fe_count, lag));
    end
    fe_count_last <= fe_count;
  end

  // STEPS
  task automatic wait_crossings(longint count);
    #(count * CROSSING);
  endtask

  task automatic wait_lock(longint limit_us);
    longint deadline;

    deadline = now() + limit_us * 1000000;
    while (!(locked && fe_count_valid) && now() < deadline) @(posedge clk_proc);
    if (!locked) fail($sformatf("no lock within %0d us", limit_us));
  endtask

  // Full-lane bursts of 1 to 8 hits back to back (at most 16 crossings), each followed by 1 to 4
  // idle crossings.
  task automatic burst_train(int count, bit expect_it = 1);
    longint n;
    int     sent, length;

    n = now_crossing() + 4;
    sent = 0;
    while (sent < count) begin
      length = rand_range(1, 8);
      for (int i = 0; i < length && sent < count; i++) begin
        send_hit(n, rand_range(0, 31), rand_range(0, 31), rand_range(0, 6), expect_it);
        n += 2;
        sent++;
      end
      n += rand_range(1, 4);
    end
    wait_crossings(n - now_crossing() + 8);
  endtask

  // Random hits, one every 2 to 5 crossings, starting a few crossings ahead of the pin.
  task automatic hit_train(int count, bit expect_it = 1);
    longint n;

    n = now_crossing() + 4;
    for (int i = 0; i < count; i++) begin
      send_hit(n, rand_range(0, 31), rand_range(0, 31), rand_range(0, 6), expect_it);
      n += rand_range(2, 5);
    end
    wait_crossings(n - now_crossing() + 8);
  endtask

  task automatic drain();
    wait_crossings(12);
    if (expected.size() != 0) fail($sformatf("%0d hits not received", expected.size()));
    expected.delete();
    expected_end.delete();
  endtask

  task automatic wait_track_centre();
    while (dut.u_align.track_q != 3'd0) @(posedge sclk);
    @(posedge sclk);
  endtask

  task automatic inject(logic [1:0] request);
    @(posedge clk_proc) ecc_inject <= request;
    @(posedge clk_proc) ecc_inject <= 2'b00;
  endtask

  task automatic clear_events();
    foreach (event_count[i]) event_count[i] = 0;
  endtask

  task automatic expect_events(int type_errors, int parity_errors, int corrected,
                               int uncorrectable, int realigns, int overflows);
    int want [8];

    want = '{type_errors, parity_errors, corrected, uncorrectable, realigns, 0, overflows, -1};
    for (int i = 0; i < 7; i++)
      if (event_count[i] != want[i]) fail($sformatf("event %0d seen %0d times, expected %0d", i, event_count[i], want[i]));
  endtask

  // Distance of the sampling point from the middle of the bit, for the delay cell's tap. Every
  // ECLK edge samples the pin as it was one cell delay earlier.
  function automatic int centre_error_ps(int cell_tap);
    real bit_ps, offset;

    bit_ps = real'(CROSSING) / 12.0;
    offset = -(real'(cell_tap) * 25.0) - real'(channel_ps);
    offset = offset - bit_ps * $floor(offset / bit_ps);
    return int'(offset - bit_ps / 2.0);
  endfunction

  // The cell leaves the voted tap during probes, so the voted tap is the sampling point. A channel
  // without jitter or closed region fails no tap, and its sampling point must only keep 7 taps
  // (175 ps) from the edge.
  task automatic check_centre();
    int error_ps, limit_ps;

    error_ps = centre_error_ps(dut.u_align.tap_q);
    limit_ps = (closed_ps == 0 && jitter_ps == 0) ? CROSSING / 24 - 175 : 100;
    $display("%s: sampling %0d ps from the middle of the bit", test_name, error_ps);
    if (error_ps > limit_ps || error_ps < -limit_ps) fail($sformatf("sampling %0d ps off centre", error_ps));
  endtask

  // Phase wander after lock, a triangle of one bit peak to peak at drift_ppm, or a ramp that
  // stops after drift_limit ps
  int     drift_ppm = 0;
  int     drift_ppm_setting;
  longint drift_start = 0;
  longint channel_base = 0;
  longint drift_limit = 0;
  int     drift_sign = 1;

  initial
    forever begin
      #5000;
      if (drift_ppm != 0 && drift_start != 0) begin
        longint travel, position;

        travel   = longint'(real'(drift_ppm) * 1.0e-6 * real'(now() - drift_start));
        position = travel % (2 * CROSSING / 12);
        if (drift_limit != 0) position = (travel < drift_limit) ? travel : drift_limit;
        else if (position >= CROSSING / 12) position = 2 * CROSSING / 12 - position;
        channel_ps = channel_base + drift_sign * position;
      end
    end

  // TESTS
  task automatic test_lock();
    int received_before;

    wait_lock(1500);
    $display("%s: locked at %0t ps, tap %0d, slip %0d, phase %0d", test_name, $time, tap,
             dut.u_align.slip_q, dut.u_align.phase_q);
    check_centre();
    clear_events();
    received_before = received;
    pop_percent = 60;
    hit_train(200);
    drain();
    expect_events(0, 0, 0, 0, 0, 0);
    if (event_count[7] != 200) fail($sformatf("%0d hits counted, expected 200", event_count[7]));
    if (received - received_before != 200) fail($sformatf("%0d hits received, expected 200", received - received_before));
    if (sweeps != 1) fail($sformatf("%0d sweeps, expected only the first", sweeps));
  endtask

  task automatic test_stamps();
    longint n;
    int offsets [12] = '{0, 1, 5, 15, 16, 17, 127, 128, 255, 256, 300, 511};

    wait_lock(1500);
    clear_events();
    n = now_crossing() + 4;
    foreach (offsets[i]) begin
      send_hit(n, i, 31 - i, offsets[i]);
      n += 3;
    end
    wait_crossings(n - now_crossing() + 8);
    drain();
    expect_events(0, 0, 0, 0, 0, 0);
  endtask

  task automatic test_type_error();
    longint n;

    wait_lock(1500);
    clear_events();
    hit_train(20);
    n = now_crossing() + 4;
    tx_word[n] = {2'b11, 10'b0000000000};          // tail without its head
    send_hit(n + 3, 7, 9, 2);
    send_hit(n + 6, 8, 10, 2, 0);
    tx_word[n + 7] ^= 12'h001;                     // parity error on the second hit
    send_hit(n + 9, 9, 11, 2);
    wait_crossings(20);
    hit_train(20);
    drain();
    expect_events(1, 1, 0, 0, 0, 0);
    if (sweeps != 1) fail($sformatf("%0d sweeps, expected only the first", sweeps));
  endtask

  task automatic test_burst();
    wait_lock(1500);
    clear_events();
    hit_train(20);
    drain();

    // Half a bit step in the channel puts the sampling point on the data edges.
    channel_ps += CROSSING / 24;
    hit_train(30, 0);
    wait_lock(1500);
    expected.delete();
    expected_end.delete();
    wait_crossings(20);
    $display("%s: relocked at %0t ps, tap %0d", test_name, $time, tap);
    check_centre();
    clear_events();
    hit_train(50);
    drain();
    expect_events(0, 0, 0, 0, 0, 0);
    if (sweeps != 2) fail($sformatf("%0d sweeps, expected the first and one more", sweeps));
  endtask

  task automatic test_tap_upset();
    logic [6:0] voted;

    wait_lock(1500);
    clear_events();
    voted = tap;

    // One fabric copy wrong for a while, the vote hides it
    force dut.u_align.u_tap.g_copy[1].u_copy.tmr_q = voted ^ 7'h40;
    hit_train(20);
    release dut.u_align.u_tap.g_copy[1].u_copy.tmr_q;
    hit_train(10);
    drain();
    expect_events(0, 0, 0, 0, 0, 0);
    if (tap != voted) fail("voted tap moved");

    // Bit 6 of the delay cell counter, which is not triplicated
    dut.u_delay.tap = dut.u_delay.tap ^ 64;
    hit_train(30, 0);
    wait_lock(500);
    expected.delete();
    expected_end.delete();
    wait_crossings(20);
    wait_track_centre();
    if (dut.u_delay.tap != int'(voted)) fail($sformatf("delay cell at tap %0d, voted %0d", dut.u_delay.tap, voted));
    if (event_count[4] != 1) fail($sformatf("%0d realigns, expected one reload", event_count[4]));
    clear_events();
    hit_train(30);
    drain();
    expect_events(0, 0, 0, 0, 0, 0);
    if (sweeps != 1) fail($sformatf("%0d sweeps, expected only the first", sweeps));
  endtask

  task automatic test_ecc();
    longint n;

    wait_lock(1500);
    clear_events();
    inject(2'b01);
    wait_crossings(4);
    n = now_crossing() + 4;
    send_hit(n, 3, 4, 1);
    wait_crossings(12);
    inject(2'b10);
    wait_crossings(4);
    n = now_crossing() + 4;
    send_hit(n, 5, 6, 1, 0);
    wait_crossings(12);
    hit_train(20);
    drain();
    expect_events(0, 0, 1, 1, 0, 0);
  endtask

  // With nothing popped the FIFO and the read stages fill, later hits overflow, and the ones
  // taken still come out in order once popping resumes.
  task automatic test_overflow();
    wait_lock(1500);
    clear_events();
    pop_percent = 0;
    hit_train(530);
    pop_percent = 100;
    wait_crossings(600);
    $display("%s: %0d hits received, %0d dropped, %0d overflow events", test_name, received,
             expected.size(), event_count[6]);
    if (event_count[6] == 0) fail("no overflow");
    if (expected.size() != event_count[6])
      fail($sformatf("%0d hits missing, %0d overflow events", expected.size(), event_count[6]));
    if (received < 512) fail("FIFO held fewer than 512 hits");
    expected.delete();
    expected_end.delete();
    clear_events();
    hit_train(20);
    drain();
    expect_events(0, 0, 0, 0, 0, 0);
  endtask

  // Phase wander after lock under full-lane bursts. Every hit must arrive and be right, with no
  // realign. Losses are counted rather than stopping at the first, so the report shows them all.
  int shifts = 0;
  int probes = 0;
  int margin_min = 1 << 20;

  always @(posedge sclk)
    if (!rst_link && dut.u_align.state_q == 4'd8) begin
      if (dut.u_align.track_q == 3'd5 && dut.u_align.track_d != 3'd5) shifts++;
      if (dut.u_align.track_q == 3'd2 && dut.u_align.track_d != 3'd2) probes++;
    end

  // Distance of the voted tap from the nearest edge of the open eye, with the testbench's
  // closed region and jitter, in ps.
  always @(posedge clk_proc)
    if (drift_start != 0 && locked && dut.u_align.state_q == 4'd8) begin
      int error_ps, margin;

      error_ps = centre_error_ps(dut.u_align.tap_q);
      margin = int'(real'(CROSSING) / 24.0) - (error_ps < 0 ? -error_ps : error_ps) - closed_ps / 2 - jitter_ps / 2;
      if (margin < margin_min) margin_min = margin;
    end

  task automatic test_drift();
    int received_before;

    wait_lock(1500);
    clear_events();
    received_before = received;
    channel_base = channel_ps;
    drift_start = now();
    allow_loss = 1;
    burst_train(10000);
    drift_ppm = 0;
    wait_lock(1500);
    wait_crossings(20);
    lost += expected.size();
    $display("%s: drift %0d ppm, %0d hits sent, %0d received, %0d lost, %0d wrong, %0d realigns, %0d sweeps",
             test_name, drift_ppm_setting, 10000, received - received_before, lost, wrong, event_count[4],
             sweeps - 1);
    $display("%s: %0d probes, %0d shifts, parity events %0d, type events %0d, smallest margin %0d ps",
             test_name, probes, shifts, event_count[1], event_count[0], margin_min);
    if (lost != 0) fail($sformatf("%0d hits lost", lost));
    if (event_count[4] != 0) fail($sformatf("%0d realigns", event_count[4]));
    expected.delete();
    expected_end.delete();
  endtask

  // A head followed by another head is one word error and must not realign the lane. The orphan
  // heads are spread over the probe cycle, one per error window, so some land in an excursion.
  task automatic test_orphan_head();
    longint n;
    int     orphans;

    wait_lock(1500);
    clear_events();
    hit_train(20);
    drain();
    orphans = 0;
    for (int i = 0; i < 40; i++) begin
      n = now_crossing() + 4;
      tx_word[n] = {2'b10, 10'h3ff};
      send_hit(n + 1, i % 32, 31 - i % 32, 4);
      orphans++;
      wait_crossings(8);
      hit_train(12);
      wait_crossings(30 + i % 7);
    end
    drain();
    $display("%s: %0d orphan heads, %0d type events, %0d realigns, %0d sweeps", test_name, orphans,
             event_count[0], event_count[4], sweeps - 1);
    expect_events(orphans, 0, 0, 0, 0, 0);
    if (sweeps != 1) fail($sformatf("%0d sweeps, expected only the first", sweeps));
  endtask

  task automatic test_reset();
    wait_lock(1500);
    clear_events();
    hit_train(10);
    drain();

    // Processing reset alone in mid-traffic flushes both FIFO sides and keeps the lane aligned.
    ignore_hits = 1;
    fork
      hit_train(20, 0);
      begin
        wait_crossings(10);
        @(posedge clk_proc) rst_proc <= 1;
        wait_crossings(4);
        @(posedge clk_proc) rst_proc <= 0;
      end
    join
    expected.delete();
    expected_end.delete();
    wait_crossings(8);
    ignore_hits = 0;
    if (hit_valid) fail("hit left over after the processing reset");
    if (!locked) fail("lane lost lock in a processing reset");
    clear_events();
    hit_train(20);
    drain();
    expect_events(0, 0, 0, 0, 0, 0);

    // Link reset alone, then a first access right after its release
    @(posedge sclk) rst_link <= 1;
    wait_crossings(4);
    @(posedge sclk) rst_link <= 0;
    @(posedge clk_proc);
    if (hit_valid) fail("hit valid in the first cycle after the link reset");
    wait_lock(1500);
    clear_events();
    hit_train(20);
    drain();
    expect_events(0, 0, 0, 0, 0, 0);
  endtask

  // A reload by 8 idle words with a bad sync field, followed by a long run of hits without an idle
  // pair. The count wait must give up and start a sweep within the run. The four rounds put the
  // bad words at different points of the probe cycle, and the run starts at two word offsets,
  // because the count wait may begin before a head or before a tail.
  task automatic test_count_wait();
    longint n, first, last, sweep_time;
    int     sweeps_before, offset;

    for (int round = 0; round < 4; round++) begin
      offset = round % 2;
      wait_lock(1500);
      hit_train(10);
      drain();
      clear_events();
      sweeps_before = sweeps;

      n = now_crossing() + 4 + 7 * round;
      for (int i = 0; i < 8; i++) tx_word[n + i] = word_of(n + i) ^ 12'h040;
      first = n + 8 + offset;
      for (int i = 0; i < 500; i++)
        send_hit(first + 2 * i, rand_range(0, 31), rand_range(0, 31), rand_range(0, 6), 0);
      last = first + 1000;

      sweep_time = 0;
      while (now_crossing() < last) begin
        @(posedge sclk);
        if (sweeps > sweeps_before && sweep_time == 0) sweep_time = now();
      end
      wait_lock(1500);
      wait_crossings(20);
      if (sweep_time != 0)
        $display("%s: round %0d, sweep %0d words after the first hit", test_name, round,
                 (sweep_time - channel_ps) / CROSSING - first);
      $display("%s: round %0d, %0d realigns, %0d sweeps", test_name, round, event_count[4],
               sweeps - sweeps_before);
      if (sweep_time == 0) fail($sformatf("round %0d: no sweep during the hits", round));
      if (event_count[4] != 2) fail($sformatf("round %0d: %0d realigns, expected a reload and a sweep", round,
                                              event_count[4]));
      if (sweeps != sweeps_before + 1) fail($sformatf("round %0d: %0d sweeps, expected one", round,
                                                      sweeps - sweeps_before));
      clear_events();
      hit_train(20);
      drain();
      expect_events(0, 0, 0, 0, 0, 0);
    end
  endtask

  // Resets of either domain alone on a locked, idle lane whose realign and hit toggles stand at
  // one. Neither may show an event.
  task automatic check_no_events(string after);
    foreach (event_count[i])
      if (event_count[i] != 0) fail($sformatf("event %0d seen %0d times after the %s", i, event_count[i], after));
  endtask

  task automatic test_reset_events();
    wait_lock(1500);
    @(posedge clk_proc) realign <= 1;
    @(posedge clk_proc) realign <= 0;
    wait_crossings(10);
    wait_lock(1500);
    hit_train(7);
    if (!dut.event_toggle[4]) hit_train(1);
    drain();
    wait_crossings(20);
    if (dut.event_toggle[4:2] != 3'b101)
      fail($sformatf("toggles %b, the case needs the realign and hit toggles at one", dut.event_toggle));

    // Both resets change between clock edges, as the outputs of the control's reset registers
    // do, because a change at the edge races the receiver's own flip-flops in simulation.
    clear_events();
    @(negedge clk_proc) rst_proc = 1;
    wait_crossings(4);
    @(negedge clk_proc) rst_proc = 0;
    wait_crossings(20);
    check_no_events("processing reset");
    if (!locked) fail("lane lost lock in a processing reset");

    clear_events();
    @(negedge sclk) rst_link = 1;
    wait_crossings(4);
    @(negedge sclk) rst_link = 0;
    wait_crossings(10);
    wait_lock(1500);
    wait_crossings(20);
    check_no_events("link reset");

    clear_events();
    hit_train(10);
    drain();
    expect_events(0, 0, 0, 0, 0, 0);
  endtask

  // A lane drifts by 1,200 ps after lock, in the direction in which its voted tap has room, and
  // then holds. It carries one hit every 5 crossings. The ramp case fails on any lost or wrong hit
  // and on a realign, ramp_realign on a realign or a sweep only.
  task automatic test_ramp(bit every_hit);
    longint n, ramp_end;
    int     received_before, count;

    wait_lock(1500);
    clear_events();
    received_before = received;
    channel_base = channel_ps;
    drift_limit = 1200;
    drift_sign = (tap >= 60) ? 1 : -1;
    drift_start = now();
    allow_loss = 1;
    allow_wrong = !every_hit;
    count = 0;
    n = now_crossing() + 4;
    ramp_end = drift_start + longint'(real'(drift_limit) / (real'(drift_ppm) * 1.0e-6));
    while (n * CROSSING < ramp_end + 40000000) begin
      send_hit(n, rand_range(0, 31), rand_range(0, 31), rand_range(0, 6));
      n += 5;
      count++;
    end
    wait_crossings(n - now_crossing() + 8);
    wait_crossings(12);
    lost += expected.size();
    $display("%s: ramp of %0d ps at %0d ppm, voted tap %0d, %0d hits sent, %0d received, %0d lost, %0d wrong",
             test_name, drift_sign * drift_limit, drift_ppm_setting, tap, count, received - received_before, lost,
             wrong);
    $display("%s: %0d realigns, %0d sweeps, %0d probes, %0d shifts, parity events %0d, type events %0d",
             test_name, event_count[4], sweeps - 1, probes, shifts, event_count[1], event_count[0]);
    if (every_hit && lost != 0) fail($sformatf("%0d hits lost", lost));
    if (every_hit && wrong != 0) fail($sformatf("%0d wrong hits", wrong));
    if (event_count[4] != 0) fail($sformatf("%0d realigns", event_count[4]));
    if (sweeps != 1) fail($sformatf("%0d sweeps, expected only the first", sweeps));
    expected.delete();
    expected_end.delete();
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "lock";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("channel=%d", channel_ps)) channel_ps = 0;
    if (!$value$plusargs("jitter=%d", jitter_ps)) jitter_ps = 200;
    if (!$value$plusargs("closed=%d", closed_ps)) closed_ps = 400;
    if (!$value$plusargs("drift=%d", drift_ppm_setting)) drift_ppm_setting = 0;
    drift_ppm = drift_ppm_setting;
    rng = seed;

    // +wander=PPM runs the triangle from time zero, as the top-level testbench does, so the sweep
    // sees the eye move. A negative rate starts towards less delay.
    if ($value$plusargs("wander=%d", drift_ppm)) begin
      drift_sign = (drift_ppm < 0) ? -1 : 1;
      drift_ppm = (drift_ppm < 0) ? -drift_ppm : drift_ppm;
      drift_ppm_setting = drift_ppm;
      channel_base = channel_ps;
      drift_start = 1;
    end
    trace = $test$plusargs("trace");

    #20000;
    @(posedge clk_proc) rst_proc <= 0;
    @(posedge sclk) rst_link <= 0;

    case (test_name)
      "lock":       test_lock();
      "stamps":     test_stamps();
      "type_error": test_type_error();
      "burst":      test_burst();
      "tap_upset":  test_tap_upset();
      "ecc":        test_ecc();
      "reset":      test_reset();
      "orphan_head": test_orphan_head();
      "overflow":   test_overflow();
      "drift":      test_drift();
      "count_wait": test_count_wait();
      "reset_events": test_reset_events();
      "ramp":       test_ramp(1);
      "ramp_realign": test_ramp(0);
      default:      fail("unknown test");
    endcase

    if (latency_max > 0)
      $display("%s: hit latency from tail end on the pin %0d to %0d ps, fe_count lag %0d to %0d ps",
               test_name, latency_min, latency_max, count_lag_min, count_lag_max);
    if (rescued > 0) $display("%s: %0d hits received where a loss was allowed", test_name, rescued);
    $display("%s %s channel %0d ps seed %0d: %0d errors, %0d hits", errors == 0 ? "PASS" : "FAIL",
             test_name, channel_ps, seed, errors, received);
    $finish;
  end

endmodule
