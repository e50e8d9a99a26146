// Clock monitor: PLL lock and activity of the fast clocks, measured in the control clock.
module ctrl_clk_mon (
  input  logic       clk,
  input  logic [2:0] rst_tmr,
  input  logic       rst,

  input  logic       clk_proc,
  input  logic       clk_link_r,
  input  logic       clk_link_l,
  input  logic       lock_r,
  input  logic       lock_l,

  output logic       hold,          // fast domains held in reset
  output logic       recover,       // pulse: clocks back and domains released
  output logic       lost,          // pulse: a loss was detected
  output logic [4:0] flags,         // lock left, lock right, left link, right link, proc activity
  output logic [1:0] state_out,
  output logic       mismatch
);

  // CLOCK DIVIDERS
  // The dividers have no reset, so they keep running while their domain is held.
  logic [2:0] divided, divided_s, divided_q;

  ctrl_clk_div u_div_proc   (.clk(clk_proc),   .q(divided[0]));
  ctrl_clk_div u_div_link_r (.clk(clk_link_r), .q(divided[1]));
  ctrl_clk_div u_div_link_l (.clk(clk_link_l), .q(divided[2]));

  logic [1:0] lock_s;

  ctrl_sync #(.WIDTH(5)) u_sync (.clk(clk), .rst(rst), .d({lock_l, lock_r, divided}), .q({lock_s, divided_s}));

  // ACTIVITY WINDOW
  // A window is 1024 control cycles (20.48 us). A divided clock gives 102 (80 MHz) or
  // 154 (120 MHz) rising edges per window, and 12% either way is accepted.
  logic [9:0]       window;
  logic [2:0][7:0]  edges;
  logic [1:0]       lock_held;
  logic             window_end, window_good;
  logic [2:0]       active;

  assign window_end = window == '1;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      window    <= '0;
      edges     <= '0;
      lock_held <= 2'b11;
      divided_q <= '0;
      active    <= '0;
    end else begin
      window    <= window + 10'd1;
      divided_q <= divided_s;
      for (int c = 0; c < 3; c++)
        if (window_end)                       edges[c] <= '0;
        else if (divided_s[c] && !divided_q[c] && edges[c] != '1) edges[c] <= edges[c] + 8'd1;
      lock_held <= window_end ? 2'b11 : lock_held & lock_s;
      if (window_end) begin
        active[0] <= edges[0] >= 8'd90  && edges[0] <= 8'd115;
        active[1] <= edges[1] >= 8'd135 && edges[1] <= 8'd172;
        active[2] <= edges[2] >= 8'd135 && edges[2] <= 8'd172;
      end
    end

  assign window_good = &lock_held && &lock_s
                       && edges[0] >= 8'd90  && edges[0] <= 8'd115
                       && edges[1] >= 8'd135 && edges[1] <= 8'd172
                       && edges[2] >= 8'd135 && edges[2] <= 8'd172;

  assign flags = {lock_s, active};

  // STATE MACHINE
  typedef enum logic [1:0] {MON_LOST, MON_RELEASE, MON_RUN} mon_e;

  typedef struct packed {
    logic       locked;   // both locks seen high in the last cycle
    mon_e       state;
    logic [4:0] good;     // consecutive good windows
    logic [6:0] wait_count;
  } mon_t;

  mon_t mon, mon_next;

  always_comb begin
    mon_next        = mon;
    mon_next.locked = &lock_s;
    recover         = 1'b0;
    case (mon.state)
      MON_LOST: begin
        mon_next.wait_count = '0;
        if (window_end) mon_next.good = window_good ? mon.good + 5'd1 : '0;
        if (window_end && window_good && mon.good == 5'd15) mon_next.state = MON_RELEASE;
      end
      MON_RELEASE: begin
        mon_next.wait_count = mon.wait_count + 7'd1;
        if (mon.wait_count == 7'd127) begin
          mon_next.state = MON_RUN;
          recover        = 1'b1;
        end
      end
      MON_RUN: ;
      default: mon_next.state = MON_LOST;
    endcase

    if (mon.state != MON_LOST && (!(&lock_s) || (window_end && !window_good))) begin
      mon_next.state = MON_LOST;
      mon_next.good  = '0;
    end
  end

  // A falling lock counts in every state, also while the good windows are counted or the release
  // wait runs, because the clocks had come back there. A bad window before the first good one
  // belongs to the loss that is still going on.
  assign lost = (mon.locked && !(&lock_s))
                || (window_end && !window_good && (mon.state != MON_LOST || mon.good != '0));

  tmr_reg #(.WIDTH($bits(mon_t)), .INIT('0)) u_state (
    .clk(clk), .rst(rst_tmr), .en(1'b1), .d(mon_next), .q(mon), .mismatch(mismatch)
  );

  assign hold      = mon.state == MON_LOST;
  assign state_out = mon.state;

endmodule
