// Dual-clock frame FIFO with triplicated Gray pointers and three voted copies of its frames.
module frame_fifo #(
  parameter int WIDTH = 96,
  parameter int ADDR  = 3
) (
  // WRITE SIDE
  input  logic             clk_w,
  input  logic [2:0]       rst_w_tmr,
  input  logic             rst_w,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,
  output logic             write_taken,   // write_data goes to write_index
  output logic [ADDR-1:0]  write_index,

  // READ SIDE
  input  logic             clk_r,
  input  logic [2:0]       rst_r_tmr,
  input  logic             rst_r,
  input  logic             pop,
  output logic             empty,
  output logic [WIDTH-1:0] read_data,
  output logic [ADDR-1:0]  read_index,

  output logic [1:0]       tmr_mismatch   // write side, read side
);

  localparam int PW = ADDR + 1;

  function automatic logic [PW-1:0] to_gray(input logic [PW-1:0] value);
    return value ^ (value >> 1);
  endfunction

  // SHARED RESET
  // Either side's reset resets both sides, asserted at once and released on each side's own
  // clock, so that neither side ever reads the other's pointer jumping back to zero.
  logic [2:0] wside_rst_tmr, rside_rst_tmr;
  logic       wside_rst, rside_rst;

  for (genvar k = 0; k < 3; k++) begin : g_rst
    dc_reset_sync u_wside (.clk(clk_w), .arst(rst_w_tmr[k] | rst_r_tmr[k]), .rst(wside_rst_tmr[k]));
    dc_reset_sync u_rside (.clk(clk_r), .arst(rst_r_tmr[k] | rst_w_tmr[k]), .rst(rside_rst_tmr[k]));
  end

  dc_reset_sync u_wside (.clk(clk_w), .arst(rst_w | rst_r), .rst(wside_rst));
  dc_reset_sync u_rside (.clk(clk_r), .arst(rst_r | rst_w), .rst(rside_rst));

  // WRITE POINTERS
  logic [PW-1:0] write_bin;
  logic [PW-1:0] write_gray;
  logic [PW-1:0] read_gray;
  logic [PW-1:0] read_gray_meta;
  logic [PW-1:0] read_gray_sync;
  logic          write_enable;
  logic [3:0]    write_mismatch;

  assign write_enable = write && !full;

  tmr_reg #(.WIDTH(PW)) u_write_bin (
    .clk (clk_w), .rst (wside_rst_tmr), .en (write_enable), .d (write_bin + 1'b1),
    .q (write_bin), .mismatch (write_mismatch[0])
  );

  tmr_reg #(.WIDTH(PW)) u_write_gray (
    .clk (clk_w), .rst (wside_rst_tmr), .en (write_enable), .d (to_gray(write_bin + 1'b1)),
    .q (write_gray), .mismatch (write_mismatch[1])
  );

  // read pointer into the write clock
  tmr_reg #(.WIDTH(PW)) u_read_meta (
    .clk (clk_w), .rst (wside_rst_tmr), .en (1'b1), .d (read_gray),
    .q (read_gray_meta), .mismatch (write_mismatch[2])
  );

  tmr_reg #(.WIDTH(PW)) u_read_sync (
    .clk (clk_w), .rst (wside_rst_tmr), .en (1'b1), .d (read_gray_meta),
    .q (read_gray_sync), .mismatch (write_mismatch[3])
  );

  assign full        = wside_rst || write_gray == {~read_gray_sync[PW-1:PW-2], read_gray_sync[PW-3:0]};
  assign write_taken = write_enable;
  assign write_index = write_bin[ADDR-1:0];

  // READ POINTERS
  logic [PW-1:0] read_bin;
  logic [PW-1:0] write_gray_meta;
  logic [PW-1:0] write_gray_sync;
  logic          read_enable;
  logic [3:0]    read_mismatch;

  assign read_enable = pop && !empty;

  tmr_reg #(.WIDTH(PW)) u_read_bin (
    .clk (clk_r), .rst (rside_rst_tmr), .en (read_enable), .d (read_bin + 1'b1),
    .q (read_bin), .mismatch (read_mismatch[0])
  );

  tmr_reg #(.WIDTH(PW)) u_read_gray (
    .clk (clk_r), .rst (rside_rst_tmr), .en (read_enable), .d (to_gray(read_bin + 1'b1)),
    .q (read_gray), .mismatch (read_mismatch[1])
  );

  // write pointer into the read clock
  tmr_reg #(.WIDTH(PW)) u_write_meta (
    .clk (clk_r), .rst (rside_rst_tmr), .en (1'b1), .d (write_gray),
    .q (write_gray_meta), .mismatch (read_mismatch[2])
  );

  tmr_reg #(.WIDTH(PW)) u_write_sync (
    .clk (clk_r), .rst (rside_rst_tmr), .en (1'b1), .d (write_gray_meta),
    .q (write_gray_sync), .mismatch (read_mismatch[3])
  );

  assign empty      = rside_rst || read_gray == write_gray_sync;
  assign read_index = read_bin[ADDR-1:0];

  // FRAME STORE
  // Three voted copies written on clk_w and read asynchronously on the read side
  ram_lut_tmr #(.WIDTH(WIDTH), .DEPTH(2**ADDR)) u_ram (
    .clk(clk_w), .we(write_enable), .waddr(write_bin[ADDR-1:0]), .wdata(write_data),
    .raddr(read_bin[ADDR-1:0]), .rdata(read_data)
  );

  assign tmr_mismatch = {|read_mismatch, |write_mismatch};

endmodule
