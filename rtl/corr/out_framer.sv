// Output framer: frame FIFO into the link clock, crossing check and ODDRX2F lanes.
module out_framer
  import dtt_pkg::*;
(
  input  logic        clk_proc,
  input  logic [2:0]  rst_proc_tmr,
  input  logic        rst_proc,
  input  logic        frame_valid,
  input  frame_t      frame,

  input  logic        eclk,           // 240 MHz right edge clock
  input  logic        sclk,           // 120 MHz right link clock
  input  logic [2:0]  rst_link_tmr,
  input  logic        rst_link,
  input  logic [11:0] bx_link,        // crossing count in the link clock
  input  logic [1:0]  ph_link,        // 0 to 2, link cycle within the crossing
  input  logic        bx_valid,       // bx_link has been aligned since the link reset

  output logic [7:0]  lane_o,
  output logic        clk_o,
  output logic [1:0]  evt             // 0 frame crossing mismatch, 1 frame sent
);

  // FRAME FIFO
  logic       fifo_empty;
  logic       fifo_full;
  logic       fifo_pop;
  frame_t     head;
  logic [1:0] fifo_mismatch;
  logic       write_taken;
  logic [2:0] write_index;
  logic [2:0] read_index;

  frame_fifo #(.WIDTH($bits(frame_t)), .ADDR(3)) u_fifo (
    .clk_w        (clk_proc),
    .rst_w_tmr    (rst_proc_tmr),
    .rst_w        (rst_proc),
    .write        (frame_valid),
    .write_data   (frame),
    .full         (fifo_full),
    .write_taken  (write_taken),
    .write_index  (write_index),
    .clk_r        (sclk),
    .rst_r_tmr    (rst_link_tmr),
    .rst_r        (rst_link),
    .pop          (fifo_pop),
    .empty        (fifo_empty),
    .read_data    (head),
    .read_index   (read_index),
    .tmr_mismatch (fifo_mismatch)
  );

  // CROSSING CHECK
  // The frame of crossing bx_link - 48 is chosen in phase 0 and its first
  // nibble goes to the serialisers in the same cycle, which leaves the FIFO
  // one more link cycle for the pointer synchroniser. Stale frames are also
  // dropped in phases 1 and 2, so a backlog drains faster than it fills.
  // A head more than four crossings ahead cannot come from the running count,
  // so it is dropped like a stale one rather than held until its crossing.
  logic        decide;
  logic [11:0] target_t0;
  logic        head_match;
  logic        head_stale;
  frame_t      chosen;
  frame_t      out_frame;

  assign decide    = ph_link == 2'd0;
  assign target_t0 = bx_link - 12'(LATENCY_BX) + {11'd0, !decide};

  // The crossing of every FIFO entry is kept beside the FIFO and compared one
  // cycle ahead with the next cycle's target, to keep the compare out of the
  // pop path. An entry is visible to the link side two edges after its write,
  // so its flags are settled by then.
  logic [11:0] entry_t0 [8];
  logic [7:0]  entry_match;
  logic [7:0]  entry_stale;
  logic [11:0] next_target;

  always_ff @(posedge clk_proc)
    if (write_taken) entry_t0[write_index] <= frame.t0;

  // the next cycle's target is bx_link - 47 in every phase
  assign next_target = bx_link - 12'(LATENCY_BX - 1);

  always_ff @(posedge sclk)
    for (int i = 0; i < 8; i++) begin
      logic [11:0] age;

      age = next_target - entry_t0[i];
      entry_match[i] <= age == '0;
      entry_stale[i] <= age != '0 && age[11:2] != '1;
    end

  assign head_match = !fifo_empty && entry_match[read_index];
  assign head_stale = !fifo_empty && entry_stale[read_index];
  assign fifo_pop   = !rst_link && (head_stale || (decide && head_match));

  always_comb begin
    chosen    = '0;
    chosen.t0 = target_t0;
    if (head_match) chosen = head;
  end

  // Until bx_link has been aligned after a link reset its count is not the board's, so no frame
  // leaves at all and a discarded frame is not counted. The choice is made in phase 0, so that
  // a frame is never cut.
  logic send, send_now;

  assign send_now = decide ? bx_valid : send;

  always_ff @(posedge sclk or posedge rst_link)
    if (rst_link) begin
      out_frame <= '0;
      evt       <= '0;
      send      <= 1'b0;
    end else begin
      evt[0] <= head_stale && bx_valid;
      evt[1] <= decide && head_match && bx_valid;
      if (decide) begin
        out_frame <= chosen;
        send      <= bx_valid;
      end
    end

  // SERIALISERS
  // Nibble p of a lane is sent in phase p, most significant bit on D0. The
  // forwarded clock is high for the first six bit times of the crossing.
  logic [7:0][3:0] nibble;
  logic [3:0]      clock_nibble;

  always_comb begin
    for (int j = 0; j < 8; j++)
      case (ph_link)
        2'd0:    nibble[j] = chosen[12 * j + 8 +: 4];
        2'd1:    nibble[j] = out_frame[12 * j + 4 +: 4];
        default: nibble[j] = out_frame[12 * j +: 4];
      endcase
    case (ph_link)
      2'd0:    clock_nibble = 4'b1111;
      2'd1:    clock_nibble = 4'b1100;
      default: clock_nibble = 4'b0000;
    endcase
    if (!send_now) begin
      nibble       = '0;
      clock_nibble = '0;
    end
  end

  for (genvar j = 0; j < 8; j++) begin : g_lane
    ODDRX2F u_oddr (
      .SCLK (sclk),
      .ECLK (eclk),
      .RST  (rst_link),
      .D0   (nibble[j][3]),
      .D1   (nibble[j][2]),
      .D2   (nibble[j][1]),
      .D3   (nibble[j][0]),
      .Q    (lane_o[j])
    );
  end

  ODDRX2F u_oddr_clock (
    .SCLK (sclk),
    .ECLK (eclk),
    .RST  (rst_link),
    .D0   (clock_nibble[3]),
    .D1   (clock_nibble[2]),
    .D2   (clock_nibble[1]),
    .D3   (clock_nibble[0]),
    .Q    (clk_o)
  );

  // A full FIFO drops the incoming frame, which then goes out as an empty
  // frame. Pointer mismatches heal in the voters and are not reported here.
  logic unused;
  assign unused = ^{fifo_full, fifo_mismatch};

endmodule
