// Fixed delay of D cycles in three voted copies of LUT RAM, for data that only waits in a pipeline without stalls.
module seg_delay #(
  parameter int W = 1,
  parameter int D = 2    // 2 to 32
) (
  input  logic         clk,
  input  logic [W-1:0] d,
  output logic [W-1:0] q
);

  localparam int DEPTH = (D > 16) ? 32 : 16;
  localparam int AW    = $clog2(DEPTH);

  // The pointer needs no reset, because only its differences matter.
  logic [AW-1:0] pointer;
  logic [W-1:0]  delayed;

  ram_lut_tmr #(.WIDTH(W), .DEPTH(DEPTH)) u_ram (
    .clk(clk), .we(1'b1), .waddr(pointer), .wdata(d), .raddr(pointer - AW'(D - 1)), .rdata(delayed)
  );

  always_ff @(posedge clk) begin
    pointer <= pointer + 1'b1;
    q       <= delayed;
  end

endmodule
