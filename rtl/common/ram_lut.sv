// Distributed RAM with one write port and one asynchronous read port, alone or in three voted copies.

// Both modules share this file so that every script that reads one gets the other.
/* verilator lint_off DECLFILENAME */
module ram_lut #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 16
) (
  input  logic                     clk,
  input  logic                     we,
  input  logic [$clog2(DEPTH)-1:0] waddr,
  input  logic [WIDTH-1:0]         wdata,
  input  logic [$clog2(DEPTH)-1:0] raddr,
  output logic [WIDTH-1:0]         rdata
);

  logic [WIDTH-1:0] mem [DEPTH];

`ifndef DTT_FAULT
  always_ff @(posedge clk)
    if (we) mem[waddr] <= wdata;
`else
  // UPSET HOOK, simulation only
  // The first write at or after +fault_ps stores its word with bit +fault_bit flipped, as after
  // an upset of that cell just behind the write. A clean twin of that word follows the later
  // writes to its address, and fault_apart is high while the stored word differs from it.
  // From +fault_census on, every write is printed, so that upsets can be timed on live writes.
  string                    fault_reg;
  int                       fault_bit;
  longint                   fault_ps;
  logic                     fault_armed;
  logic                     fault_done;
  logic [$clog2(DEPTH)-1:0] fault_addr;
  logic [WIDTH-1:0]         fault_twin;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                     fault_apart;   // read by the harness
  /* verilator lint_on UNUSEDSIGNAL */

  initial begin
    fault_armed = 1'b0;
    if ($value$plusargs("fault_reg=%s", fault_reg) && $value$plusargs("fault_bit=%d", fault_bit) &&
        $value$plusargs("fault_ps=%d", fault_ps) && fault_reg == $sformatf("%m")) begin
      if (fault_bit < 0 || fault_bit >= WIDTH) $fatal(1, "%m: bit %0d outside %0d bits", fault_bit, WIDTH);
      /* verilator lint_off ZERODLY */
      #(fault_ps);
      /* verilator lint_on ZERODLY */
      fault_armed = 1'b1;
    end
  end

  longint fault_census;   // -1 without a census

  initial if (!$value$plusargs("fault_census=%d", fault_census)) fault_census = -1;

  always_ff @(posedge clk)
    if (we) begin
      if (fault_census >= 0 && $time >= fault_census) $display("WRITE %m %0d %0t", waddr, $time);
      if (fault_armed && !fault_done) begin
        mem[waddr] <= wdata ^ (WIDTH'(1) << fault_bit);
        fault_addr <= waddr;
        fault_twin <= wdata;
        fault_done <= 1'b1;
        $display("UPSET %m bit %0d of word %0d written at %0t ps", fault_bit, waddr, $time);
      end else begin
        mem[waddr] <= wdata;
        if (fault_done && waddr == fault_addr) fault_twin <= wdata;
      end
    end

  initial fault_done = 1'b0;

  assign fault_apart = fault_done && mem[fault_addr] != fault_twin;
`endif

  assign rdata = mem[raddr];

endmodule

// Three copies written together and voted bit by bit at the read. A flipped cell in one copy is
// outvoted until its word is written again.
module ram_lut_tmr #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 16
) (
  input  logic                     clk,
  input  logic                     we,
  input  logic [$clog2(DEPTH)-1:0] waddr,
  input  logic [WIDTH-1:0]         wdata,
  input  logic [$clog2(DEPTH)-1:0] raddr,
  output logic [WIDTH-1:0]         rdata
);

  logic [2:0][WIDTH-1:0] copy_rdata;

  for (genvar k = 0; k < 3; k++) begin : g_copy
    ram_lut #(.WIDTH(WIDTH), .DEPTH(DEPTH)) u_ram (
      .clk   (clk),
      .we    (we),
      .waddr (waddr),
      .wdata (wdata),
      .raddr (raddr),
      .rdata (copy_rdata[k])
    );
  end

  assign rdata = (copy_rdata[0] & copy_rdata[1]) | (copy_rdata[1] & copy_rdata[2]) | (copy_rdata[0] & copy_rdata[2]);

endmodule
/* verilator lint_on DECLFILENAME */
