`timescale 1ns/1ps
// Correlator testbench: replays a case file and checks every frame and event count.
module tb_correlator;
  import dtt_pkg::*;

  // CLOCK AND SCHEDULE
  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [11:0] bx;
  logic        ph;
  int          cycle = 0;
  int          start_bx = 0;
  int          jump_cycle = -1;
  int          jump_offset = 0;

  always #6.25 clk = ~clk;

  function automatic int crossing_at(input int at);
    return start_bx + at / 2 + (jump_cycle >= 0 && at >= jump_cycle ? jump_offset : 0);
  endfunction

  assign bx = 12'(crossing_at(cycle));
  assign ph = cycle[0];

  // DUT
  cfg_t           cfg;
  logic [1:0]     seg_valid;
  segment_t [1:0] seg;
  logic           frame_valid;
  frame_t         frame;
  logic [7:0]     evt;
  logic [1:0]     ecc_inject;

  correlator dut (
    .clk         (clk),
    .rst_tmr     ({3{rst}}),
    .rst         (rst),
    .bx          (bx),
    .ph          (ph),
    .cfg         (cfg),
    .seg_valid   (seg_valid),
    .seg         (seg),
    .frame_valid (frame_valid),
    .frame       (frame),
    .evt         (evt),
    .ecc_inject  (ecc_inject)
  );

  // CASE FILE
  typedef struct {
    int       cycle;
    int       sl;
    segment_t seg;
  } arrival_t;

  arrival_t    arrivals [$];
  int          reset_cycle [$];
  int          reset_length [$];
  logic [95:0] expected [int];
  int          expected_count [string];
  logic        absent [int];        // crossings whose frame must not be written
  int          first_t0;
  int          span;

  task automatic read_case(input string path);
    int    fd;
    string kind;
    int    code;

    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", path);
    while (!$feof(fd)) begin
      code = $fscanf(fd, "%s", kind);
      if (code != 1) break;
      case (kind)
        "start":  code = $fscanf(fd, "%d", start_bx);
        "window": begin
          int window;
          code = $fscanf(fd, "%d", window);
          cfg.match_window = 12'(window);
        end
        "range":  code = $fscanf(fd, "%d %d", first_t0, span);
        "seg": begin
          arrival_t a;
          int t0, rank, hits, x_ref, tan, chi2;
          logic [17:0] id [4];
          code = $fscanf(fd, "%d %d %d %d %d %d %d %d %h %h %h %h", a.cycle, a.sl, t0, rank, hits,
                         x_ref, tan, chi2, id[0], id[1], id[2], id[3]);
          a.seg = '0;
          a.seg.t0    = 12'(t0);
          a.seg.rank  = 1'(rank);
          a.seg.hits  = 3'(hits);
          a.seg.x_ref = 16'(x_ref);
          a.seg.tan   = 11'(tan);
          a.seg.chi2  = 16'(chi2);
          for (int l = 0; l < 4; l++) a.seg.id[l] = id[l];
          arrivals.push_back(a);
        end
        "reset": begin
          int at, length;
          code = $fscanf(fd, "%d %d", at, length);
          reset_cycle.push_back(at);
          reset_length.push_back(length);
        end
        "jump":   code = $fscanf(fd, "%d %d", jump_cycle, jump_offset);
        "absent": begin
          int t0;
          code = $fscanf(fd, "%d", t0);
          absent[t0] = 1'b1;
        end
        "frame": begin
          int t0;
          logic [95:0] value;
          code = $fscanf(fd, "%d %h", t0, value);
          expected[t0] = value;
        end
        "count": begin
          string name;
          int value;
          code = $fscanf(fd, "%s %d", name, value);
          expected_count[name] = value;
        end
        default: $fatal(1, "unknown line %s in %s", kind, path);
      endcase
    end
    $fclose(fd);
  endtask

  // STIMULUS
  // Inputs change on the falling edge.
  always @(negedge clk) begin
    int next;

    next = cycle;
    seg_valid  <= '0;
    seg        <= '0;
    ecc_inject <= '0;
    foreach (arrivals[i])
      if (arrivals[i].cycle == next) begin
        seg_valid[arrivals[i].sl] <= 1'b1;
        seg[arrivals[i].sl]       <= arrivals[i].seg;
      end
  end

  // CHECKS
  int errors = 0;
  int frames = 0;
  int checked = 0;
  int counts [8];
  logic primed = 1'b0;

  logic started = 1'b0;

  always @(posedge clk) begin
    if (started) cycle <= cycle + 1;
  end

  // resets in mid-traffic, the schedule keeps running
  always @(negedge clk)
    if (started)
      foreach (reset_cycle[i]) begin
        if (cycle == reset_cycle[i]) begin
          rst = 1'b1;
          primed = 1'b0;
          counts = '{default: 0};
        end
        if (cycle == reset_cycle[i] + reset_length[i]) rst = 1'b0;
      end


  always @(negedge clk) begin
    if (!rst) begin
      for (int b = 0; b < 8; b++) if (evt[b]) counts[b]++;
      // frames stop for the crossings in flight when bx jumps
      if (cycle - 1 == jump_cycle) primed = 1'b0;
      if (frame_valid) begin
        int t0;
        logic [95:0] want;

        primed = 1'b1;
        frames++;
        if (ph != 1'b1 || frame.t0 != bx - 12'(LATENCY_BX - 2)) begin
          errors++;
          $display("frame at bx %0d phase %0d carries crossing %0d", bx, ph, frame.t0);
        end
        t0 = int'(frame.t0);
        if (absent.exists(t0)) begin
          errors++;
          $display("frame of crossing %0d written", t0);
        end else if (((t0 - first_t0 + 4096) % 4096) < span) begin
          checked++;
          if (expected.exists(t0)) want = expected[t0];
          else                     want = 96'(frame.t0) << 84;
          if (frame !== want) begin
            errors++;
            if (errors < 20) $display("crossing %0d: got %h want %h", t0, frame, want);
          end
        end
      end else if (primed && ph == 1'b1) begin
        errors++;
        $display("no frame at bx %0d", bx);
      end
    end
  end

  task automatic check_count(input string name, input int bit_index);
    if (!expected_count.exists(name)) return;
    if (counts[bit_index] != expected_count[name]) begin
      errors++;
      $display("event %s: %0d, want %0d", name, counts[bit_index], expected_count[name]);
    end
  endtask

  // RUN
  initial begin
    string path;
    int last_cycle;

    cfg = '0;
    seg_valid = '0;
    seg = '0;
    ecc_inject = '0;
    if (!$value$plusargs("case=%s", path)) $fatal(1, "no +case given");
    read_case(path);
    last_cycle = 2 * (((first_t0 - start_bx + 4096) % 4096) + span + LATENCY_BX);

    repeat (5) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    started = 1'b1;
    wait (cycle >= last_cycle);
    @(negedge clk);

    check_count("ghost", 0);
    check_count("late", 1);
    check_count("beyond", 2);
    check_count("match", 3);
    check_count("early", 6);
    for (int b = 4; b < 8; b++)
      if (b != 6 && counts[b] != 0) begin
        errors++;
        $display("event %0d: %0d, want 0", b, counts[b]);
      end
    if (checked != span - absent.size()) begin
      errors++;
      $display("checked %0d crossings of %0d", checked, span);
    end
    $display("%s: %0d frames, %0d checked, events %p, %0d errors", path, frames, checked, counts, errors);
    if (errors != 0) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
