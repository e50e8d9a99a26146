// One histogram way: the ECC read-modify-write pipeline around its EBR pair.
module hist_way
  import dtt_constants_pkg::*;
#(
  parameter int WAY = 0
) (
  input  logic             clk,
  input  logic             rst,

  // VOTE FROM THE BANK
  input  logic             vote_valid,
  input  logic [6:0]       vote_word,     // {addr, turn}
  input  logic [63:0]      vote_mask,     // mask of the vote in D

  // SCHEDULE
  input  logic [7:0]       slot,          // {turn, G, k} of the scan in this cycle
  input  logic             sweep_busy,

  // ECC INJECTION
  output logic             vote_in_r,     // a vote write-back is in M in two cycles
  input  logic [1:0]       inject_flip,   // data bits to invert on this cycle's vote write

  // SCAN OUTPUT
  output logic             scan_valid,
  output logic [63:0]      scan_flags,

  output logic             evt_corrected,
  output logic             evt_uncorrectable
);

  localparam logic HALF = 1'(WAY / 8);

  // SCAN READ OF THIS WAY
  // In cycle k of group G the ways of half (k + G) mod 2 read, each the word
  // at {G, k[1]}.
  logic       scan_hit, issue;
  logic [5:0] scan_addr, read_addr;

  always_comb begin
    scan_hit  = (slot[0] ^ slot[2]) == HALF;
    scan_addr = {slot[6:2], slot[1]};
    issue     = scan_hit || vote_valid;
    read_addr = scan_hit ? scan_addr : vote_word[6:1];
  end

  // PIPELINE REGISTERS
  // The write of an operation issued in cycle c lands at the end of c + 3.
  // A read issued in cycle c sees every write made before the end of c - 1,
  // so the writes of the three operations issued before it are forwarded,
  // all from M. That of c - 3 is captured at issue, c - 2 is taken in R and
  // c - 1 in D.
  logic              r_valid, r_scan, r_turn, r_near2, r_near3;
  logic [5:0]        r_addr;
  logic [63:0]       r_held;
  logic              r_held_turn, r_held_scan;

  logic              d_valid, d_scan, d_turn, d_forward, d_kill, d_stale;
  logic              d_near1, d_near1_live, d_near1_stale;
  logic [5:0]        d_addr;
  logic [63:0]       d_data;
  logic [7:0]        d_syndrome;

  logic              m_valid, m_scan, m_turn;
  logic [5:0]        m_addr;
  logic [63:0]       m_data, m_write;

  logic [71:0]       read_word;
  logic              m_write_turn;

  assign m_write_turn = m_scan ? !m_turn : m_turn;

  // ISSUE TO R
  logic near2, near3;

  always_comb begin
    near2 = d_valid && d_addr == read_addr;
    near3 = m_valid && m_addr == read_addr;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) r_valid <= 1'b0;
    else     r_valid <= issue;
  end

  always_ff @(posedge clk) begin
    r_scan      <= scan_hit;
    r_addr      <= read_addr;
    r_turn      <= scan_hit ? slot[7] : vote_word[0];
    r_near2     <= near2;
    r_near3     <= near3;
    r_held      <= m_data;
    r_held_turn <= m_write_turn;
    r_held_scan <= m_scan;
  end

  // R TO D
  // The EBR output is slow (about 4.3 ns), so only the syndrome and the
  // choice of a forwarded word are made in R. A forwarded word bypasses the
  // correction with a zero syndrome. A forwarded scan write is the zero word,
  // and a forwarded word of the other turn is stale.
  logic       forward_now, forward_scan, forward_turn;
  logic [7:0] syndrome;

  always_comb begin
    forward_now  = r_near2 || r_near3;
    forward_scan = r_near2 ? m_scan : r_held_scan;
    forward_turn = r_near2 ? m_write_turn : r_held_turn;
    syndrome     = read_word[71:64] ^ secded64_check(read_word[63:0], r_turn);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) d_valid <= 1'b0;
    else     d_valid <= r_valid;
  end

  always_ff @(posedge clk) begin
    d_scan        <= r_scan;
    d_addr        <= r_addr;
    d_turn        <= r_turn;
    d_forward     <= forward_now;
    d_stale       <= forward_now && forward_turn != r_turn;
    d_kill        <= forward_now && (forward_scan || forward_turn != r_turn);
    d_near1       <= d_valid && d_addr == r_addr;
    d_near1_live  <= d_valid && d_addr == r_addr && !d_scan && d_turn == r_turn;
    d_near1_stale <= d_valid && d_addr == r_addr && (d_scan ? !d_turn : d_turn) != r_turn;
    d_syndrome    <= forward_now ? 8'd0 : syndrome;
    if (r_near2)      d_data <= m_data;
    else if (r_near3) d_data <= r_held;
    else              d_data <= read_word[63:0];
  end

  // D: CORRECTION, FORWARDING FROM M, MERGE
  // The M word is a scan's flags when M holds a scan, so a scan write is
  // never forwarded from M as data. Scans during the sweep read as zero.
  secded64_dec_t decoded;
  logic          forwarded, kill, stale;
  logic [63:0]   mask, merged;

  hist_decode u_decode (
    .data     (d_data),
    .syndrome (d_syndrome),
    .kill     (kill),
    .decoded  (decoded)
  );

  always_comb begin
    forwarded = d_forward || d_near1;
    stale     = d_near1 ? d_near1_stale : d_stale;
    kill      = d_kill || d_near1 || (d_scan && sweep_busy);
    mask      = d_scan ? 64'd0 : vote_mask;
    merged    = (d_near1_live ? m_data : 64'd0) | decoded.data | mask;
  end

  // Events are registered here, because the OR over the ways spans the
  // whole plane.
  logic checked_read;

  assign checked_read = d_valid && !sweep_busy;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      evt_corrected     <= 1'b0;
      evt_uncorrectable <= 1'b0;
    end else begin
      evt_corrected     <= checked_read && !forwarded && decoded.corrected;
      evt_uncorrectable <= checked_read && (forwarded ? stale : decoded.uncorrectable);
    end
  end

  // D TO M
  always_ff @(posedge clk or posedge rst) begin
    if (rst) m_valid <= 1'b0;
    else     m_valid <= d_valid;
  end

  // The write data of a scan is cleared by the register's own reset, which
  // costs no logic, and M keeps the flags for the scan output.
  always_ff @(posedge clk) begin
    m_scan <= d_scan;
    m_addr <= d_addr;
    m_turn <= d_turn;
    m_data <= merged;
    if (d_scan) m_write <= 64'd0;
    else        m_write <= merged;
  end

  assign vote_in_r  = r_valid && !r_scan;
  assign scan_valid = m_valid && m_scan;
  assign scan_flags = m_data;

  // MEMORY
  // A scan writes the zero word of the next turn, whose check bits are the
  // turn column alone. Injected errors reach the EBR only, so a forwarded
  // word stays clean and the flipped bit is seen by the next read from
  // memory. Only the low 64 addresses are used.
  logic [7:0] write_check;

  assign write_check = m_scan ? {8{m_write_turn}} : secded64_check(m_data, m_write_turn);

  hist_ram #(.WIDTH(72), .DEPTH(512)) u_ram (
    .clk   (clk),
    .we    (m_valid),
    .waddr ({3'd0, m_addr}),
    .wdata ({write_check, m_write ^ {62'd0, m_scan ? 2'b00 : inject_flip}}),
    .re    (issue),
    .raddr ({3'd0, read_addr}),
    .rdata (read_word)
  );

`ifndef SYNTHESIS
  // WRITE ORDER CHECK
  // A vote must be issued before the scan read of its word for its turn.
  // owner holds the turn that each word belongs to after its last scan read.
  // The slot steps by one every cycle while bx counts. Any other step (a load,
  // reload or slip of bx, or a reset) forgets the turns of the earlier scans,
  // because they belong to the old count, and a word is checked again from
  // its next scan read. A vote in the cycle of the step is not checked,
  // since the old turns are cleared only at its end.
  logic [63:0] owner, owner_known;
  logic [7:0]  slot_last;
  logic        slot_steady;

  always_ff @(posedge clk) slot_last <= slot;

  assign slot_steady = slot == slot_last + 8'd1;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) owner_known <= '0;
    else begin
      if (!slot_steady) owner_known <= '0;
      if (scan_hit) begin
        owner[scan_addr]       <= !slot[7];
        owner_known[scan_addr] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (vote_valid && slot_steady && owner_known[read_addr])
      assert (owner[read_addr] == vote_word[0])
        else $error("way %0d: vote for addr %0d turn %0d issued after its scan read", WAY, read_addr, vote_word[0]);
  end
`endif

endmodule
