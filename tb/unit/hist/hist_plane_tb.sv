`timescale 1ns/1ps
// Unit testbench of the histogram plane, driven from a stimulus file and dumped for the model check.
module hist_plane_tb;
  import dtt_pkg::*;
  import dtt_constants_pkg::*;

  // SETTINGS
  string stim_path, dump_path;
  int    stim, dump;
  int    errors = 0;

  // CLOCK AND TIME BASE
  // The cycle number is C = 2 bx + ph, unwrapped here. The scan of the group
  // from t0g starts in cycle 2 t0g + 60, and its word of pg leaves on its
  // way in cycle 2 t0g + 63 + pg / 2.
  logic   clk = 0;
  longint cyc = 0;

  always #6.25 clk = ~clk;

  always @(posedge clk) cyc <= cyc + 1;

  // DUT
  logic [2:0]              rst_tmr = 3'b111;
  logic                    rst = 1;
  logic [11:0]             bx;
  logic                    ph;
  logic                    clear_sweep = 0;
  logic [N_VPORT-1:0]      vote_valid = 0;
  vote_t [N_VPORT-1:0]     vote;
  logic [N_WAY-1:0]        scan_valid;
  scan_word_t [N_WAY-1:0]  scan;
  logic                    sweep_busy;
  logic [7:0]              evt;
  logic [1:0]              ecc_inject = 0;

  assign ph = cyc[0];
  assign bx = cyc[12:1];

  hist_plane dut (.*);

  function automatic int way_of(longint t0g, int pg, int layer);
    int group = int'((t0g >> 1) % 32);
    return 8 * (((pg >> 1) + group) % 2) + (4 * (pg % 2) + layer + 2 * group + 3 * (pg >> 1)) % 8;
  endfunction

  // RAM ACCESS
  // A stale word is placed straight into a way's memory.
  logic [71:0] poke_word;
  logic [5:0]  poke_addr;
  int          poke_way = -1;

  for (genvar b = 0; b < N_BANK; b++) begin : g_poke_bank
    for (genvar h = 0; h < 2; h++) begin : g_poke_way
      always @(negedge clk) begin
        if (poke_way == b + N_BANK * h) dut.g_bank[b].u_bank.g_way[h].u_way.u_ram.mem[{3'd0, poke_addr}] = poke_word;
      end
    end
  end

  // FORWARDING COVERAGE
  // Reads that take a write from M, by distance in issue cycles.
  bit     checking = 0;
  longint forwarded [3] = '{default: 0};

  for (genvar b = 0; b < N_BANK; b++) begin : g_cover_bank
    for (genvar h = 0; h < 2; h++) begin : g_cover_way
      always @(posedge clk) begin
        if (checking && dut.g_bank[b].u_bank.g_way[h].u_way.d_valid && dut.g_bank[b].u_bank.g_way[h].u_way.d_near1)
          forwarded[0]++;
        if (checking && dut.g_bank[b].u_bank.g_way[h].u_way.r_valid && dut.g_bank[b].u_bank.g_way[h].u_way.r_near2)
          forwarded[1]++;
        else if (checking && dut.g_bank[b].u_bank.g_way[h].u_way.r_valid && dut.g_bank[b].u_bank.g_way[h].u_way.r_near3)
          forwarded[2]++;
      end
    end
  end

  // STIMULUS
  // Lines are read in cycle order and applied in their cycle.
  string  kind;
  longint line_cycle = -1, end_cycle = -1;
  int     port, way, addr, turn, t0g, pg, layer, lost, inject;
  logic [63:0] mask;

  task automatic next_line();
    int n;
    n = $fscanf(stim, "%s %d", kind, line_cycle);
    if (n != 2) begin
      $display("ERROR stimulus: unreadable line after cycle %0d", line_cycle);
      errors++;
      kind = "E";
      line_cycle = cyc;
    end
  endtask

  task automatic apply_lines();
    vote_valid  = '0;
    clear_sweep = 0;
    ecc_inject  = '0;
    poke_way    = -1;
    while (kind != "E" && line_cycle == cyc) begin
      case (kind)
        "V": begin
          if ($fscanf(stim, "%d %d %d %d %h %d %d %d %d", port, way, addr, turn, mask, t0g, pg, layer, lost) != 9
              || port < 0 || port >= N_VPORT) begin
            $display("ERROR stimulus: unreadable vote in cycle %0d", cyc);
            errors++;
            port = 0;
          end
          if (vote_valid[port]) begin
            $display("ERROR stimulus: port %0d used twice in cycle %0d", port, cyc);
            errors++;
          end
          vote_valid[port] = 1'b1;
          vote[port].way   = 4'(way);
          vote[port].addr  = 6'(addr);
          vote[port].turn  = 1'(turn);
          vote[port].mask  = mask;
        end
        "I": begin
          if ($fscanf(stim, "%d", inject) != 1) begin
            $display("ERROR stimulus: unreadable injection in cycle %0d", cyc);
            errors++;
          end
          ecc_inject = 2'(inject);
        end
        "C": clear_sweep = 1;
        "A": $assertoff;
        "P": begin
          if ($fscanf(stim, "%d %d %h", poke_way, poke_addr, poke_word) != 3) begin
            $display("ERROR stimulus: unreadable word in cycle %0d", cyc);
            errors++;
          end
        end
        default: begin
          $display("ERROR stimulus: unknown line %s", kind);
          errors++;
        end
      endcase
      next_line();
    end
    if (kind == "E") end_cycle = line_cycle;
    else if (line_cycle < cyc) begin
      $display("ERROR stimulus: line for cycle %0d read in cycle %0d", line_cycle, cyc);
      errors++;
    end
  endtask

  // SCAN CHECK
  // Every scan word must leave in its cycle, on the way that the mapping
  // names, and every group must give its 32 words. The first group seen
  // may have started before the check.
  int     words_in_group = 0;
  longint group_seen = -1, groups_seen = 0;
  longint scan_words = 0, sweep_start = -1;
  longint count_corrected = 0, count_uncorrectable = 0, count_refused = 0;
  longint count_swept = 0, count_sweeps = 0, count_mismatch = 0;
  logic   sweep_busy_before = 0;   // in the D stage of the word on scan

  always @(posedge clk) sweep_busy_before <= sweep_busy;

  always @(posedge clk) begin
    if (checking) begin
      for (int w = 0; w < N_WAY; w++) begin
        if (scan_valid[w]) begin
          automatic scan_word_t s = scan[w];
          automatic longint     start = 2 * longint'(s.group_t0) + 2 * SCAN_BX_OFFSET;
          scan_words++;
          if (way_of(longint'(s.group_t0), int'(s.pg), int'(s.layer)) != w) begin
            $display("ERROR cycle %0d: way %0d gives pg %0d layer %0d of another way", cyc, w, s.pg, s.layer);
            errors++;
          end
          if (((cyc - start - 3 - longint'(s.pg >> 1)) % 8192 + 8192) % 8192 != 0 || s.group_t0[0]) begin
            $display("ERROR cycle %0d: way %0d gives group_t0 %0d pg %0d out of its cycle", cyc, w, s.group_t0, s.pg);
            errors++;
          end
          if (sweep_busy_before && s.flags != '0) begin
            $display("ERROR cycle %0d: way %0d gives flags during the sweep", cyc, w);
            errors++;
          end
          if (longint'(s.group_t0) != group_seen) begin
            if (groups_seen > 1 && words_in_group != 32) begin
              $display("ERROR cycle %0d: group %0d gave %0d words", cyc, group_seen, words_in_group);
              errors++;
            end
            group_seen     = longint'(s.group_t0);
            words_in_group = 0;
            groups_seen++;
          end
          words_in_group++;
          if (s.flags != '0)
            $fdisplay(dump, "S %0d %0d %0d %0d %0d %016h", cyc, w, s.group_t0, s.pg, s.layer, s.flags);
        end
      end

      // refused words of this cycle, per word
      if (dut.vote_refused != '0)
        $fdisplay(dump, "D %0d %0d", cyc, $countones(dut.vote_refused));
      for (int p = 0; p < N_VPORT; p++)
        if (vote_valid[p] && (sweep_busy || clear_sweep)) $fdisplay(dump, "W %0d %0d", cyc, p);
      if (clear_sweep) sweep_start = cyc;
      if (sweep_start >= 0 && !sweep_busy && !clear_sweep) begin
        $fdisplay(dump, "B %0d %0d", sweep_start, cyc - 1);
        sweep_start = -1;
      end

      if (evt[0]) count_refused++;
      if (evt[1]) count_corrected++;
      if (evt[2]) count_uncorrectable++;
      if (evt[3] || evt[7]) begin
        $display("ERROR cycle %0d: event bit 3 or 7 set, evt %b", cyc, evt);
        errors++;
      end
      if (evt[4]) count_sweeps++;
      if (evt[5]) count_mismatch++;
      if (evt[6]) count_swept++;
    end
  end

  // MAIN
  initial begin
    if (!$value$plusargs("stim=%s", stim_path)) stim_path = "stim.txt";
    if (!$value$plusargs("dump=%s", dump_path)) dump_path = "dump.txt";
    stim = $fopen(stim_path, "r");
    dump = $fopen(dump_path, "w");
    if (stim == 0 || dump == 0) begin
      $display("ERROR cannot open %s or %s", stim_path, dump_path);
      $finish;
    end

    // reset, then the start-up sweep
    repeat (4) @(negedge clk);
    rst_tmr = 3'b000;
    rst     = 0;
    repeat (2) @(negedge clk);
    clear_sweep = 1;
    @(negedge clk) clear_sweep = 0;
    while (sweep_busy) @(negedge clk);
    repeat (8) @(negedge clk);
    checking = 1;

    next_line();
    if (line_cycle <= cyc) begin
      $display("ERROR stimulus starts in cycle %0d, before the start-up sweep ends in %0d", line_cycle, cyc);
      errors++;
    end
    while (end_cycle < 0 || cyc < end_cycle) begin
      @(negedge clk);
      apply_lines();
    end
    repeat (8) @(negedge clk);

    $fdisplay(dump, "F words=%0d refused=%0d corrected=%0d uncorrectable=%0d swept=%0d sweeps=%0d mismatch=%0d forward1=%0d forward2=%0d forward3=%0d",
              scan_words, count_refused, count_corrected, count_uncorrectable, count_swept,
              count_sweeps, count_mismatch, forwarded[0], forwarded[1], forwarded[2]);
    $fdisplay(dump, "DONE %0d", errors);
    $fclose(dump);
    $display("%s: %0d scan words, %0d errors", stim_path, scan_words, errors);
    $finish;
  end

endmodule
