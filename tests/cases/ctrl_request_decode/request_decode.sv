// Handshake request decoded from a voted state register, which the crossing check must reject.
module request_decode (
  input  logic       clk_ctrl,
  input  logic       clk_proc,
  input  logic [2:0] rst_tmr,
  input  logic       rst,
  input  logic       ack,
  output logic       req_seen,
  output logic       mismatch
);

  logic [1:0] state, state_next;

  always_comb begin
    state_next = state + 2'd1;
    if (state == 2'd2 && !ack) state_next = state;
  end

  tmr_reg #(.WIDTH(2)) u_loop (
    .clk(clk_ctrl), .rst(rst_tmr), .en(1'b1), .d(state_next), .q(state), .mismatch(mismatch)
  );

  ctrl_sync #(.WIDTH(1)) u_sync (.clk(clk_proc), .rst(rst), .d(state == 2'd2), .q(req_seen));

endmodule
