// Event pulses from another clock, counted in Gray code and returned as increments.
module ctrl_evt_cross #(
  parameter int N = 2
) (
  input  logic              clk_src,
  input  logic              rst_src,
  input  logic [N-1:0]      evt,
  input  logic              clk,
  input  logic              rst,
  output logic [N-1:0][1:0] increment
);

  logic [N-1:0][2:0] count_src, count_next, gray_src, gray_s, value, value_prev;

  always_comb
    for (int i = 0; i < N; i++) count_next[i] = count_src[i] + 3'(evt[i]);

  always_ff @(posedge clk_src or posedge rst_src)
    if (rst_src) begin
      count_src <= '0;
      gray_src  <= '0;
    end else
      for (int i = 0; i < N; i++) begin
        count_src[i] <= count_next[i];
        gray_src[i]  <= count_next[i] ^ (count_next[i] >> 1);
      end

  // The destination side is reset with either side, so both restart from zero together. Each
  // reset has its own chain, so that no gate joins the two domains before a register.
  logic       rst_local;
  logic [1:0] rst_chain, rst_src_chain;

  always_ff @(posedge clk or posedge rst)
    if (rst) rst_chain <= '1;
    else     rst_chain <= {rst_chain[0], 1'b0};

  always_ff @(posedge clk or posedge rst_src)
    if (rst_src) rst_src_chain <= '1;
    else         rst_src_chain <= {rst_src_chain[0], 1'b0};

  assign rst_local = rst_chain[1] | rst_src_chain[1];

  ctrl_sync #(.WIDTH(3 * N)) u_sync (.clk(clk), .rst(rst_local), .d(gray_src), .q(gray_s));

  always_comb
    for (int i = 0; i < N; i++) begin
      value[i][2] = gray_s[i][2];
      value[i][1] = gray_s[i][2] ^ gray_s[i][1];
      value[i][0] = gray_s[i][2] ^ gray_s[i][1] ^ gray_s[i][0];
    end

  logic [N-1:0][2:0] delta;

  always_comb
    for (int i = 0; i < N; i++) delta[i] = value[i] - value_prev[i];

  always_ff @(posedge clk or posedge rst_local)
    if (rst_local) begin
      value_prev <= '0;
      increment  <= '0;
    end else begin
      value_prev <= value;
      for (int i = 0; i < N; i++) increment[i] <= delta[i] > 3'd3 ? 2'd3 : delta[i][1:0];
    end

endmodule
