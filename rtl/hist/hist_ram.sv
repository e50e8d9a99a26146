// Histogram way memory, a simple dual-port EBR with registered read.
module hist_ram #(
  parameter int WIDTH = 72,
  parameter int DEPTH = 512
) (
  input  logic                     clk,
  input  logic                     we,
  input  logic [$clog2(DEPTH)-1:0] waddr,
  input  logic [WIDTH-1:0]         wdata,
  input  logic                     re,
  input  logic [$clog2(DEPTH)-1:0] raddr,
  output logic [WIDTH-1:0]         rdata
);

  // A read of the address written in the same cycle is left undefined. The
  // way forwards that word itself, and a defined collision would make
  // synthesis add a bypass register and multiplexer for every bit.
  (* no_rw_check *)
  logic [WIDTH-1:0] mem [DEPTH];

  initial for (int i = 0; i < DEPTH; i++) mem[i] = '0;

  always_ff @(posedge clk) begin
    if (we) mem[waddr] <= wdata;
    if (re) rdata <= mem[raddr];
  end

endmodule
