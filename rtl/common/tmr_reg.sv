// Triplicated register with majority vote and per-copy reset.

// The copy module shares this file so that every script that reads the register gets both.
/* verilator lint_off DECLFILENAME */
module tmr_reg #(
  parameter int          WIDTH = 1,
  parameter logic [WIDTH-1:0] INIT = '0
) (
  input  logic             clk,
  input  logic [2:0]       rst,    // one reset net per copy
  input  logic             en,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q,
  output logic             mismatch
);

  logic [WIDTH-1:0] copy_q [3];

  // Each copy reloads the vote when not enabled, so an upset copy heals in one cycle.
  for (genvar k = 0; k < 3; k++) begin : g_copy
    (* keep_hierarchy *)
    tmr_copy #(.WIDTH(WIDTH), .INIT(INIT)) u_copy (
      .clk (clk),
      .rst (rst[k]),
      .d   (en ? d : q),
      .q   (copy_q[k])
    );
  end

  assign q = (copy_q[0] & copy_q[1]) | (copy_q[1] & copy_q[2]) | (copy_q[0] & copy_q[2]);
  assign mismatch = |((copy_q[0] ^ copy_q[1]) | (copy_q[1] ^ copy_q[2]));

endmodule

// One copy of a triplicated register.
(* keep_hierarchy *)
module tmr_copy #(
  parameter int          WIDTH = 1,
  parameter logic [WIDTH-1:0] INIT = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

`ifndef DTT_FAULT
  (* keep *) logic [WIDTH-1:0] tmr_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) tmr_q <= INIT;
    else     tmr_q <= d;
`else
  // UPSET HOOK, simulation only
  // The flip is taken through one clock edge, so the copy holds the wrong value for one cycle
  // as after an upset just behind that edge. Copies are matched by their path, which the
  // testbench reads from the elaborated hierarchy.
  logic [WIDTH-1:0] tmr_q;
  logic [WIDTH-1:0] upset = '0;
  string  fault_reg, fault_self;
  int     fault_copies, fault_bit;
  longint fault_ps;

  initial
    if ($value$plusargs("fault_reg=%s", fault_reg) && $value$plusargs("fault_copies=%d", fault_copies) &&
        $value$plusargs("fault_bit=%d", fault_bit) && $value$plusargs("fault_ps=%d", fault_ps)) begin
      fault_self = $sformatf("%m");
      for (int k = 0; k < 3; k++)
        if (fault_copies[k] && fault_self == $sformatf("%s.g_copy[%0d].u_copy", fault_reg, k)) begin
          if (fault_bit < 0 || fault_bit >= WIDTH) $fatal(1, "%m: bit %0d outside %0d bits", fault_bit, WIDTH);
          /* verilator lint_off ZERODLY */
          #(fault_ps);
          /* verilator lint_on ZERODLY */
          @(negedge clk) upset[fault_bit] = 1'b1;
          @(negedge clk) upset = '0;
          $display("UPSET %s bit %0d through the edge before %0t ps", fault_self, fault_bit, $time);
        end
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) tmr_q <= INIT;
    else     tmr_q <= d ^ upset;
`endif

  assign q = tmr_q;

endmodule
