// Saturating 32-bit event counters, kept in block RAM behind free-running event counts.
module ctrl_counters
  import ctrl_pkg::*;
(
  input  logic                          clk,
  input  logic [2:0]                    rst_tmr,
  input  logic                          rst,

  input  logic [N_COUNTER-1:0][1:0]     increment,

  input  logic                          clear,        // pulse: zero every counter in one sweep
  input  logic [1:0]                    inject,       // pulses: flip one or two bits on the next write

  input  logic                          rd_req,       // pulse, data three cycles later
  input  logic [7:0]                    rd_index,
  output logic [31:0]                   rd_data,

  output logic                          ecc_corrected,
  output logic                          ecc_uncorrectable,
  output logic                          mismatch
);

  localparam int DEPTH = 256;

  // SWEEP STATE
  // After reset the first round only records each event count, because the counts restart
  // from zero while the RAM keeps the last values it saw.
  typedef struct packed {
    logic [7:0] pointer;
    logic [7:0] clear_left;
    logic [7:0] resync_left;
  } sweep_t;

  localparam sweep_t SWEEP_INIT = {8'd0, 8'd0, 8'(N_COUNTER)};  // pointer, clear, resync

  sweep_t sweep, sweep_next;
  logic   take;

  assign take = !rd_req;

  always_comb begin
    sweep_next = sweep;
    if (take) begin
      sweep_next.pointer = sweep.pointer == 8'(N_COUNTER - 1) ? 8'd0 : sweep.pointer + 8'd1;
      if (sweep.clear_left != '0)  sweep_next.clear_left  = sweep.clear_left - 8'd1;
      if (sweep.resync_left != '0) sweep_next.resync_left = sweep.resync_left - 8'd1;
    end
    if (clear) sweep_next.clear_left = 8'(N_COUNTER);
  end

  tmr_reg #(.WIDTH($bits(sweep_t)), .INIT(SWEEP_INIT)) u_sweep (
    .clk(clk), .rst(rst_tmr), .en(1'b1), .d(sweep_next), .q(sweep), .mismatch(mismatch)
  );

  // EVENT COUNTS
  // Each event has an 8-bit LFSR count, which costs one LUT and no carry chain. The sweep turns
  // the visited state into its step number through a table, and the RAM keeps the step number
  // seen at the last visit. The difference is taken modulo the period of 255, and a visit comes
  // every 186 cycles. The framer's counts advance by up to three steps in one cycle.
  typedef logic [255:0][7:0] step_table_t;

  function automatic step_table_t step_numbers();
    step_table_t numbers = '0;
    logic [7:0]  state   = '0;
    for (int n = 0; n < 255; n++) begin
      numbers[state] = 8'(n);
      state          = event_step(state);
    end
    return numbers;
  endfunction

  localparam step_table_t STEP_NUMBER = step_numbers();

  localparam int GROUPS = (N_COUNTER + 31) / 32;

  logic [N_COUNTER-1:0][7:0] events;
  logic [GROUPS-1:0][7:0]    group_pick;

  always_ff @(posedge clk or posedge rst)
    if (rst) events <= '0;
    else
      for (int i = 0; i < N_COUNTER; i++)
        case (increment[i])
          2'd1: events[i] <= event_step(events[i]);
          2'd2: events[i] <= event_step(event_step(events[i]));
          2'd3: events[i] <= event_step(event_step(event_step(events[i])));
          default: ;
        endcase

  // The visited count is selected in two steps, 32 to 1 and then 6 to 1, over two cycles.
  always_comb
    for (int g = 0; g < GROUPS; g++) begin
      group_pick[g] = '0;
      for (int w = 0; w < 32; w++)
        if (32*g + w < N_COUNTER && sweep.pointer[4:0] == 5'(w)) group_pick[g] = events[32*g + w];
    end

  // RAM, {step number at the last visit, counter} with SECDED
  // Read-during-write of one word is left undefined, so no bypass logic is built around the RAM.
  // Only a register read can meet the sweep's write, and the pipeline returns the older value for
  // it.
  logic        we;
  logic [7:0]  waddr, raddr;
  logic [46:0] wword, rword;

  (* no_rw_check *) logic [46:0] mem [DEPTH];

  initial for (int i = 0; i < DEPTH; i++) mem[i] = '0;

  always_ff @(posedge clk) begin
    if (we) mem[waddr] <= wword;
    rword <= mem[raddr];
  end

  assign raddr = rd_req ? rd_index : sweep.pointer;

  // PIPELINE
  // The RAM output is registered before the decoder, because its clock-to-output delay is long.
  logic                   valid1, valid2, valid3, zero1, zero2, zero3, resync1, resync2, resync3;
  logic [7:0]             addr1, addr2, addr3;
  logic [GROUPS-1:0][7:0] group1;
  logic [2:0]             group_index1;
  logic [7:0]             state2;        // visited LFSR count
  logic [7:0]             seen3;         // its step number
  logic [46:0]            rword2;
  logic [39:0]            data3;
  logic                   unc3;
  logic                   valid4;
  logic [7:0]             addr4, seen4;
  logic [31:0]            value4;
  logic [39:0]            decoded;
  logic                   dec_corrected, dec_uncorrectable;
  logic [1:0]             inject_pending;
  logic                   collision, collision1, collision2, collision3;
  logic [31:0]            older;

  // WRITE BACK
  // An uncorrectable counter is set to all ones, which reads as saturated. An upset can also
  // leave an event count in the all-ones state, which the LFSR never leaves. Such a count is
  // treated like an uncorrectable word until the next processing reset.
  logic        locked2;
  logic [8:0]  step_diff;
  logic [7:0]  delta;
  logic [32:0] total;
  logic [31:0] next_value;
  logic [46:0] encoded;

  assign locked2    = state2 == 8'hFF;
  assign step_diff  = {1'b0, seen3} - {1'b0, data3[39:32]};
  assign delta      = resync3 ? 8'd0 : step_diff[7:0] - 8'(step_diff[8]);
  assign total      = 33'(data3[31:0]) + 33'(delta);
  assign next_value = zero3 ? '0 : (unc3 || total[32]) ? '1 : total[31:0];

  ctrl_secded_dec #(.WIDTH(40)) u_dec (
    .word(rword2), .data(decoded), .corrected(dec_corrected), .uncorrectable(dec_uncorrectable)
  );

  assign collision = rd_req && we && rd_index == waddr;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      valid1            <= 1'b0;
      valid2            <= 1'b0;
      valid3            <= 1'b0;
      zero1             <= 1'b0;
      zero2             <= 1'b0;
      zero3             <= 1'b0;
      resync1           <= 1'b0;
      resync2           <= 1'b0;
      resync3           <= 1'b0;
      addr1             <= '0;
      group1            <= '0;
      group_index1      <= '0;
      addr2             <= '0;
      addr3             <= '0;
      state2            <= '0;
      seen3             <= '0;
      rword2            <= '0;
      data3             <= '0;
      unc3              <= 1'b0;
      valid4            <= 1'b0;
      addr4             <= '0;
      seen4             <= '0;
      value4            <= '0;
      ecc_corrected     <= 1'b0;
      ecc_uncorrectable <= 1'b0;
      inject_pending    <= '0;
      collision1        <= 1'b0;
      collision2        <= 1'b0;
      collision3        <= 1'b0;
      older             <= '0;
    end else begin
      valid1       <= take;
      zero1        <= sweep.clear_left != '0;
      resync1      <= sweep.resync_left != '0;
      addr1        <= sweep.pointer;
      group1       <= group_pick;
      group_index1 <= sweep.pointer[7:5];

      valid2  <= valid1;
      zero2   <= zero1;
      resync2 <= resync1;
      addr2   <= addr1;
      state2  <= group1[group_index1];
      rword2  <= rword;

      valid3  <= valid2;
      zero3   <= zero2;
      resync3 <= resync2;
      addr3   <= addr2;
      seen3   <= STEP_NUMBER[state2];
      data3   <= decoded;
      unc3    <= dec_uncorrectable || locked2;

      valid4  <= valid3;
      addr4   <= addr3;
      seen4   <= seen3;
      value4  <= next_value;

      // The count that the write in stage 4 replaces is kept while a colliding read is in flight.
      collision1 <= collision;
      collision2 <= collision1;
      collision3 <= collision2;
      if (!(collision || collision1 || collision2)) older <= data3[31:0];

      ecc_corrected     <= dec_corrected && !collision2;
      ecc_uncorrectable <= (dec_uncorrectable && !collision2) || (valid2 && locked2);

      inject_pending <= (we ? 2'b00 : inject_pending) | inject;
    end

  assign rd_data = collision3 ? older : data3[31:0];

  ctrl_secded_enc #(.WIDTH(40)) u_enc (.data({seen4, value4}), .word(encoded));

  assign we    = valid4;
  assign waddr = addr4;
  assign wword = encoded ^ {45'd0, inject_pending[1], inject_pending[1] | inject_pending[0]};

endmodule
