// Event pulses, one cycle per counted event.
module vote_evt #(
  parameter int             N      = 8,
  parameter int             CW     = 5,
  parameter logic [N-1:0]   SINGLE = '0    // events that come at most once a cycle
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [N-1:0][CW-1:0] add,
  output logic [N-1:0]         pulse
);

  // Events that arrive faster than one per cycle wait in a counter, which saturates at 4095. An
  // event that comes at most once a cycle never waits, so its counter is a single register.
  logic [N-1:0][11:0]   pending;
  logic [N-1:0][CW-1:0] add_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) add_q <= '0;
    else     add_q <= add;

  for (genvar i = 0; i < N; i++) begin : g_event
    logic [12:0] step;
    logic [12:0] next;

    // One adder: the step is the count less the pulse, -1 to 2^CW - 1.
    always_comb begin
      step = 13'(add_q[i]) - 13'(pending[i] != '0);
      next = 13'(pending[i]) + step;
      if (next[12]) next = 13'd4095;
      if (SINGLE[i]) next = 13'(add_q[i] != '0);
    end

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        pending[i] <= '0;
        pulse[i]   <= 1'b0;
      end else begin
        pending[i] <= next[11:0];
        pulse[i]   <= pending[i] != '0;
      end
  end

endmodule
