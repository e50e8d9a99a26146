// Lane FIFO into the processing clock, with triplicated Gray pointers and no binary count.
module link_fifo #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512
) (
  // WRITE SIDE
  input  logic             wclk,
  input  logic [2:0]       wrst_tmr,
  input  logic             wrst,
  input  logic             we,          // ignored while full
  input  logic [WIDTH-1:0] wdata,
  output logic             full,        // also asserted while either side is in reset
  output logic             wbusy,       // write side held in reset

  // READ SIDE
  input  logic             rclk,
  input  logic [2:0]       rrst_tmr,
  input  logic             rrst,
  input  logic             re,          // takes the head, ignored while empty
  output logic [WIDTH-1:0] rdata,       // head of the queue, valid whenever empty is low
  output logic             empty,       // also asserted while either side is in reset
  output logic             rbusy        // read side held in reset
);

  localparam int AW = $clog2(DEPTH);
  localparam int PW = AW + 1;

  // Gray increment without the binary count: an even number of ones flips bit 0, an odd number
  // flips the bit above the lowest one, or the top bit when the lowest one is next to it or is
  // the top bit itself.
  function automatic logic [PW-1:0] gray_increment(input logic [PW-1:0] gray);
    logic [PW-1:0] next;
    logic [PW-1:0] zero_below;   // no one below bit i
    logic          odd;

    odd           = ^gray;
    zero_below[0] = 1'b1;
    for (int i = 1; i < PW; i++) zero_below[i] = zero_below[i - 1] && !gray[i - 1];

    next[0] = gray[0] ^ !odd;
    for (int i = 1; i < PW - 1; i++) next[i] = gray[i] ^ (odd && gray[i - 1] && zero_below[i - 1]);
    next[PW-1] = gray[PW-1] ^ (odd && zero_below[PW-2]);
    return next;
  endfunction

  // RAM address of a Gray pointer. Binary bit AW-1 and the Gray bits below it give a different
  // address to each of any DEPTH consecutive counts, so the full binary count is never needed.
  function automatic logic [AW-1:0] ram_address(input logic [PW-1:0] gray);
    return {gray[PW-1] ^ gray[PW-2], gray[AW-2:0]};
  endfunction

  // SHARED RESET
  // Each side is reset by its own reset or by the other side's, asserted at once and released
  // on its own clock, so that neither side ever sees the other's pointer jump to zero.
  logic [2:0] wside_rst_tmr, rside_rst_tmr;
  logic       wside_rst, rside_rst;

  for (genvar k = 0; k < 3; k++) begin : g_rst
    dc_reset_sync u_wside (.clk(wclk), .arst(wrst_tmr[k] | rrst_tmr[k]), .rst(wside_rst_tmr[k]));
    dc_reset_sync u_rside (.clk(rclk), .arst(rrst_tmr[k] | wrst_tmr[k]), .rst(rside_rst_tmr[k]));
  end

  dc_reset_sync u_wside (.clk(wclk), .arst(wrst | rrst), .rst(wside_rst));
  dc_reset_sync u_rside (.clk(rclk), .arst(rrst | wrst), .rst(rside_rst));

  assign wbusy = wside_rst;
  assign rbusy = rside_rst;

  /* verilator lint_off PINCONNECTEMPTY */

  // WRITE POINTER
  // The pointer after the next write is kept triplicated as well, so full is registered for
  // both outcomes of the write from two votes and a compare. A stale read pointer only makes it
  // conservative.
  logic [PW-1:0] wgray, wgray_after, rgray_w, rgray_full;
  logic          write, full_q;

  assign rgray_full = {~rgray_w[PW-1:PW-2], rgray_w[PW-3:0]};
  assign full       = wside_rst || full_q;
  assign write      = we && !full;

  // The compares and the increment are kept, so the late write only drives the last
  // multiplexer of each register.
  (* keep *) logic          full_if_write, full_if_idle;
  logic          [PW-1:0] wgray_later;

  assign full_if_write = wgray_after == rgray_full;
  assign full_if_idle  = wgray == rgray_full;
  assign wgray_later   = gray_increment(wgray_after);

  tmr_reg #(.WIDTH(1), .INIT(1'b1)) u_full (
    .clk(wclk), .rst(wside_rst_tmr), .en(1'b1),
    .d(write ? full_if_write : full_if_idle), .q(full_q), .mismatch()
  );

  tmr_reg #(.WIDTH(PW), .INIT(PW'(1))) u_wgray_after (
    .clk(wclk), .rst(wside_rst_tmr), .en(1'b1),
    .d(write ? wgray_later : wgray_after), .q(wgray_after), .mismatch()
  );

  tmr_reg #(.WIDTH(PW)) u_wgray (
    .clk(wclk), .rst(wside_rst_tmr), .en(1'b1),
    .d(write ? wgray_after : wgray), .q(wgray), .mismatch()
  );

  // READ POINTER
  // The RAM reads the next head every cycle, so a word is on rdata in the cycle in which its
  // write pointer arrives. The write was at least one rclk period earlier, since the pointer
  // has passed both synchroniser stages.
  logic [PW-1:0] rgray, rgray_after, wgray_r;
  logic          read;

  assign rgray_after = gray_increment(rgray);
  assign empty       = rside_rst || (rgray == wgray_r);
  assign read        = re && !empty;

  tmr_reg #(.WIDTH(PW)) u_rgray (
    .clk(rclk), .rst(rside_rst_tmr), .en(1'b1),
    .d(read ? rgray_after : rgray), .q(rgray), .mismatch()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // POINTER CROSSINGS
  dc_sync_tmr #(.WIDTH(PW)) u_wgray_sync (.clk(rclk), .rst(rside_rst_tmr), .d(wgray), .q(wgray_r));
  dc_sync_tmr #(.WIDTH(PW)) u_rgray_sync (.clk(wclk), .rst(wside_rst_tmr), .d(rgray), .q(rgray_w));

  // STORAGE
  dc_ram #(.WIDTH(WIDTH), .DEPTH(DEPTH)) u_ram (
    .wclk  (wclk),
    .we    (write),
    .waddr (ram_address(wgray)),
    .wdata (wdata),
    .rclk  (rclk),
    .raddr (ram_address(read ? rgray_after : rgray)),
    .rdata (rdata)
  );

endmodule
