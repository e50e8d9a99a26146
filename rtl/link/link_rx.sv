// Lane receiver: DELAYF and IDDRX2F gearing, fabric alignment, ECC FIFO into the processing clock.
module link_rx
  import dtt_pkg::hit_t;
  import dtt_constants_pkg::secded29_check;
  import dtt_constants_pkg::SECDED29_COL;
  import dtt_constants_pkg::SECDED29_ROW;
#(
  parameter int LANE = 0
) (
  // LINK SIDE
  input  logic        pad_i,          // LVDS input, from the top-level port
  input  logic        eclk,           // 240 MHz edge clock of this side
  input  logic        sclk,           // 120 MHz link clock of this side
  input  logic [2:0]  rst_link_tmr,
  input  logic        rst_link,

  // PROCESSING SIDE
  input  logic        clk_proc,
  input  logic [2:0]  rst_proc_tmr,
  input  logic        rst_proc,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] bx,             // kept for the common port set, not needed here
  input  logic        ph,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        hit_valid,
  output hit_t        hit,
  input  logic        hit_pop,

  // ALIGNMENT AND STATUS, processing clock
  input  logic        realign,        // pulse: restart eye scan and word lock
  output logic        locked,         // word and count lock
  output logic [11:0] fe_count,       // front-end count of the word now leaving the FIFO side
  output logic        fe_count_valid,
  output logic [6:0]  tap,
  output logic [7:0]  evt,            // event pulses, see the specification
  input  logic [1:0]  ecc_inject      // flip one or two bits on the next FIFO write
);

  localparam logic [1:0] LAYER = 2'((LANE % 8) / 2);
  localparam logic       HALF  = 1'(LANE % 2);

  // DELAY CELL AND GEARBOX
  logic       delay_loadn, delay_move, delay_direction;
  logic       pad_delayed;
  /* verilator lint_off UNUSEDSIGNAL */
  logic       delay_limit;      // the sweep never steps past tap 127
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0] nibble;

  DELAYF #(
    .DEL_MODE  ("USER_DEFINED"),
    .DEL_VALUE (0)
  ) u_delay (
    .A         (pad_i),
    .LOADN     (delay_loadn),
    .MOVE      (delay_move),
    .DIRECTION (delay_direction),
    .Z         (pad_delayed),
    .CFLAG     (delay_limit)
  );

  IDDRX2F u_gearbox (
    .D       (pad_delayed),
    .SCLK    (sclk),
    .ECLK    (eclk),
    .RST     (rst_link),
    .ALIGNWD (1'b0),
    .Q0      (nibble[3]),
    .Q1      (nibble[2]),
    .Q2      (nibble[1]),
    .Q3      (nibble[0])
  );

  // REQUESTS INTO THE LINK CLOCK
  // Requests cross as toggles, which survive the slower source clock without a handshake.
  // Neither side is reset, because a reset of one domain alone would change a toggle or
  // its copy and fake a request. A request that arrives during a link reset is lost there.
  logic       realign_toggle;
  logic [1:0] inject_toggle, inject_last;
  logic [2:0] realign_sync;
  logic [5:0] inject_sync;       // two stages per bit, then an edge register

  initial begin
    realign_toggle = 1'b0;
    inject_toggle  = '0;
    inject_last    = '0;
    realign_sync   = '0;
    inject_sync    = '0;
  end

  always_ff @(posedge clk_proc) begin
    realign_toggle <= realign_toggle ^ realign;
    inject_toggle  <= inject_toggle ^ (ecc_inject & ~inject_last);
    inject_last    <= ecc_inject;
  end

  always_ff @(posedge sclk) begin
    realign_sync <= {realign_sync[1:0], realign_toggle};
    inject_sync  <= {inject_sync[3:0], inject_toggle};
  end

  // ALIGNMENT AND DEFRAMING
  logic        align_locked;
  logic [6:0]  align_tap;
  logic [11:0] align_count_gray;
  logic        evt_type, evt_parity, evt_realign;
  logic        hit_strobe;
  logic [28:0] hit_packed;

  link_align u_align (
    .sclk            (sclk),
    .rst_tmr         (rst_link_tmr),
    .rst             (rst_link),
    .nibble          (nibble),
    .delay_loadn     (delay_loadn),
    .delay_move      (delay_move),
    .delay_direction (delay_direction),
    .realign         (realign_sync[2] ^ realign_sync[1]),
    .locked          (align_locked),
    .tap             (align_tap),
    .count_gray      (align_count_gray),
    .evt_type        (evt_type),
    .evt_parity      (evt_parity),
    .evt_realign     (evt_realign),
    .hit_strobe      (hit_strobe),
    .hit_packed      (hit_packed)
  );

  // FIFO WRITE WITH ERROR INJECTION
  logic [1:0]  inject_armed;
  logic [35:0] codeword;
  logic        fifo_full, fifo_wbusy;
  logic        overflow;

  assign codeword = {secded29_check(hit_packed), hit_packed}
                  ^ {34'b0, inject_armed[1], inject_armed[1] | inject_armed[0]};
  assign overflow = hit_strobe && fifo_full && !fifo_wbusy;

  always_ff @(posedge sclk or posedge rst_link) begin
    if (rst_link) begin
      inject_armed <= '0;
    end else begin
      if (hit_strobe && !fifo_full) inject_armed <= '0;
      if (inject_sync[4] ^ inject_sync[2]) inject_armed[0] <= 1'b1;
      if (inject_sync[5] ^ inject_sync[3]) inject_armed[1] <= 1'b1;
    end
  end

  // FIFO
  logic        fifo_empty, fifo_rbusy, fifo_re;
  logic [35:0] fifo_rdata;

  link_fifo #(.WIDTH(36), .DEPTH(512)) u_fifo (
    .wclk     (sclk),
    .wrst_tmr (rst_link_tmr),
    .wrst     (rst_link),
    .we       (hit_strobe),
    .wdata    (codeword),
    .full     (fifo_full),
    .wbusy    (fifo_wbusy),
    .rclk     (clk_proc),
    .rrst_tmr (rst_proc_tmr),
    .rrst     (rst_proc),
    .re       (fifo_re),
    .rdata    (fifo_rdata),
    .empty    (fifo_empty),
    .rbusy    (fifo_rbusy)
  );

  // LINK EVENTS AS TOGGLES
  // The toggles and their synchroniser below have no reset, like the request toggles, because a
  // reset of either domain alone would make a toggle that stands at 1 look like an event.
  logic [4:0]      event_toggle;     // type, parity, realign, overflow, hit written
  logic [2:0][4:0] event_sync;

  initial begin
    event_toggle = '0;
    event_sync   = '0;
  end

  always_ff @(posedge sclk)
    event_toggle <= event_toggle ^ {hit_strobe && !fifo_full, overflow, evt_realign, evt_parity, evt_type};

  always_ff @(posedge clk_proc)
    event_sync <= {event_sync[1:0], event_toggle};

  // COUNT AND STATUS INTO THE PROCESSING CLOCK
  logic [11:0] count_gray_proc;
  logic [11:0] count_binary;

  dc_sync_tmr #(.WIDTH(12)) u_count_sync (
    .clk(clk_proc), .rst(rst_proc_tmr), .d(align_count_gray), .q(count_gray_proc)
  );

  always_comb
    for (int i = 0; i < 12; i++) count_binary[i] = ^(count_gray_proc >> i);

  // The lock flag takes one stage more than the count, so fe_count_valid never rises on a count
  // that is still crossing after a relock.
  logic [2:0]      locked_sync;
  logic [1:0][6:0] tap_sync;

  always_ff @(posedge clk_proc or posedge rst_proc) begin
    if (rst_proc) begin
      locked_sync    <= '0;
      tap_sync       <= '0;
      fe_count       <= '0;
      fe_count_valid <= 1'b0;
    end else begin
      locked_sync    <= {locked_sync[1:0], align_locked};
      tap_sync       <= {tap_sync[0], align_tap};
      fe_count       <= count_binary;
      fe_count_valid <= locked_sync[2] && locked_sync[1];
    end
  end

  assign locked = locked_sync[2];
  assign tap    = tap_sync[1];

  // READ PIPELINE
  // The FIFO head is on its output as soon as the write pointer arrives. A word with a zero
  // syndrome goes straight into hit. Any other word is loaded into hit as it stands, with
  // hit_valid low, and corrected there in the next cycle, because the EBR clock-to-output leaves
  // no room for the whole decode in one cycle. The head is popped in both cases.
  logic        head_clean;
  logic        fix_valid;
  logic [6:0]  raw_offset;       // S - T as read, for the rebuild after a correction
  logic [6:0]  syndrome;
  logic [28:0] flip;
  logic        single_error;
  logic        output_free;
  (* keep *) logic head_take;
  logic [4:0]  next_column, next_fine;
  logic [11:0] next_stamp;
  logic [6:0]  next_offset;

  // ZERO SYNDROME CHECK
  // Every syndrome bit covers at most 14 of the 36 bits. Each is built from four kept groups of
  // four, and the zero test is split in two kept halves, one of them with the take, so hit_valid
  // is four LUT levels behind the EBR. Left to itself, synthesis shares terms between rows and
  // ends up two levels deeper.
  (* keep *) logic [6:0][3:0] syndrome_group;
  (* keep *) logic [6:0]      syndrome_bit;
  (* keep *) logic            clean_low, clean_take;

  function automatic logic [35:0] group_mask(input int row, input int group);
    logic [35:0] mask;
    logic [35:0] covered;
    int          rank;

    mask    = '0;
    covered = {7'(1) << row, SECDED29_ROW[row]};
    rank    = 0;
    for (int i = 0; i < 36; i++)
      if (covered[i]) begin
        if (rank / 4 == group) mask[i] = 1'b1;
        rank++;
      end
    return mask;
  endfunction

  for (genvar j = 0; j < 7; j++) begin : g_syndrome
    for (genvar g = 0; g < 4; g++) begin : g_group
      assign syndrome_group[j][g] = ^(fifo_rdata & group_mask(j, g));
    end
    assign syndrome_bit[j] = ^syndrome_group[j];
  end

  assign clean_low  = syndrome_bit[3:0] == '0;
  assign clean_take = syndrome_bit[6:4] == '0 && head_take;
  assign head_clean = syndrome_bit == '0;

  // Every column has three ones, so a syndrome of weight three selects a column by its ones
  // alone, one LUT per data bit. The weight test is a table of all 128 syndromes.
  function automatic logic [127:0] weight_three_table();
    logic [127:0] table_bits;

    for (int value = 0; value < 128; value++)
      table_bits[value] = $countones(7'(value)) == 3;
    return table_bits;
  endfunction

  localparam logic [127:0] WEIGHT_THREE = weight_three_table();

  (* keep *) logic weight_three;

  assign weight_three = WEIGHT_THREE[syndrome];

  always_comb
    for (int i = 0; i < 29; i++)
      flip[i] = weight_three && (syndrome & SECDED29_COL[i]) == SECDED29_COL[i];

  // A syndrome with one bit set is an error in that check bit, and the data stands as read.
  function automatic logic one_bit(input logic [6:0] value);
    logic seen, more;

    seen = 1'b0;
    more = 1'b0;
    for (int i = 0; i < 7; i++) begin
      more = more || (seen && value[i]);
      seen = seen || value[i];
    end
    return !more;
  endfunction

  assign single_error = one_bit(syndrome) || flip != '0;

  // The other sources of hit_valid are kept apart, so the zero test meets it in the last LUT.
  (* keep *) logic valid_other;

  assign valid_other = (fix_valid && single_error) || (hit_valid && !hit_pop);
  assign output_free = !hit_valid || hit_pop;
  assign head_take   = !fix_valid && output_free && !fifo_empty;
  assign fifo_re     = !fix_valid && output_free;

  assign next_column = fix_valid ? hit.column[4:0] ^ flip[28:24] : fifo_rdata[28:24];
  assign next_fine   = fix_valid ? hit.fine ^ flip[23:19]        : fifo_rdata[23:19];
  assign next_stamp  = fix_valid ? hit.stamp ^ flip[18:7]        : fifo_rdata[18:7];
  assign next_offset = fix_valid ? raw_offset ^ flip[6:0]        : fifo_rdata[6:0];

  always_ff @(posedge clk_proc or posedge rst_proc) begin
    if (rst_proc) begin
      fix_valid  <= 1'b0;
      raw_offset <= '0;
      syndrome   <= '0;
      hit_valid  <= 1'b0;
      hit        <= '0;
    end else if (fifo_rbusy) begin
      fix_valid <= 1'b0;
      hit_valid <= 1'b0;
    end else begin
      // Only the valid flags wait for the zero test, which keeps it off the enables.
      if (head_take) begin
        raw_offset <= fifo_rdata[6:0];
        syndrome   <= syndrome_bit;
      end

      fix_valid <= head_take && !head_clean;

      if (head_take || fix_valid) begin
        hit.layer  <= LAYER;
        hit.column <= {HALF, next_column};
        hit.fine   <= next_fine;
        hit.stamp  <= next_stamp;
        hit.start  <= next_stamp + {5'b0, next_offset};
      end

      hit_valid <= valid_other || (clean_low && clean_take);
    end
  end

  // EVENTS
  always_ff @(posedge clk_proc or posedge rst_proc) begin
    if (rst_proc) begin
      evt <= '0;
    end else begin
      evt    <= '0;
      evt[0] <= event_sync[2][0] ^ event_sync[1][0];
      evt[1] <= event_sync[2][1] ^ event_sync[1][1];
      evt[2] <= fix_valid && single_error;
      evt[3] <= fix_valid && !single_error;
      evt[4] <= event_sync[2][2] ^ event_sync[1][2];
      evt[6] <= event_sync[2][3] ^ event_sync[1][3];
      evt[7] <= event_sync[2][4] ^ event_sync[1][4];
      if (fifo_rbusy) evt <= '0;
    end
  end

endmodule
