// Spy buffers of accepted hits, fitted segments and sent primitives, read over the register bus.
module spy_top
  import dtt_pkg::*;
  import ctrl_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic [11:0]          bx,

  input  logic [4:0]           enable,        // hits 0 and 1, segments 0 and 1, frames
  input  logic [1:0]           inject,

  input  logic [1:0]           hit_valid,
  input  hit_t [1:0]           hit,
  input  logic [1:0]           seg_valid,
  input  segment_t [1:0]       seg,
  input  logic                 frame_valid,
  input  frame_t               frame,

  input  logic                 rd_req,        // pulse, data three cycles later
  input  logic [15:0]          rd_addr,
  output logic [31:0]          rd_data,
  output logic [4:0][15:0]     status,        // per channel: wrapped, pointer

  output logic                 ecc_corrected,
  output logic                 ecc_uncorrectable
);

  // WORD SOURCES
  // Words are numbered across channels: hits 0 and 1, segments 2 to 4 and 5 to 7, frames 8 and 9.
  localparam int SOURCES = 10;
  localparam logic [3:0] NO_SOURCE = 4'd15;

  logic [SOURCES-1:0][63:0] body;       // entry words with the bx field left zero
  logic [SOURCES-1:0]       has_bx;
  logic [SOURCES-1:0][63:0] raw;
  logic [SOURCES-1:0][71:0] code;

  for (genvar s = 0; s < 2; s++) begin : g_format
    assign body[s]       = {27'd0, hit[s]};
    assign body[2+3*s]   = seg[s][63:0];
    assign body[3+3*s]   = seg[s][127:64];
    assign body[4+3*s]   = {61'd0, seg[s][130:128]};
    assign has_bx[s]     = 1'b1;
    assign has_bx[2+3*s] = 1'b0;
    assign has_bx[3+3*s] = 1'b0;
    assign has_bx[4+3*s] = 1'b1;
  end

  assign body[8]   = frame[63:0];
  assign body[9]   = {32'd0, frame[95:64]};
  assign has_bx[8] = 1'b0;
  assign has_bx[9] = 1'b1;

  // ENCODING
  // The code is linear, so the bx part of the check bits is computed once for the five words
  // that carry it.
  logic [71:0] bx_code;

  ctrl_secded_enc #(.WIDTH(64)) u_enc_bx (.data({bx, 52'd0}), .word(bx_code));

  for (genvar s = 0; s < SOURCES; s++) begin : g_enc
    logic [71:0] body_code;

    ctrl_secded_enc #(.WIDTH(64)) u_enc (.data(body[s]), .word(body_code));

    assign code[s] = has_bx[s] ? body_code ^ bx_code : body_code;
    assign raw[s]  = code[s][63:0];
  end

  // Frames without a valid primitive are not kept, since one frame leaves every crossing.
  logic frame_keep;
  assign frame_keep = frame_valid && frame.valid != 2'b00;

  // READ DECODE
  logic [3:0] source;
  logic [4:0] rd_en;

  always_comb begin
    source = NO_SOURCE;
    rd_en  = '0;
    case ({rd_addr[15:12], 12'd0})
      A_SPY_HIT0: begin
        source   = 4'd0;
        rd_en[0] = rd_req;
      end
      A_SPY_HIT1: begin
        source   = 4'd1;
        rd_en[1] = rd_req;
      end
      A_SPY_SEG0: begin
        source   = rd_addr[2:1] == 2'd3 ? NO_SOURCE : 4'd2 + 4'(rd_addr[2:1]);
        rd_en[2] = rd_req;
      end
      A_SPY_SEG1: begin
        source   = rd_addr[2:1] == 2'd3 ? NO_SOURCE : 4'd5 + 4'(rd_addr[2:1]);
        rd_en[3] = rd_req;
      end
      A_SPY_FRAME: begin
        source   = 4'd8 + 4'(rd_addr[1]);
        rd_en[4] = rd_req;
      end
      default: ;
    endcase
  end

  // CHANNELS
  logic [SOURCES-1:0][71:0] rd_code;
  logic [4:0]               collision;
  logic [4:0]               ring_wrapped;
  logic [4:0][9:0]          ring_pointer;

  for (genvar s = 0; s < 2; s++) begin : g_sl
    logic [9:0] hit_pointer;
    logic [8:0] seg_pointer;

    spy_ring #(.WORDS(1), .DEPTH(1024)) u_hit (
      .clk(clk), .rst(rst), .enable(enable[s]), .we(hit_valid[s]), .wcode(code[s]), .inject(inject),
      .rd_en(rd_en[s]), .rd_entry(rd_addr[10:1]), .rd_code(rd_code[s]), .collision(collision[s]),
      .pointer(hit_pointer), .wrapped(ring_wrapped[s])
    );

    spy_ring #(.WORDS(3), .DEPTH(512)) u_seg (
      .clk(clk), .rst(rst), .enable(enable[2+s]), .we(seg_valid[s]), .wcode(code[2+3*s +: 3]),
      .inject(inject), .rd_en(rd_en[2+s]), .rd_entry(rd_addr[11:3]), .rd_code(rd_code[2+3*s +: 3]),
      .collision(collision[2+s]), .pointer(seg_pointer), .wrapped(ring_wrapped[2+s])
    );

    assign ring_pointer[s]   = hit_pointer;
    assign ring_pointer[2+s] = 10'(seg_pointer);
  end

  logic [8:0] frame_pointer;

  spy_ring #(.WORDS(2), .DEPTH(512)) u_frame (
    .clk(clk), .rst(rst), .enable(enable[4]), .we(frame_keep), .wcode(code[8 +: 2]), .inject(inject),
    .rd_en(rd_en[4]), .rd_entry(rd_addr[10:2]), .rd_code(rd_code[8 +: 2]), .collision(collision[4]),
    .pointer(frame_pointer), .wrapped(ring_wrapped[4])
  );

  assign ring_pointer[4] = 10'(frame_pointer);

  for (genvar c = 0; c < 5; c++) begin : g_status
    assign status[c] = {ring_wrapped[c], 5'd0, ring_pointer[c]};
  end

  // READ PIPELINE
  // One decoder serves every channel. The RAM output is selected into a register first, because
  // its clock-to-output delay leaves no room for the decoder in the same cycle. A read of the
  // entry being written takes that entry's half from the write side instead.
  logic               read_q, read_qq;
  logic               half_q, half_qq;
  logic               bypass_q, bypass_qq;
  logic [SOURCES-1:0] pick_q;                  // one-hot, so the selection stays two levels deep
  logic [31:0]        forward_q, forward_qq;
  logic [71:0]        selected, selected_q;
  logic [63:0]        decoded;
  logic               dec_corrected, dec_uncorrectable;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      read_q     <= 1'b0;
      read_qq    <= 1'b0;
      half_q     <= 1'b0;
      half_qq    <= 1'b0;
      bypass_q   <= 1'b0;
      bypass_qq  <= 1'b0;
      pick_q     <= '0;
      forward_q  <= '0;
      forward_qq <= '0;
      selected_q <= '0;
    end else begin
      read_q     <= rd_req;
      half_q     <= rd_addr[0];
      bypass_q   <= |collision;
      pick_q     <= SOURCES'(1 << source);
      forward_q  <= source < 4'(SOURCES) ? raw[source][32*rd_addr[0] +: 32] : '0;

      read_qq    <= read_q;
      half_qq    <= half_q;
      bypass_qq  <= bypass_q;
      forward_qq <= forward_q;
      selected_q <= selected;
    end

  always_comb begin
    selected = '0;
    for (int s = 0; s < SOURCES; s++) selected |= pick_q[s] ? rd_code[s] : '0;
  end

  ctrl_secded_dec #(.WIDTH(64)) u_dec (
    .word(selected_q), .data(decoded), .corrected(dec_corrected), .uncorrectable(dec_uncorrectable)
  );

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rd_data           <= '0;
      ecc_corrected     <= 1'b0;
      ecc_uncorrectable <= 1'b0;
    end else begin
      if (read_qq) rd_data <= bypass_qq ? forward_qq : half_qq ? decoded[63:32] : decoded[31:0];
      ecc_corrected     <= read_qq && !bypass_qq && dec_corrected;
      ecc_uncorrectable <= read_qq && !bypass_qq && dec_uncorrectable;
    end

endmodule
