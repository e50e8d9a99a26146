// Vote generator into a histogram plane, with jumps of the crossing counter.
/* verilator lint_off BLKSEQ */
module tb_vote_jump;
  import dtt_pkg::*;

  localparam int N_CMD = 1 << 16;
  localparam int N_JUMP = 4;

  logic         clk = 1'b0;
  logic [2:0]   rst_tmr = 3'b111;
  logic         rst = 1'b1;
  logic [11:0]  bx = '0;
  logic         ph = 1'b0;
  logic [7:0]   lane_valid = '0;
  hit_t [7:0]   lane_hit = '0;
  logic [7:0]   lane_pop;
  logic [N_VPORT-1:0]  vote_valid;
  vote_t [N_VPORT-1:0] vote;
  logic         assoc_valid;
  hit_t         assoc_hit;
  logic [111:0] assoc_entry;
  logic [111:0] tbl_rdata;
  logic [7:0]   vote_evt;
  logic [N_WAY-1:0]       scan_valid;
  scan_word_t [N_WAY-1:0] scan;
  logic         sweep_busy;
  logic [7:0]   hist_evt;

  vote_gen u_vote (
    .clk, .rst_tmr, .rst, .bx, .ph, .lane_valid, .lane_hit, .lane_pop, .vote_valid, .vote,
    .assoc_valid, .assoc_hit, .assoc_entry,
    .tbl_we (1'b0), .tbl_addr ('0), .tbl_wdata ('0), .tbl_rdata, .tbl_re (1'b0),
    .evt (vote_evt), .ecc_inject ('0)
  );

  hist_plane u_hist (
    .clk, .rst_tmr, .rst, .bx, .ph, .clear_sweep (1'b0), .vote_valid, .vote, .scan_valid, .scan,
    .sweep_busy, .evt (hist_evt), .ecc_inject ('0)
  );

  always #5 clk = ~clk;

  // CASE FILE, hits only, and the jumps
  int cmd_cycle [N_CMD];
  int cmd_arg   [N_CMD][6];
  int n_cmd = 0;
  int bx0 = 0;
  int end_cycle = 0;
  int jump_cycle [N_JUMP];
  int jump_delta [N_JUMP];    // cycles
  int n_jump = 0;

  initial begin
    string case_path;
    string line;
    string spec;
    int    fd;
    int    code, cycle, a, b, c, d, e, f;
    logic [111:0] data;

    if (!$value$plusargs("case=%s", case_path)) $fatal(1, "no +case");
    fd = $fopen(case_path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", case_path);
    while ($fgets(line, fd) > 0) begin
      if (line.len() < 2 || line.substr(0, 0) == "#") continue;
      if ($sscanf(line, "%d %d %d %d %d %d %d %d %h", code, cycle, a, b, c, d, e, f, data) != 9)
        $fatal(1, "bad line: %s", line);
      case (code)
        1: begin
          cmd_cycle[n_cmd] = cycle;
          cmd_arg[n_cmd]   = '{a, b, c, d, e, f};
          n_cmd++;
        end
        7: bx0 = a;
        8: end_cycle = cycle;
        default: ;
      endcase
    end
    $fclose(fd);

    for (int j = 0; j < N_JUMP; j++) begin
      int at, delta;
      if ($value$plusargs($sformatf("jump%0d=%%s", j), spec)) begin
        if ($sscanf(spec, "%d:%d", at, delta) != 2) $fatal(1, "bad jump %s", spec);
        jump_cycle[n_jump] = at;
        jump_delta[n_jump] = delta;
        n_jump++;
      end
    end
  end

  // DRIVE, before each rising edge
  // A hit that arrives after a jump carries its start and stamp on the new count, as the
  // receivers stamp it from the jumped count.
  hit_t lane_queue [8][$];
  int   cycle_now = -6;
  int   offset = 0;
  int   next_cmd = 0;
  int   idle_cycles = 0;

  always @(negedge clk) begin
    int count;

    cycle_now++;
    for (int j = 0; j < n_jump; j++)
      if (cycle_now == jump_cycle[j]) offset += jump_delta[j];
    count   = 2 * bx0 + (cycle_now < 0 ? 0 : cycle_now) + offset;
    count   = ((count % 8192) + 8192) % 8192;
    rst_tmr = (cycle_now < 0) ? 3'b111 : 3'b000;
    rst     = cycle_now < 0;
    bx      = 12'(count / 2);
    ph      = 1'(count % 2);

    while (next_cmd < n_cmd && cmd_cycle[next_cmd] <= cycle_now) begin
      hit_t h;
      int   shift;
      shift    = offset / 2;
      h.layer  = 2'(cmd_arg[next_cmd][1]);
      h.column = 6'(cmd_arg[next_cmd][2]);
      h.stamp  = 12'(cmd_arg[next_cmd][3] + shift);
      h.fine   = 5'(cmd_arg[next_cmd][4]);
      h.start  = 12'(cmd_arg[next_cmd][5] + shift);
      lane_queue[cmd_arg[next_cmd][0]].push_back(h);
      next_cmd++;
    end

    for (int i = 0; i < 8; i++) begin
      lane_valid[i] = lane_queue[i].size() != 0;
      lane_hit[i]   = lane_valid[i] ? lane_queue[i][0] : '0;
    end
  end

  // MONITOR, at each rising edge
  int words = 0;
  int refused = 0;
  int lead_max = -1;
  int lead_min = 256;
  int hits = 0;
  int dropped = 0;

  logic [N_VPORT-1:0][7:0] ahead;

  for (genvar b = 0; b < N_VPORT; b++) begin : g_ahead
    assign ahead[b] = u_hist.g_bank[b].u_bank.ahead;
  end

  always @(posedge clk) if (cycle_now >= 0) begin
    for (int i = 0; i < 8; i++)
      if (lane_pop[i]) begin
        void'(lane_queue[i].pop_front());
        hits++;
      end
    for (int b = 0; b < N_VPORT; b++)
      if (vote_valid[b]) begin
        int lead;
        lead = int'(ahead[b]);
        words++;
        if (u_hist.vote_refused[b]) refused++;
        else begin
          lead_max = lead > lead_max ? lead : lead_max;
          lead_min = lead < lead_min ? lead : lead_min;
        end
      end
    if (vote_evt[4]) dropped++;

    if (lane_valid == '0 && vote_valid == '0 && next_cmd >= n_cmd) idle_cycles++;
    else idle_cycles = 0;
    if (cycle_now >= end_cycle && idle_cycles > 200) begin
      $display("hits %0d, words %0d, refused %0d, lead %0d to %0d, drop pulses %0d, jumps %0d",
               hits, words, refused, lead_min, lead_max, dropped, n_jump);
      if (refused != 0) $fatal(1, "%0d words refused", refused);
      $finish;
    end
    if (cycle_now > end_cycle + 200000) $fatal(1, "time-out");
  end

endmodule
