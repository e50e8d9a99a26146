`timescale 1ps/1ps
// Output framer testbench: deserialises the lanes and checks every crossing's frame.
module tb_out_framer;
  import dtt_pkg::*;

  // CLOCKS
  // One tick is half an ECLK period (25/12 ns). Every clock is derived from the
  // tick count, so all rising edges line up at the start of a crossing.
  logic clk_proc = 1'b0;
  logic sclk     = 1'b0;
  logic eclk     = 1'b0;
  int   tick     = 0;

  localparam int START_BX = 4000;   // the run crosses the 12-bit wrap

  // PROCESSING SIDE
  logic        rst_proc = 1'b1;
  logic        frame_valid = 1'b0;
  frame_t      frame = '0;
  int          proc_cycle = -1;
  logic [11:0] bx;
  logic        ph;

  assign bx = 12'(START_BX + proc_cycle / 2);
  assign ph = proc_cycle[0];

  // LINK SIDE
  logic        rst_link = 1'b1;
  int          link_cycle = -1;
  logic [11:0] bx_link;
  logic [1:0]  ph_link;
  logic [7:0]  lane_o;
  logic        clk_o;
  logic [1:0]  evt;

  assign bx_link = 12'(START_BX + link_cycle / 3);
  assign ph_link = 2'(link_cycle % 3);

  out_framer dut (
    .clk_proc     (clk_proc),
    .rst_proc_tmr ({3{rst_proc}}),
    .rst_proc     (rst_proc),
    .frame_valid  (frame_valid),
    .frame        (frame),
    .eclk         (eclk),
    .sclk         (sclk),
    .rst_link_tmr ({3{rst_link}}),
    .rst_link     (rst_link),
    .bx_link      (bx_link),
    .ph_link      (ph_link),
    .bx_valid     (1'b1),
    .lane_o       (lane_o),
    .clk_o        (clk_o),
    .evt          (evt)
  );

  // PLAN
  // Each crossing gets one treatment. Crossings are counted from START_BX.
  typedef enum {NORMAL, MISSING, STALE, LATE, EARLY, TAKEN, AHEAD} plan_t;

  localparam int CROSSINGS = 400;
  localparam int AHEAD_BY  = 100;   // an AHEAD crossing gets the frame this far ahead

  // Resets in mid-traffic: the processing side alone, both sides, the link side alone
  localparam int RESET_PROC = 120;
  localparam int RESET_BOTH = 250;
  localparam int RESET_LINK = 330;
  localparam int RESETS [3] = '{RESET_PROC, RESET_BOTH, RESET_LINK};

  // Crossings whose frame may be lost to a reset, and words that a reset may cut
  function automatic logic near_reset(input int index);
    foreach (RESETS[r])
      if (index >= RESETS[r] - LATENCY_BX - 2 && index <= RESETS[r] + 6) return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic word_cut(input int crossing);
    foreach (RESETS[r])
      if (crossing >= RESETS[r] - 1 && crossing <= RESETS[r] + 3) return 1'b1;
    return 1'b0;
  endfunction

  plan_t       plan [CROSSINGS + 64];
  logic [83:0] payload [CROSSINGS + 64];

  function automatic frame_t make_frame(input int index);
    frame_t value;

    value = '0;
    value[83:0] = payload[index];
    value.t0 = 12'(START_BX + index);
    return value;
  endfunction

  function automatic frame_t empty_frame(input int index);
    frame_t value;

    value = '0;
    value.t0 = 12'(START_BX + index);
    return value;
  endfunction

  // CLOCK GENERATION AND BIT SAMPLING
  logic [11:0] lane_word [8];
  logic [11:0] clock_word;
  int          bit_count = -1;
  logic        last_clock_bit = 1'b0;
  int          word_tick = 0;

  frame_t      received [$];
  int          received_tick [$];
  logic        received_clock_ok [$];

  initial begin
    #10000;
    forever begin
      eclk     = tick % 2 == 0;
      sclk     = (tick / 2) % 2 == 0;
      clk_proc = (tick / 3) % 2 == 0;
      #1000;
      // sample the bit that started at this tick
      if (clk_o && !last_clock_bit) begin
        bit_count = 0;
        word_tick = tick;
      end
      last_clock_bit = clk_o;
      if (bit_count >= 0) begin
        for (int j = 0; j < 8; j++) lane_word[j] = {lane_word[j][10:0], lane_o[j]};
        clock_word = {clock_word[10:0], clk_o};
        bit_count++;
        if (bit_count == 12) begin
          frame_t value;
          for (int j = 0; j < 8; j++) value[12 * j +: 12] = lane_word[j];
          received.push_back(value);
          received_clock_ok.push_back(clock_word == 12'b111111000000);
          received_tick.push_back(word_tick);
          bit_count = -1;
        end
      end
      if (tick % 3 == 2) #1084;
      else               #1083;
      tick++;
    end
  end

  always @(posedge clk_proc) proc_cycle <= proc_cycle + 1;
  always @(posedge sclk)     link_cycle <= link_cycle + 1;

  // FRAME WRITER
  // A frame of crossing T is written in bx = T + 46, phase 1, as the
  // correlator does. Stale frames go in the phase 1 before, late frames two
  // crossings after their slot.
  always @(posedge clk_proc) begin
    int next;
    int index;

    next  = proc_cycle + 1;
    index = next / 2 - (LATENCY_BX - 2);
    frame_valid <= 1'b0;
    frame       <= '0;
    if (!rst_proc && index >= 0 && index < CROSSINGS) begin
      if (next % 2 == 1) begin
        case (plan[index])
          NORMAL, STALE: begin frame_valid <= 1'b1; frame <= make_frame(index); end
          EARLY:         begin frame_valid <= 1'b1; frame <= make_frame(index + 1); end
          AHEAD:         begin frame_valid <= 1'b1; frame <= make_frame(index + AHEAD_BY); end
          default: ;
        endcase
      end else if (plan[index] == STALE) begin
        frame_valid <= 1'b1;
        frame       <= make_frame(index - 9);
      end else if (index >= 2 && plan[index - 2] == LATE) begin
        frame_valid <= 1'b1;
        frame       <= make_frame(index - 2);
      end
    end
  end

  // CHECKS
  int errors = 0;
  int counts [2];

  always @(posedge sclk)
    if (!rst_link) begin
      if (evt[0]) counts[0]++;
      if (evt[1]) counts[1]++;
    end

  initial begin
    int stale;
    int sent;
    int checked;

    stale = 0;
    sent = 0;
    checked = 0;

    for (int i = 0; i < CROSSINGS + 64; i++) begin
      payload[i] = {$urandom, $urandom, 20'($urandom)};
      plan[i] = NORMAL;
    end
    // Crossings near a reset keep their frames, so that every discarded frame is planned.
    for (int i = 10; i < CROSSINGS - 10; i += 7) begin
      if (near_reset(i) || near_reset(i + 1)) continue;
      case ((i / 7) % 6)
        0: plan[i] = MISSING;
        1: plan[i] = STALE;
        2: plan[i] = LATE;
        3: begin plan[i] = EARLY; plan[i + 1] = TAKEN; end
        4: plan[i] = AHEAD;
        default: ;
      endcase
    end

    repeat (10) @(posedge clk_proc);
    @(negedge sclk);
    rst_proc = 1'b0;
    rst_link = 1'b0;
    foreach (RESETS[r]) begin
      wait (proc_cycle / 2 == RESETS[r]);
      @(negedge sclk);
      rst_proc = RESETS[r] != RESET_LINK;
      rst_link = RESETS[r] != RESET_PROC;
      repeat (7) @(posedge clk_proc);
      @(negedge sclk);
      rst_proc = 1'b0;
      rst_link = 1'b0;
    end
    wait (proc_cycle / 2 >= CROSSINGS + LATENCY_BX + 4);

    // every received word must be the frame of its crossing minus 48
    foreach (received[k]) begin
      int crossing;
      int index;
      frame_t want;

      if ((received_tick[k] - 4) % 12 != 0) begin
        errors++;
        $display("word at tick %0d is not one link cycle after a crossing start", received_tick[k]);
        continue;
      end
      crossing = (received_tick[k] - 4) / 12;
      index = crossing - LATENCY_BX;
      if (word_cut(crossing)) continue;
      if (!received_clock_ok[k]) begin
        errors++;
        $display("crossing %0d: forwarded clock is not 111111000000", START_BX + crossing);
      end
      if (received[k].t0 != 12'(START_BX + index)) begin
        errors++;
        $display("crossing %0d carries t0 %0d", START_BX + crossing, received[k].t0);
        continue;
      end
      if (index < 0 || index >= CROSSINGS) continue;
      // frames around a reset may be lost
      if (near_reset(index)) begin
        if (received[k] != empty_frame(index) && received[k] != make_frame(index)) begin
          errors++;
          $display("crossing %0d near reset: %h", index, received[k]);
        end
        continue;
      end
      case (plan[index])
        NORMAL, STALE, TAKEN: want = make_frame(index);
        default:              want = empty_frame(index);
      endcase
      checked++;
      if (received[k] != want) begin
        errors++;
        if (errors < 20) $display("crossing %0d (%s): got %h want %h", index, plan[index].name(), received[k], want);
      end
    end

    // Every discarded frame is planned, so mismatches are counted exactly. A reset of
    // one side that leaves the other side's pointer adds the old frames it reads.
    for (int i = 0; i < CROSSINGS; i++) begin
      if (plan[i] == STALE || plan[i] == LATE || plan[i] == AHEAD) stale++;
      if (near_reset(i)) continue;
      if (plan[i] == NORMAL || plan[i] == STALE || plan[i] == TAKEN) sent++;
    end
    $display("%0d words received, %0d checked, %0d discarded and %0d sent expected outside the resets, events %p",
             received.size(), checked, stale, sent, counts);
    if (counts[0] != stale || counts[1] < sent) begin
      errors++;
      $display("event counts differ");
    end
    if (checked < CROSSINGS - 3 * 60) begin
      errors++;
      $display("only %0d crossings checked", checked);
    end
    if (errors != 0) $fatal(1, "FAIL, %0d errors", errors);
    $display("PASS");
    $finish;
  end

endmodule
