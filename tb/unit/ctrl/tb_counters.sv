`timescale 1ps/1ps
// Unit testbench of the event counters: exact counts under random events, and reads at every phase of the sweep.
module tb_counters;
  import ctrl_pkg::*;

  logic       clk = 0, rst = 1;
  logic [2:0] rst_tmr = '1;

  always #6250 clk = !clk;

  logic [N_COUNTER-1:0][1:0] increment = '0;
  logic                      clear = 0;
  logic [1:0]                inject = '0;
  logic                      rd_req = 0;
  logic [7:0]                rd_index = '0;
  logic [31:0]               rd_data;
  logic                      corrected, uncorrectable, mismatch;

  ctrl_counters u_dut (
    .clk(clk), .rst_tmr(rst_tmr), .rst(rst), .increment(increment), .clear(clear), .inject(inject),
    .rd_req(rd_req), .rd_index(rd_index), .rd_data(rd_data),
    .ecc_corrected(corrected), .ecc_uncorrectable(uncorrectable), .mismatch(mismatch)
  );

  int failures = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      failures++;
      $display("FAIL %0t ns: %s", $time / 1000, what);
    end
  endtask

  // A read pulse on the falling edge; the data is taken in the cycle after the third rising edge.
  task automatic read_counter(input int index, output logic [31:0] value);
    @(negedge clk) begin rd_req = 1; rd_index = 8'(index); end
    @(negedge clk) rd_req = 0;
    repeat (2) @(negedge clk);
    value = rd_data;
  endtask

  // EVENT STIMULUS
  // Counter 0 fires every cycle, counter 1 never, the framer's two take up to three at once.
  longint expected [N_COUNTER];
  bit     running = 0;
  int     cycle = 0;

  initial foreach (expected[i]) expected[i] = 0;

  always @(negedge clk) begin
    cycle++;
    for (int i = 0; i < N_COUNTER; i++) begin
      logic [1:0] amount;
      if (!running)              amount = 2'd0;
      else if (i == 0)           amount = 2'd1;
      else if (i == 1)           amount = 2'd0;
      else if (i == CNT_FRAMER)  amount = 2'(cycle % 4 == 0 ? 2 : cycle % 4 == 2);
      else if (i == CNT_FRAMER + 1) amount = cycle % 4 == 1 ? 2'd3 : 2'd0;
      else                       amount = 2'($urandom_range(0, 99) < 10 + (i % 7) * 12);
      increment[i] = amount;
      expected[i] += amount;
    end
  end

  logic [31:0] value, stored;
  bit          seen_uncorrectable;

  always @(posedge clk) if (uncorrectable) seen_uncorrectable = 1;
  int          collisions;

  initial begin
    repeat (4) @(posedge clk);
    rst_tmr <= '0;
    rst     <= 0;

    // The first round after reset only records the event counts.
    repeat (2 * N_COUNTER + 10) @(posedge clk);

    // RANDOM EVENTS
    running = 1;
    repeat (5000) @(posedge clk);
    running = 0;
    repeat (2 * N_COUNTER + 10) @(posedge clk);
    for (int i = 0; i < N_COUNTER; i++) begin
      read_counter(i, value);
      check(value == 32'(expected[i]), $sformatf("counter %0d reads %0d, expected %0d", i, value, expected[i]));
    end

    // READS AT EVERY PHASE OF THE SWEEP
    // Counter 7 counts all the time, so the sweep rewrites it with a new value at every visit.
    // A read must return the value stored before the cycle of its request, also when the sweep
    // writes the same counter in that cycle.
    collisions = 0;
    for (int offset = 0; offset < 12; offset++) begin
      @(negedge clk);
      force increment[7] = 2'd1;
      while (u_dut.sweep.pointer != 8'((7 + offset) % N_COUNTER)) @(negedge clk);
      repeat (N_COUNTER) @(negedge clk);
      stored   = u_dut.mem[7][31:0];
      rd_req   = 1;
      rd_index = 8'd7;
      #1 if (u_dut.collision) collisions++;
      @(negedge clk) rd_req = 0;
      repeat (2) @(negedge clk);
      check(rd_data == stored, $sformatf("read at sweep offset %0d: %0d, stored %0d", offset, rd_data, stored));
      release increment[7];
    end
    check(collisions > 0, "a read met the sweep's write of its counter");
    check(!corrected && !uncorrectable && !mismatch, "no ECC flag or copy disagreement");

    // EVENT COUNT LOCKED BY AN UPSET
    // The all-ones state is never left, so the counter must read as saturated and be flagged.
    seen_uncorrectable = 0;
    @(negedge clk) force u_dut.events[20] = 8'hFF;
    @(negedge clk) release u_dut.events[20];
    repeat (N_COUNTER + 10) @(negedge clk);
    read_counter(20, value);
    check(value == 32'hFFFF_FFFF, $sformatf("locked event count reads %h", value));
    check(seen_uncorrectable, "locked event count flagged");

    if (failures == 0) $display("PASS tb_counters");
    else               $display("FAIL tb_counters: %0d failures", failures);
    $finish;
  end

endmodule
