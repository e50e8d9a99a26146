// Crossing counter in the right link clock, following the processing counter.
module ctrl_bx_link (
  input  logic        clk,
  input  logic [2:0]  rst_tmr,
  input  logic        rst,
  input  logic [11:0] bx_gray,      // from the processing clock, one bit changes per crossing
  output logic [11:0] bx_link,
  output logic [1:0]  ph_link,
  output logic        aligned,
  output logic        valid,        // aligned at least once since the reset
  output logic        mismatch
);

  // GRAY SYNCHRONISER
  // The Gray to binary conversion is registered, since it is a long XOR chain.
  logic [11:0] gray_s, gray_binary, bx_sync, bx_prev, bx_next;

  ctrl_sync #(.WIDTH(12)) u_sync (.clk(clk), .rst(rst), .d(bx_gray), .q(gray_s));

  always_comb
    for (int i = 0; i < 12; i++) gray_binary[i] = ^(gray_s >> i);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      bx_sync <= '0;
      bx_prev <= '0;
      bx_next <= 12'd1;
    end else begin
      bx_sync <= gray_binary;
      bx_prev <= bx_sync;
      bx_next <= bx_sync + 12'd1;
    end

  logic step, clean;
  assign step  = bx_sync != bx_prev;
  assign clean = bx_sync == bx_next;

  // The synchronised count, or its predecessor when the next phase is 2, is registered and
  // checked one cycle later against the voted state, so no adder or phase selection sits in the
  // voted loop.
  logic        step_q, clean_q;
  logic [11:0] bx_sync_q, bx_check_q;

  // COUNTER
  // Alignment waits for a clean increment, since a reload in the processing clock changes many
  // bits at once and may be sampled half old and half new.
  typedef struct packed {
    logic        valid;
    logic        aligned;
    logic [2:0]  quiet;     // link cycles since the last step
    logic [1:0]  ph;
    logic [11:0] bx;
  } link_t;

  link_t state, state_next;
  logic  expected;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      step_q     <= 1'b0;
      clean_q    <= 1'b0;
      bx_sync_q  <= '0;
      bx_check_q <= '0;
    end else begin
      step_q     <= step;
      clean_q    <= clean;
      bx_sync_q  <= bx_sync;
      bx_check_q <= state_next.ph == 2'd2 ? bx_sync - 12'd1 : bx_sync;
    end

  // A step seen in the last cycle of a crossing, now phase 0 with the count advanced, or in its
  // first cycle, now phase 1, must carry the current count. One seen in the middle, now phase 2,
  // must carry the next count.
  assign expected = bx_check_q == state.bx;

  always_comb begin
    state_next       = state;
    state_next.ph    = state.ph == 2'd2 ? 2'd0 : state.ph + 2'd1;
    state_next.bx    = state.ph == 2'd2 ? state.bx + 12'd1 : state.bx;
    state_next.quiet = step ? 3'd0 : (state.quiet == 3'd7 ? state.quiet : state.quiet + 3'd1);

    if (!state.aligned) begin
      if (step_q && clean_q) begin
        state_next.aligned = 1'b1;
        state_next.valid   = 1'b1;
        state_next.bx      = bx_sync_q;
        state_next.ph      = 2'd1;
      end
    end else if ((step_q && !expected) || state.quiet == 3'd5) begin
      state_next.aligned = 1'b0;
    end
  end

  tmr_reg #(.WIDTH($bits(link_t))) u_state (
    .clk(clk), .rst(rst_tmr), .en(1'b1), .d(state_next), .q(state), .mismatch(mismatch)
  );

  assign bx_link = state.bx;
  assign ph_link = state.ph;
  assign aligned = state.aligned;
  assign valid   = state.valid;

endmodule
