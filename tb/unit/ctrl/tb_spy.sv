`timescale 1ps/1ps
// Unit testbench of the spy buffers: capture, read-back, pointers and SECDED.
module tb_spy;
  import dtt_pkg::*;

  logic clk = 0, rst = 1;
  logic [11:0] bx = 12'd500;

  always #6250 clk = !clk;
  always @(posedge clk) bx <= bx + 12'd1;

  logic [4:0]           enable = 5'h1F;
  logic [1:0]           inject = '0;
  logic [1:0]           hit_valid = '0, seg_valid = '0;
  hit_t [1:0]           hit;
  segment_t [1:0]       seg;
  logic                 frame_valid = 0;
  frame_t               frame;
  logic                 rd_req = 0;
  logic [15:0]          rd_addr = '0;
  logic [31:0]          rd_data;
  logic [4:0][15:0]     status;
  logic                 corrected, uncorrectable;

  spy_top u_dut (
    .clk(clk), .rst(rst), .bx(bx), .enable(enable), .inject(inject),
    .hit_valid(hit_valid), .hit(hit), .seg_valid(seg_valid), .seg(seg),
    .frame_valid(frame_valid), .frame(frame),
    .rd_req(rd_req), .rd_addr(rd_addr), .rd_data(rd_data), .status(status),
    .ecc_corrected(corrected), .ecc_uncorrectable(uncorrectable)
  );

  int failures = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      failures++;
      $display("FAIL %0t ns: %s", $time / 1000, what);
    end
  endtask

  // Corrected and uncorrectable flags are seen one cycle after the read data.
  bit seen_corrected, seen_uncorrectable;

  always @(posedge clk) begin
    if (corrected)     seen_corrected = 1;
    if (uncorrectable) seen_uncorrectable = 1;
  end

  task automatic read_word(input logic [15:0] address, output logic [31:0] value);
    @(posedge clk) begin rd_req <= 1; rd_addr <= address; end
    @(posedge clk) rd_req <= 0;
    repeat (3) @(posedge clk);
    value = rd_data;
  endtask

  // A read issued in the cycle that writes its own entry, on channel 0, 2 or 4.
  task automatic read_colliding(input int channel, input logic [15:0] address, output logic [31:0] value);
    @(posedge clk) begin
      hit_valid[0] <= channel == 0;
      seg_valid[0] <= channel == 2;
      frame_valid  <= channel == 4;
      rd_req       <= 1;
      rd_addr      <= address;
    end
    @(posedge clk) begin
      hit_valid   <= '0;
      seg_valid   <= '0;
      frame_valid <= 0;
      rd_req      <= 0;
    end
    repeat (3) @(posedge clk);
    value = rd_data;
  endtask

  logic [11:0]  bx_at_write;
  logic [31:0]  lo, hi, value;
  logic [130:0] seg_bits;
  hit_t         expected_hit;

  initial begin
    hit   = '0;
    seg   = '0;
    frame = '0;
    repeat (4) @(posedge clk);
    rst <= 0;
    repeat (2) @(posedge clk);

    // HITS OF SUPERLAYER 1
    for (int n = 0; n < 5; n++) begin
      @(posedge clk) begin
        hit_valid[1] <= 1;
        hit[1]       <= {2'(n), 6'(n + 7), 12'(100 + n), 5'(n), 12'(103 + n)};
        if (n == 3) bx_at_write = bx;
      end
    end
    @(posedge clk) hit_valid[1] <= 0;
    repeat (2) @(posedge clk);
    check(status[1] == 16'd5, $sformatf("hit pointer %h", status[1]));
    read_word(16'h5000 + 16'(2 * 3), lo);
    read_word(16'h5000 + 16'(2 * 3 + 1), hi);
    check({hi, lo}[36:0] == {2'd3, 6'd10, 12'd103, 5'd3, 12'd106}, $sformatf("hit entry 3 %h", {hi, lo}));
    check(hi[31:20] == bx_at_write, $sformatf("hit entry 3 bx %h, expected %h", hi[31:20], bx_at_write));

    // SEGMENT OF SUPERLAYER 0, THREE WORDS
    seg_bits = {$random, $random, $random, $random, $random};
    @(posedge clk) begin
      seg_valid[0] <= 1;
      seg[0]       <= seg_bits;
      bx_at_write   = bx;
    end
    @(posedge clk) seg_valid[0] <= 0;
    repeat (2) @(posedge clk);
    for (int w = 0; w < 3; w++) begin
      read_word(16'h6000 + 16'(w * 2), lo);
      read_word(16'h6000 + 16'(w * 2 + 1), hi);
      if (w < 2) check({hi, lo} == seg_bits[64*w +: 64], $sformatf("segment word %0d %h", w, {hi, lo}));
      else       check(lo[2:0] == seg_bits[130:128] && hi[31:20] == bx_at_write, $sformatf("segment word 2 %h", {hi, lo}));
    end

    // FRAMES, EMPTY ONES ARE NOT KEPT
    @(posedge clk) begin frame_valid <= 1; frame <= '0; end
    @(posedge clk) begin frame.valid <= 2'b01; frame.t0 <= 12'hABC; frame.prim0 <= 40'h12_3456_789A; end
    @(posedge clk) frame_valid <= 0;
    repeat (2) @(posedge clk);
    check(status[4] == 16'd1, $sformatf("frame pointer %h", status[4]));
    read_word(16'h8000, lo);
    read_word(16'h8001, hi);
    check({hi, lo} == 64'h5678_9A00_0000_0000, $sformatf("frame word 0 %h", {hi, lo}));
    read_word(16'h8002, lo);
    check(lo[31:20] == 12'hABC && lo[19:18] == 2'b01, $sformatf("frame word 1 low half %h", lo));

    // SINGLE UPSET IS CORRECTED, DOUBLE IS FLAGGED
    expected_hit = {2'd1, 6'd33, 12'd7, 5'd9, 12'd8};
    @(posedge clk) inject <= 2'b01;
    @(posedge clk) inject <= 2'b00;
    @(posedge clk) begin hit_valid[0] <= 1; hit[0] <= expected_hit; end
    @(posedge clk) hit_valid[0] <= 0;
    @(posedge clk) inject <= 2'b10;
    @(posedge clk) inject <= 2'b00;
    @(posedge clk) begin hit_valid[0] <= 1; hit[0] <= {2'd2, 6'd34, 12'd8, 5'd10, 12'd9}; end
    @(posedge clk) hit_valid[0] <= 0;
    repeat (2) @(posedge clk);
    seen_corrected = 0;
    seen_uncorrectable = 0;
    read_word(16'h4000, lo);
    read_word(16'h4001, hi);
    @(posedge clk);
    check({hi, lo}[36:0] == expected_hit, $sformatf("corrected hit read %h", {hi, lo}));
    check(seen_corrected && !seen_uncorrectable, "single upset corrected and flagged");
    seen_corrected = 0;
    read_word(16'h4002, lo);
    @(posedge clk);
    check(seen_uncorrectable, "double upset flagged");

    // BACK-TO-BACK READS
    fork
      begin
        for (int n = 0; n < 5; n++) @(posedge clk) begin rd_req <= 1; rd_addr <= 16'h5000 + 16'(2 * n); end
        @(posedge clk) rd_req <= 0;
      end
      begin
        repeat (4) @(posedge clk);
        for (int n = 0; n < 5; n++) begin
          check(rd_data[16:0] == {5'(n), 12'(103 + n)}, $sformatf("read %0d of a burst %h", n, rd_data));
          @(posedge clk);
        end
      end
    join

    // FREEZE AND WRAP
    enable = 5'h1E;
    @(posedge clk) hit_valid[0] <= 1;
    @(posedge clk) hit_valid[0] <= 0;
    repeat (2) @(posedge clk);
    check(status[0] == 16'd2, $sformatf("frozen channel keeps its pointer %h", status[0]));
    enable = 5'h1F;
    @(posedge clk) hit_valid[1] <= 1;
    repeat (1019) @(posedge clk);
    hit_valid[1] <= 0;
    repeat (2) @(posedge clk);
    check(status[1][15], $sformatf("hit channel wrapped %h", status[1]));

    // READ OF THE ENTRY BEING WRITTEN
    // Each read meets the write of its own entry and must return the new entry without a flag.
    seen_corrected = 0;
    seen_uncorrectable = 0;
    hit[0] = {2'd3, 6'd21, 12'd300, 5'd17, 12'd301};
    read_colliding(0, 16'h4000 + 16'(2 * status[0][9:0]), value);
    check(value == hit[0][31:0], $sformatf("hit read during its write %h", value));
    read_word(16'h4000 + 16'(2 * (status[0][9:0] - 10'd1) + 1), hi);
    check(hi[4:0] == hit[0][36:32], $sformatf("hit written during a read %h", hi));

    seg_bits = {$random, $random, $random, $random, $random};
    seg[0]   = seg_bits;
    read_colliding(2, 16'h6000 + 16'(8 * status[2][8:0]) + 16'd3, value);
    check(value == seg_bits[127:96], $sformatf("segment word 1 read during its write %h", value));

    frame       = '0;
    frame.valid = 2'b10;
    frame.t0    = 12'h321;
    frame.prim1 = 40'hAB_CDEF_0123;
    read_colliding(4, 16'h8000 + 16'(4 * status[4][8:0]) + 16'd2, value);
    check(value == frame[95:64], $sformatf("frame word 1 read during its write %h", value));
    @(posedge clk);
    check(!seen_corrected && !seen_uncorrectable, "no ECC flag on reads during a write");

    if (failures == 0) $display("PASS tb_spy");
    else               $display("FAIL tb_spy: %0d failures", failures);
    $finish;
  end

endmodule
