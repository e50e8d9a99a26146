// Projection table: a copy for released hits, a copy for widenings, bus load and read back, scrubber.
module vote_table
  import dtt_constants_pkg::*;
  import vote_pkg::*;
#(
  parameter string INIT0 = "rtl/gen/projection_ram0.mem",
  parameter string INIT1 = "rtl/gen/projection_ram1.mem"
) (
  input  logic              clk,
  input  logic [2:0]        rst_tmr,
  input  logic              rst,

  // LOOKUPS, raw words in the cycle after the read, held until the next read of the copy
  input  logic [1:0]        look_re,       // per copy
  input  logic [1:0][6:0]   look_addr,
  input  logic              copy0_idle,    // no hit waits for the output of copy 0
  input  logic              copy1_idle,    // no widening can read copy 1 in this cycle
  input  logic              copy1_hold,    // a widening waits for the output of copy 1
  output logic [1:0][1:0][71:0] look_word,   // copy, half
  output logic              rb_busy,       // a read back is about to take copy 1

  // BUS
  input  logic              tbl_we,
  input  logic [6:0]        tbl_addr,
  input  logic [111:0]      tbl_wdata,
  input  logic              tbl_re,
  output logic [111:0]      tbl_rdata,
  input  logic [1:0]        ecc_inject,

  // EVENTS
  output logic              rb_corrected,
  output logic              rb_uncorrectable,
  output logic              scrub_uncorrectable,
  output logic              scrub_fixed
);

  // Second half of secded64_decode, from a registered syndrome
  function automatic secded64_dec_t secded64_correct(input logic [71:0] word, input logic [7:0] syndrome);
    secded64_dec_t result;

    result.corrected     = syndrome != '0 && SYNDROME_FIXABLE[syndrome];
    result.uncorrectable = syndrome != '0 && !SYNDROME_FIXABLE[syndrome];
    for (int i = 0; i < 64; i++)
      result.data[i] = !result.uncorrectable && (word[i] ^ (syndrome == SECDED64_COL[i]));
    return result;
  endfunction

  // MEMORIES, copy c, half h
  logic [1:0]            ram_we;
  logic [1:0][8:0]       ram_waddr;
  logic [1:0][1:0][71:0] ram_wdata;
  logic [1:0]            ram_re;
  logic [1:0][8:0]       ram_raddr;
  logic [1:0][1:0][71:0] ram_rdata;

  for (genvar c = 0; c < 2; c++) begin : g_copy
    for (genvar h = 0; h < 2; h++) begin : g_half
      ram_sdp #(
        .WIDTH     (72),
        .DEPTH     (512),
        .INIT_FILE (h == 0 ? INIT0 : INIT1)
      ) u_ram (
        .clk   (clk),
        .we    (ram_we[c]),
        .waddr (ram_waddr[c]),
        .wdata (ram_wdata[c][h]),
        .re    (ram_re[c]),
        .raddr (ram_raddr[c]),
        .rdata (ram_rdata[c][h])
      );
    end
  end

  assign look_word = ram_rdata;

  // WRITE, bus to both copies or scrub write-back to one
  logic              bus_we;
  logic              inject_single;
  logic              inject_double;
  logic [111:0]      wb_entry;
  logic [1:0][71:0]  wb_word;
  logic [1:0][71:0]  bus_word;
  logic [1:0][71:0]  write_word;

  assign bus_we = tbl_we && !rst;

  for (genvar h = 0; h < 2; h++) begin : g_encode
    logic [63:0] data;

    assign data        = {8'h00, tbl_wdata[56*h +: 56]};
    assign bus_word[h] = {secded64_check(data, 1'b0), data};
  end

  // The corrected entry is encoded one cycle after the decode, so the write-back waits a cycle.
  always_ff @(posedge clk)
    for (int h = 0; h < 2; h++)
      wb_word[h] <= {secded64_check({8'h00, wb_entry[56*h +: 56]}, 1'b0), 8'h00, wb_entry[56*h +: 56]};

  assign write_word = bus_we ? bus_word : wb_word;

  // An injected error is written into half 0 of both copies.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      inject_single <= 1'b0;
      inject_double <= 1'b0;
    end else if (bus_we) begin
      inject_single <= ecc_inject[0];
      inject_double <= ecc_inject[1];
    end else begin
      inject_single <= inject_single | ecc_inject[0];
      inject_double <= inject_double | ecc_inject[1];
    end

  // READ BACK AND SCRUB READS
  // The read back takes copy 1 ahead of the widenings, which hold off while rb_busy is high. The
  // scrubber reads a copy only in a cycle that registered state shows free of lookups, so that
  // the read address does not wait for the dispatch. The raw word is registered before the decode
  // to keep the EBR output delay and the decoder in separate cycles.
  logic       rb_req;
  logic       rb_issue;
  logic [6:0] rb_addr;
  logic       svc_copy;
  logic       svc_q_copy;
  logic       scrub_issue;
  logic [7:0] scrub_ptr;       // {copy, address}
  logic       scrub_ptr_mismatch;
  logic       rb_read;
  logic       scrub_read;
  logic [7:0] scrub_rd_ptr;
  logic       raw_rb;
  logic       raw_scrub;
  logic [1:0][71:0] raw_word;
  logic [1:0][7:0]  raw_syndrome;
  logic       dec_rb;
  logic       dec_scrub;
  logic [1:0][71:0] dec_word;
  logic [1:0][7:0]  dec_syndrome;
  secded64_dec_t [1:0] svc_dec;
  logic [111:0] dec_entry;
  logic       dec_corrected;
  logic       dec_uncorrectable;
  logic       scrub_cancel;
  logic       wb_pending;
  logic [7:0] wb_ptr;
  logic       wb_fire;
  logic       wb_ready;    // wb_word holds the encoded write-back
  logic       bus_hits_scrub;
  logic       bus_hits_wb;

  assign rb_busy     = tbl_re || rb_req;
  assign rb_issue    = rb_req && !copy1_hold;
  assign svc_copy    = rb_issue ? 1'b1 : scrub_ptr[7];
  assign scrub_issue = !rst && !rb_issue && !wb_pending && !scrub_read && !raw_scrub && !dec_scrub
                       && (scrub_ptr[7] ? copy1_idle : copy0_idle);

  tmr_reg #(.WIDTH(8)) u_scrub_ptr (
    .clk      (clk),
    .rst      (rst_tmr),
    .en       (scrub_issue),
    .d        (scrub_ptr + 8'd1),
    .q        (scrub_ptr),
    .mismatch (scrub_ptr_mismatch)
  );

  // DECODE IN TWO STEPS
  // The syndrome is registered with the word, and the correction is made from registers in
  // the cycle that used to hold the decoded word. The read back keeps its cycle.
  for (genvar h = 0; h < 2; h++) begin : g_decode
    assign raw_syndrome[h] = raw_word[h][71:64] ^ secded64_check(raw_word[h][63:0], 1'b0);
    assign svc_dec[h]      = secded64_correct(dec_word[h], dec_syndrome[h]);
  end

  assign dec_entry         = {svc_dec[1].data[55:0], svc_dec[0].data[55:0]};
  assign dec_corrected     = svc_dec[0].corrected | svc_dec[1].corrected;
  assign dec_uncorrectable = svc_dec[0].uncorrectable | svc_dec[1].uncorrectable;
  assign bus_hits_scrub    = bus_we && tbl_addr == scrub_rd_ptr[6:0];
  assign bus_hits_wb       = bus_we && tbl_addr == wb_ptr[6:0];
  assign wb_fire           = wb_pending && wb_ready && !bus_we;

  // The write-back is cancelled when the bus writes the same word at any time from the scrub read on.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rb_req       <= 1'b0;
      rb_addr      <= '0;
      rb_read      <= 1'b0;
      scrub_read   <= 1'b0;
      scrub_rd_ptr <= '0;
      raw_rb       <= 1'b0;
      raw_scrub    <= 1'b0;
      raw_word     <= '0;
      dec_rb       <= 1'b0;
      dec_scrub    <= 1'b0;
      dec_word     <= '0;
      dec_syndrome <= '0;
      scrub_cancel <= 1'b0;
      wb_pending   <= 1'b0;
      wb_ready     <= 1'b0;
      wb_ptr       <= '0;
      wb_entry     <= '0;
      tbl_rdata    <= '0;
      rb_corrected        <= 1'b0;
      rb_uncorrectable    <= 1'b0;
      scrub_uncorrectable <= 1'b0;
      scrub_fixed         <= 1'b0;
    end else begin
      if (tbl_re) begin
        rb_req  <= 1'b1;
        rb_addr <= tbl_addr;
      end else if (rb_issue) begin
        rb_req  <= 1'b0;
      end
      rb_read    <= rb_issue;
      scrub_read <= scrub_issue;
      raw_rb     <= rb_read;
      raw_scrub  <= scrub_read;
      if (rb_read || scrub_read) raw_word <= ram_rdata[svc_q_copy];
      if (scrub_issue) scrub_rd_ptr <= scrub_ptr;

      if (scrub_issue) scrub_cancel <= bus_we && tbl_addr == scrub_ptr[6:0];
      else if (bus_hits_scrub) scrub_cancel <= 1'b1;

      dec_rb       <= raw_rb;
      dec_scrub    <= raw_scrub;
      dec_word     <= raw_word;
      dec_syndrome <= raw_syndrome;

      if (dec_rb) tbl_rdata <= dec_entry;
      rb_corrected        <= dec_rb && dec_corrected && !dec_uncorrectable;
      rb_uncorrectable    <= dec_rb && dec_uncorrectable;
      scrub_uncorrectable <= dec_scrub && dec_uncorrectable;
      scrub_fixed         <= wb_fire;

      if (dec_scrub && dec_corrected && !dec_uncorrectable && !scrub_cancel && !bus_hits_scrub) begin
        wb_pending <= 1'b1;
        wb_ready   <= 1'b0;
        wb_ptr     <= scrub_rd_ptr;
        wb_entry   <= dec_entry;
      end else if (wb_fire || bus_hits_wb) begin
        wb_pending <= 1'b0;
      end else if (wb_pending) begin
        wb_ready <= 1'b1;
      end
    end

  always_ff @(posedge clk)
    svc_q_copy <= svc_copy;

  // PORTS
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      ram_re[c]    = 1'b0;
      ram_raddr[c] = '0;
      if (look_re[c]) begin
        ram_re[c]    = 1'b1;
        ram_raddr[c] = {2'b00, look_addr[c]};
      end else if (svc_copy == c[0] && rb_issue) begin
        ram_re[c]    = 1'b1;
        ram_raddr[c] = {2'b00, rb_addr};
      end else if (svc_copy == c[0] && scrub_issue) begin
        ram_re[c]    = 1'b1;
        ram_raddr[c] = {2'b00, scrub_ptr[6:0]};
      end

      ram_we[c]    = bus_we || (wb_fire && wb_ptr[7] == c[0]);
      ram_waddr[c] = {2'b00, bus_we ? tbl_addr : wb_ptr[6:0]};
      ram_wdata[c] = write_word;
    end

    for (int c = 0; c < 2; c++) begin
      if (bus_we && inject_single) ram_wdata[c][0][0]   = ~ram_wdata[c][0][0];
      if (bus_we && inject_double) ram_wdata[c][0][1:0] = ~ram_wdata[c][0][1:0];
    end
  end

  wire unused = scrub_ptr_mismatch;

endmodule
