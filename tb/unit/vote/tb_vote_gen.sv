// Unit testbench of the vote generator, driven from a case file and logging every port.
/* verilator lint_off BLKSEQ */
module tb_vote_gen;
  import dtt_pkg::*;

  localparam int N_CMD = 1 << 16;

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
  logic         tbl_we = 1'b0;
  logic [6:0]   tbl_addr = '0;
  logic [111:0] tbl_wdata = '0;
  logic [111:0] tbl_rdata;
  logic         tbl_re = 1'b0;
  logic [7:0]   evt;
  logic [1:0]   ecc_inject = '0;

  vote_gen dut (.*);

  always #5 clk = ~clk;

  // CASE FILE
  int          cmd_code  [N_CMD];
  int          cmd_cycle [N_CMD];
  int          cmd_arg   [N_CMD][6];
  logic [111:0] cmd_data [N_CMD];
  int          n_cmd = 0;
  int          bx0 = 0;
  int          end_cycle = 0;
  int          log_fd;

  initial begin
    string case_path;
    string log_path;
    string line;
    int    fd;
    int    code, cycle, a, b, c, d, e, f;
    logic [111:0] data;

    if (!$value$plusargs("case=%s", case_path)) $fatal(1, "no +case");
    if (!$value$plusargs("log=%s", log_path)) $fatal(1, "no +log");
    fd = $fopen(case_path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", case_path);
    while ($fgets(line, fd) > 0) begin
      if (line.len() < 2 || line.substr(0, 0) == "#") continue;
      if ($sscanf(line, "%d %d %d %d %d %d %d %d %h", code, cycle, a, b, c, d, e, f, data) != 9)
        $fatal(1, "bad line: %s", line);
      case (code)
        6: ;
        7: bx0 = a;
        8: end_cycle = cycle;
        default: begin
          cmd_code[n_cmd]  = code;
          cmd_cycle[n_cmd] = cycle;
          cmd_arg[n_cmd]   = '{a, b, c, d, e, f};
          cmd_data[n_cmd]  = data;
          n_cmd++;
        end
      endcase
    end
    $fclose(fd);
    log_fd = $fopen(log_path, "w");
    if (log_fd == 0) $fatal(1, "cannot open %s", log_path);
  end

  // DRIVE, before each rising edge
  hit_t lane_queue [8][$];
  int   cycle_now = -6;
  int   next_cmd = 0;
  int   idle_cycles = 0;
  logic scrub_armed = 1'b0;
  logic scrub_fire = 1'b0;
  int   scrub_addr;
  logic [111:0] scrub_data;

  always @(negedge clk) begin
    cycle_now++;
    rst_tmr    = (cycle_now < 0) ? 3'b111 : 3'b000;
    rst        = cycle_now < 0;
    bx         = 12'((bx0 + (cycle_now < 0 ? 0 : cycle_now) / 2) % 4096);
    ph         = 1'(cycle_now < 0 ? 0 : cycle_now % 2);
    tbl_we     = 1'b0;
    tbl_re     = 1'b0;
    ecc_inject = '0;

    while (next_cmd < n_cmd && cmd_cycle[next_cmd] <= cycle_now) begin
      int k;
      k = next_cmd;
      case (cmd_code[k])
        1: begin
          hit_t h;
          h.layer  = 2'(cmd_arg[k][1]);
          h.column = 6'(cmd_arg[k][2]);
          h.stamp  = 12'(cmd_arg[k][3]);
          h.fine   = 5'(cmd_arg[k][4]);
          h.start  = 12'(cmd_arg[k][5]);
          lane_queue[cmd_arg[k][0]].push_back(h);
        end
        2: begin
          tbl_we    = 1'b1;
          tbl_addr  = 7'(cmd_arg[k][0]);
          tbl_wdata = cmd_data[k];
        end
        3: begin
          tbl_re   = 1'b1;
          tbl_addr = 7'(cmd_arg[k][0]);
          $fwrite(log_fd, "Q %0d %0d\n", cycle_now, cmd_arg[k][0]);
        end
        4: ecc_inject = 2'(cmd_arg[k][0]);
        5: begin
          scrub_armed = 1'b1;
          scrub_addr  = cmd_arg[k][0];
          scrub_data  = cmd_data[k];
        end
        default: ;
      endcase
      next_cmd++;
    end

    if (scrub_fire) begin
      tbl_we      = 1'b1;
      tbl_addr    = 7'(scrub_addr);
      tbl_wdata   = scrub_data;
      scrub_fire  = 1'b0;
      $fwrite(log_fd, "S %0d %0d\n", cycle_now, scrub_addr);
    end

    for (int i = 0; i < 8; i++) begin
      lane_valid[i] = lane_queue[i].size() != 0;
      lane_hit[i]   = lane_valid[i] ? lane_queue[i][0] : '0;
    end
  end

  // MONITOR, at each rising edge
  always @(posedge clk) if (cycle_now >= 0) begin
    for (int i = 0; i < 8; i++)
      if (lane_pop[i]) begin
        $fwrite(log_fd, "P %0d %0d\n", cycle_now, i);
        void'(lane_queue[i].pop_front());
      end
    for (int e = 0; e < N_VPORT; e++)
      if (vote_valid[e])
        $fwrite(log_fd, "V %0d %0d %0d %0d %0d %016h\n", cycle_now, e, vote[e].way, vote[e].addr,
                vote[e].turn, vote[e].mask);
    for (int k = 0; k < 2; k++)
      if (dut.job_done[k])
        $fwrite(log_fd, "J %0d %0d %0d %0d %0d %h\n", cycle_now, 16 * k + dut.job_place[k], dut.job[k].layer,
                dut.job[k].column, dut.job[k].base, dut.job[k].x);
    if (assoc_valid)
      $fwrite(log_fd, "A %0d %0d %0d %0d %0d %0d %028h\n", cycle_now, assoc_hit.layer, assoc_hit.column,
              assoc_hit.stamp, assoc_hit.fine, assoc_hit.start, assoc_entry);
    if (evt != '0) $fwrite(log_fd, "E %0d %0d\n", cycle_now, evt);
    $fwrite(log_fd, "T %0d %h\n", cycle_now, tbl_rdata);

    // A scrub read of the armed address triggers a bus write to it in the next cycle.
    if (scrub_armed && dut.u_table.scrub_issue && dut.u_table.scrub_ptr == {1'b0, 7'(scrub_addr)}) begin
      scrub_armed = 1'b0;
      scrub_fire  = 1'b1;
    end

    if (lane_valid == '0 && vote_valid == '0 && evt == '0 && next_cmd >= n_cmd && !scrub_armed) idle_cycles++;
    else idle_cycles = 0;
    if (cycle_now >= end_cycle && idle_cycles > 200) begin
      $fwrite(log_fd, "F %0d\n", cycle_now);
      $fclose(log_fd);
      $finish;
    end
    if (cycle_now > end_cycle + 200000) $fatal(1, "time-out");
  end

endmodule
