// Fixed delay of D cycles in LUT RAM, for data that only waits in a pipeline without stalls.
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
  logic [W-1:0]  mem [DEPTH];

  always_ff @(posedge clk) begin
    mem[pointer] <= d;
    pointer      <= pointer + 1'b1;
    q            <= mem[pointer - AW'(D - 1)];
  end

endmodule
