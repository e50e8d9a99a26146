`timescale 1ns/1ps
// Unit testbench of the histogram plane against a flag-level reference.
module hist_plane_tb;
  import dtt_pkg::*;

  // SETTINGS
  string test_name;
  int    seed;
  int    cycles;
  int    errors = 0;
  bit    trace;

  // CLOCK AND TIME BASE
  // Cycle c has ph = c[0] and bx = c / 2, so group A (t0 = 4A) starts its
  // scan in cycle 8A + 69. Its words of position group pg are read in cycle
  // 8A + 69 + pg / 2 and leave three cycles later.
  logic        clk = 0;
  longint      cyc = 0;
  logic [11:0] bx = 0;
  logic        ph = 0;

  always #6.25 clk = ~clk;

  always @(posedge clk) begin
    cyc <= cyc + 1;
    ph  <= !ph;
    if (ph) bx <= bx + 12'd1;
  end

  function automatic longint scan_cycle(longint group);
    return 8 * group + 2 * SCAN_BX_OFFSET + 1;
  endfunction

  function automatic longint read_cycle(longint group, int pg);
    return scan_cycle(group) + pg / 2;
  endfunction

  // oldest group whose scan has not started before cycle c
  function automatic longint open_group(longint c);
    longint group = (c - 2 * SCAN_BX_OFFSET - 1 + 7) / 8;
    return group < 0 ? 0 : group;
  endfunction

  // DUT
  logic [2:0]              rst_tmr = 3'b111;
  logic                    rst = 1;
  logic                    clear_sweep = 0;
  logic [1:0]              vote_valid = 0;
  vote_t [1:0]             vote;
  logic [1:0]              vote_ready;
  logic [N_WAY-1:0]        scan_valid;
  scan_word_t [N_WAY-1:0]  scan;
  logic                    sweep_busy;
  logic [7:0]              evt;
  logic [1:0]              ecc_inject = 0;

  hist_plane dut (.*);

  // WAY MAPPING
  function automatic int way_of(longint group, int pg, int layer);
    int m = int'((group % 16 + 5 * pg + 3 * (layer % 2)) % 12);
    return 2 * m + layer / 2;
  endfunction

  function automatic logic [8:0] addr_of(longint group, int pg, int layer);
    return {4'(group % 16), 4'(pg), 1'(layer % 2)};
  endfunction

  // way w has a scan read in cycle c
  function automatic bit way_busy(int w, longint c);
    longint group = (c - scan_cycle(0)) / 8;
    int     k = int'((c - scan_cycle(0)) % 8);
    for (int pg = 2 * k; pg < 2 * k + 2; pg++)
      for (int layer = 0; layer < 4; layer++)
        if (way_of(group, pg, layer) == w) return 1;
    return 0;
  endfunction

  // way w has no scan read in cycles first to last
  function automatic bit way_free(int w, longint first, longint last);
    for (longint c = first; c <= last; c++)
      if (way_busy(w, c)) return 0;
    return 1;
  endfunction

  // REFERENCE
  // expected[w][a] holds the flags of the open group of word (w, a).
  // A word is unknown after a reset until its first scan, and then only a
  // lost flag is an error.
  logic [63:0] expected [N_WAY][512];
  bit          known    [N_WAY][512];
  int          scan_count [32];
  longint      late_sent = 0, late_seen = 0;
  longint      votes_sent = 0, words_checked = 0;
  longint      corrected_seen = 0, uncorrectable_seen = 0, full_seen = 0;
  longint      sweep_done_seen = 0, mismatch_seen = 0;
  bit          check_scan = 1;
  bit          check_count = 1;
  bit          allow_ecc = 0;

  task automatic reference_clear();
    for (int w = 0; w < N_WAY; w++)
      for (int a = 0; a < 512; a++) begin
        expected[w][a] = '0;
        known[w][a]    = 1'b1;
      end
  endtask

  task automatic reference_forget();
    for (int w = 0; w < N_WAY; w++)
      for (int a = 0; a < 512; a++) begin
        expected[w][a] = '0;
        known[w][a]    = 1'b0;
      end
  endtask

  // VOTE DRIVER
  // Each port has its own queue. A vote marked late must be dropped; every
  // other vote must reach its scan.
  typedef struct {
    vote_t  v;
    bit     late;
  } entry_t;

  entry_t port_queue [2][$];

  function automatic vote_t make_vote(longint group, int pg, int layer, logic [63:0] mask);
    vote_t v;
    v.way  = 5'(way_of(group, pg, layer));
    v.addr = addr_of(group, pg, layer);
    v.turn = 1'((group / 16) % 2);
    v.mask = mask;
    return v;
  endfunction

  task automatic send(int port, vote_t v, bit late);
    entry_t e;
    e.v    = v;
    e.late = late;
    port_queue[port].push_back(e);
  endtask

  // A vote sent during cycle n is presented in cycle n + 1, accepted at its
  // end, registered in n + 2 and issued in cycle n + 3 when its queue is
  // empty and its way has no scan read.
  always @(posedge clk) begin
    #1;
    for (int p = 0; p < 2; p++) begin
      vote_valid[p] = port_queue[p].size() > 0;
      if (port_queue[p].size() > 0) vote[p] = port_queue[p][0].v;
    end
  end

  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (vote_valid[p] && vote_ready[p] && port_queue[p].size() > 0) begin
        automatic entry_t e = port_queue[p].pop_front();
        if (trace) $display("cycle %0d: port %0d accepts way %0d addr %h turn %0d mask %h%s",
                            cyc, p, e.v.way, e.v.addr, e.v.turn, e.v.mask, e.late ? " late" : "");
        votes_sent++;
        if (e.late) late_sent++;
        else expected[e.v.way][e.v.addr] |= e.v.mask;
      end
    end
  end

  // SCAN CHECK
  always @(posedge clk) begin
    for (int w = 0; w < N_WAY; w++) begin
      if (scan_valid[w]) begin
        automatic scan_word_t s = scan[w];
        automatic logic [8:0] a = {s.group_t0[5:2], s.pg, s.layer[0]};
        automatic int         g = int'(s.group_t0[6:2]);
        automatic int         mapped = way_of(longint'(s.group_t0[11:2]), int'(s.pg), int'(s.layer));
        scan_count[g]++;
        if (trace && s.flags != '0) $display("cycle %0d: way %0d scans addr %h group_t0 %0d flags %h",
                                             cyc, w, a, s.group_t0, s.flags);
        if (mapped != w) begin
          $display("ERROR cycle %0d: way %0d scans pg %0d layer %0d, which maps to way %0d",
                   cyc, w, s.pg, s.layer, mapped);
          errors++;
        end
        // delivery cycle pg / 2 of the group is three cycles after its read
        if (s.group_t0[1:0] != 2'b00
            || ((cyc - 2 * (longint'(s.group_t0) + SCAN_BX_OFFSET) - 1 - 3 - longint'(s.pg) / 2) % 8192 + 8192) % 8192 != 0) begin
          $display("ERROR cycle %0d: way %0d delivers group_t0 %0d pg %0d out of order",
                   cyc, w, s.group_t0, s.pg);
          errors++;
        end
        if (check_scan && !sweep_busy) begin
          words_checked++;
          if (known[w][a] ? s.flags != expected[w][a] : (s.flags & expected[w][a]) != expected[w][a]) begin
            $display("ERROR cycle %0d: way %0d addr %h group_t0 %0d flags %h expected %h",
                     cyc, w, a, s.group_t0, s.flags, expected[w][a]);
            errors++;
          end
        end
        expected[w][a] = '0;
        known[w][a]    = 1'b1;
      end
    end
  end

  // every group must give exactly its 64 words, counted when the next
  // group starts to leave
  always @(posedge clk) begin
    if (cyc == 150) scan_count = '{default: 0};
    if (cyc > scan_cycle(0) + 3 && (cyc - scan_cycle(0) - 3) % 8 == 0) begin
      automatic int g = int'(((cyc - scan_cycle(0) - 3) / 8 - 1) % 32);
      if (scan_count[g] != 64 && check_count && cyc > 200) begin
        $display("ERROR cycle %0d: group %0d gave %0d scan words", cyc, g, scan_count[g]);
        errors++;
      end
      scan_count[g] = 0;
    end
  end

  // EVENTS
  always @(posedge clk) begin
    if (evt[0]) late_seen++;
    if (evt[1]) corrected_seen++;
    if (evt[2]) uncorrectable_seen++;
    if (evt[3]) full_seen++;
    if (evt[4]) sweep_done_seen++;
    if (evt[5]) mismatch_seen++;
    if ((evt[1] || evt[2]) && !allow_ecc) begin
      $display("ERROR cycle %0d: unexpected ECC event %b", cyc, evt[2:1]);
      errors++;
    end
    if (evt[6]) begin
      $display("ERROR cycle %0d: vote to a missing way", cyc);
      errors++;
    end
  end

  // FORWARDING COVERAGE
  // Counts the write that a read takes, by its distance in issue cycles:
  // 1 (M in D), 2 (M in R) or 3 (M at issue).
  longint forward_hits [3] = '{default: 0};
  int     queue_peak = 0;

  for (genvar b = 0; b < N_BANK; b++) begin : g_cover_bank
    for (genvar i = 0; i < 3; i++) begin : g_cover_way
      always @(posedge clk) begin
        for (int p = 0; p < 2; p++) begin
          automatic int fill = 0;
          if (p == 0) fill = int'(dut.g_bank[b].u_bank.g_way[i].u_way.g_queue[0].u_queue.fill);
          else        fill = int'(dut.g_bank[b].u_bank.g_way[i].u_way.g_queue[1].u_queue.fill);
          if (fill > queue_peak) queue_peak = fill;
        end
        if (dut.g_bank[b].u_bank.g_way[i].u_way.r_valid) begin
          if (dut.g_bank[b].u_bank.g_way[i].u_way.d_valid
              && dut.g_bank[b].u_bank.g_way[i].u_way.d_addr == dut.g_bank[b].u_bank.g_way[i].u_way.r_addr)
            forward_hits[0]++;
          else if (dut.g_bank[b].u_bank.g_way[i].u_way.r_near2)
            forward_hits[1]++;
          else if (dut.g_bank[b].u_bank.g_way[i].u_way.r_near3)
            forward_hits[2]++;
        end
      end
    end
  end

  // COMMON TASKS
  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_until(longint c);
    do @(negedge clk); while (cyc < c);
  endtask

  task automatic drain();
    while (port_queue[0].size() > 0 || port_queue[1].size() > 0) @(posedge clk);
  endtask

  // every open group is scanned once more
  task automatic settle();
    drain();
    wait_cycles(8 * 17);
  endtask

  // Votes accepted before clear_sweep are wiped by the sweep, which lasts
  // one ring of 16 whole scan periods and a cycle of drain.
  task automatic sweep();
    automatic longint start;
    @(negedge clk) clear_sweep = 1;
    start = cyc;
    @(posedge clk) #1 reference_clear();
    @(negedge clk) clear_sweep = 0;
    while (sweep_busy) @(negedge clk);
    if (trace) $display("cycle %0d: sweep_busy high for %0d cycles", cyc, cyc - start - 1);
    if (cyc - start - 1 < 138 || cyc - start - 1 > 145) begin
      $display("ERROR cycle %0d: sweep_busy high for %0d cycles", cyc, cyc - start - 1);
      errors++;
    end
  endtask

  function automatic logic [63:0] random_mask();
    logic [63:0] mask = '0;
    int n = 1 + $urandom_range(0, 5);
    for (int i = 0; i < n; i++) mask[$urandom_range(0, 63)] = 1'b1;
    return mask;
  endfunction

  // a group that stays open for at least 16 cycles after cycle c
  function automatic longint safe_group(longint c);
    return open_group(c + 16) + longint'($urandom_range(0, 11));
  endfunction

  task automatic start_up();
    wait_cycles(4);
    @(negedge clk);
    rst_tmr = 3'b000;
    rst     = 0;
    wait_cycles(2);
    sweep();
  endtask

  // RANDOM TRAFFIC
  task automatic random_votes(int n_cycles, int percent, bit with_late);
    for (int i = 0; i < n_cycles; i++) begin
      @(negedge clk);
      for (int p = 0; p < 2; p++) begin
        if (port_queue[p].size() < 2 && $urandom_range(0, 99) < percent) begin
          automatic longint group = safe_group(cyc + 4);
          send(p, make_vote(group, $urandom_range(0, 15), $urandom_range(0, 3), random_mask()), 0);
        end
      end
      // a late vote every 64 cycles, for a group already scanned or one too far ahead
      if (with_late && i % 64 == 32 && port_queue[0].size() == 0) begin
        automatic longint group = ($urandom_range(0, 1) == 0) ? open_group(cyc) - 1 - longint'($urandom_range(0, 3))
                                                             : open_group(cyc) + 17;
        send(0, make_vote(group, $urandom_range(0, 15), $urandom_range(0, 3), random_mask()), 1);
      end
    end
  endtask

  // DIRECTED CASES

  // Port 0's vote issues d cycles before the scan read of its word and
  // port 1's one cycle earlier. d = 1 to 3 walks the forwarding distances,
  // larger d the RAM path. Only the words read at k = 0 (pg 0 and 1) can be
  // voted that close. For d up to 4 the word is chosen so that its way has
  // no scan read when the votes issue.
  task automatic case_forward();
    for (int d = 1; d <= 7; d++) begin
      automatic longint group = open_group(cyc) + 3;
      automatic int     pg = 0, layer = 0;
      automatic bit     found = 0;
      for (int word = 0; word < 8 && !found; word++) begin
        pg    = (word + d) % 2;
        layer = (word / 2 + d) % 4;
        found = d > 4 || way_free(way_of(group, pg, layer), scan_cycle(group) - d - 1, scan_cycle(group) - d);
      end
      if (!found) begin
        $display("ERROR forward: no word with a free way for distance %0d", d);
        errors++;
      end
      wait_until(scan_cycle(group) - d - 4);
      send(1, make_vote(group, pg, layer, 64'(1) << (d + 8)), 0);
      @(negedge clk);
      send(0, make_vote(group, pg, layer, 64'(1) << d), 0);
      wait_until(scan_cycle(group) + 16);
    end
  endtask

  // back-to-back votes to one word on both ports, every cycle
  task automatic case_same_word();
    automatic longint group = open_group(cyc) + 12;
    for (int i = 0; i < 24; i++) begin
      @(negedge clk);
      send(0, make_vote(group, 7, 1, 64'(1) << i), 0);
      send(1, make_vote(group, 7, 1, 64'(1) << (i + 32)), 0);
    end
    settle();
  endtask

  // A vote queued before the scan start that issues after it is late.
  // Both ports push four votes for one way that has no scan read in the
  // four cycles before the start. Port 0 wins the tie of equal groups, so
  // its four issue in those cycles and port 1's four after the start.
  task automatic case_queued_late();
    automatic longint group = open_group(cyc) + 3;
    automatic longint count_before = late_seen;
    automatic int     pg = 2;
    while (!way_free(way_of(group, pg, 0), scan_cycle(group) - 4, scan_cycle(group) - 1)) pg++;
    wait_until(scan_cycle(group) - 7);
    for (int i = 0; i < 4; i++) begin
      send(0, make_vote(group, pg, 0, 64'(1) << i), 0);
      send(1, make_vote(group, pg, 0, 64'(1) << (i + 16)), 1);
      @(negedge clk);
    end
    settle();
    if (late_seen - count_before != 4) begin
      $display("ERROR queued_late: %0d late events, expected 4", late_seen - count_before);
      errors++;
    end
  endtask

  // A vote for the same G one ring later, right after the scan start, must
  // be refused even though its word may not have been read yet.
  task automatic case_next_turn();
    automatic longint group = open_group(cyc) + 2;
    automatic longint count_before = late_seen;
    wait_until(scan_cycle(group) - 1);
    send(0, make_vote(group + 16, 11, 3, 64'h8000_0000_0000_0001), 1);
    // one cycle apart, because evt counts cycles and not votes
    @(negedge clk);
    send(1, make_vote(group + 16, 12, 3, 64'h4000_0000_0000_0002), 1);
    settle();
    if (late_seen - count_before != 2) begin
      $display("ERROR next_turn: %0d late events, expected 2", late_seen - count_before);
      errors++;
    end
  endtask

  // Both ports fill the two queues of one way: port 0 with group + 13 and
  // port 1 with group + 14 at a pg that maps to the same way.
  task automatic case_backpressure();
    automatic longint group = open_group(cyc) + 13;
    automatic longint count_before = full_seen;
    for (int i = 0; i < 20; i++) begin
      @(negedge clk);
      send(0, make_vote(group, 6, 0, 64'(1) << i), 0);
      send(1, make_vote(group + 1, 1, 0, 64'(1) << (i + 20)), 0);
    end
    settle();
    if (full_seen == count_before) begin
      $display("ERROR backpressure: no queue-full event");
      errors++;
    end
  endtask

  // sweep in mid traffic from every phase of the scan period
  task automatic case_sweep();
    for (int phase = 0; phase < 8; phase++) begin
      random_votes(200, 60, 0);
      drain();
      wait_until(scan_cycle(open_group(cyc) + 1) + phase);
      sweep();
      random_votes(150, 60, 0);
      settle();
    end
  endtask

  // single and double errors on a vote write-back
  task automatic case_ecc();
    for (int double_bit = 0; double_bit < 2; double_bit++) begin
      automatic longint group = open_group(cyc) + 4;
      automatic vote_t  v = make_vote(group, 9, 2, 64'h0000_00f0_0000_0f00);
      automatic longint corrected_before = corrected_seen;
      automatic longint uncorrectable_before = uncorrectable_seen;
      drain();
      wait_cycles(8);
      allow_ecc = 1;
      @(negedge clk) ecc_inject = double_bit ? 2'b10 : 2'b01;
      @(negedge clk) ecc_inject = 2'b00;
      send(0, v, 0);
      drain();
      // a double error loses the word, the reference follows
      wait_cycles(12);
      if (double_bit) expected[v.way][v.addr] = '0;
      wait_until(scan_cycle(group) + 16);
      allow_ecc = 0;
      if (!double_bit && corrected_seen - corrected_before != 1) begin
        $display("ERROR ecc: %0d corrected events, expected 1", corrected_seen - corrected_before);
        errors++;
      end
      if (double_bit && uncorrectable_seen - uncorrectable_before != 1) begin
        $display("ERROR ecc: %0d uncorrectable events, expected 1", uncorrectable_seen - uncorrectable_before);
        errors++;
      end
    end
  endtask

  // Reset of the data path alone in mid traffic, then a vote in the first
  // cycle after release. Words written count_before the reset become unknown.
  task automatic case_reset();
    random_votes(300, 70, 0);
    check_count = 0;
    @(negedge clk) rst = 1;
    foreach (port_queue[p]) port_queue[p].delete();
    wait_cycles(3);
    if (vote_ready != 2'b00) begin
      $display("ERROR reset: vote_ready %b during reset", vote_ready);
      errors++;
    end
    reference_forget();
    allow_ecc = 1;
    @(negedge clk) rst = 0;
    send(0, make_vote(open_group(cyc) + 3, 4, 1, 64'hff), 0);
    @(posedge clk);
    if (!vote_ready[0]) begin
      $display("ERROR reset: vote refused in the first cycle after reset");
      errors++;
    end
    random_votes(400, 60, 0);
    settle();
    allow_ecc = 0;
    check_count = 1;

    // one copy of the protected state reset alone
    random_votes(100, 60, 0);
    @(negedge clk) rst_tmr = 3'b010;
    @(negedge clk) rst_tmr = 3'b000;
    random_votes(300, 60, 0);
    settle();
    if (mismatch_seen == 0) begin
      $display("ERROR reset: no TMR mismatch event after a copy reset");
      errors++;
    end
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 20000;
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    reference_forget();
    start_up();

    case (test_name)
      "random": begin
        random_votes(cycles, 60, 1);
        settle();
        if (late_seen != late_sent) begin
          $display("ERROR random: %0d late events for %0d late votes", late_seen, late_sent);
          errors++;
        end
      end
      "burst": begin
        random_votes(cycles, 100, 0);
        settle();
      end
      "forward": begin
        case_forward();
        if (forward_hits[0] == 0 || forward_hits[1] == 0 || forward_hits[2] == 0) begin
          $display("ERROR forward: a forwarding source was never taken");
          errors++;
        end
      end
      "same_word":   case_same_word();
      "queued_late": case_queued_late();
      "next_turn":   case_next_turn();
      "backpressure": case_backpressure();
      "sweep":       case_sweep();
      "ecc":         case_ecc();
      "reset":       case_reset();
      default: begin
        $display("ERROR unknown test %s", test_name);
        errors++;
      end
    endcase

    settle();
    $display("votes %0d, words checked %0d, late %0d/%0d, corrected %0d, uncorrectable %0d, full %0d, sweeps %0d",
             votes_sent, words_checked, late_seen, late_sent, corrected_seen, uncorrectable_seen,
             full_seen, sweep_done_seen);
    $display("forwarded at distance 1 %0d, 2 %0d, 3 %0d, queue peak %0d",
             forward_hits[0], forward_hits[1], forward_hits[2], queue_peak);
    if (errors == 0 && words_checked > 0) $display("PASS %s seed %0d", test_name, seed);
    else $display("FAIL %s seed %0d: %0d errors", test_name, seed, errors);
    $finish;
  end

endmodule
