// One histogram way: vote queues, issue and the ECC read-modify-write pipeline.
module hist_way
  import dtt_constants_pkg::*;
#(
  parameter int WAY         = 0,
  parameter int QUEUE_DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst,

  // VOTES, one queue per input port
  input  logic [1:0]       push_valid,
  input  logic [1:0][4:0]  push_way,
  input  logic [1:0][9:0]  push_head,    // {addr, turn}
  input  logic [1:0][63:0] push_mask,
  output logic [1:0]       nearly_full,
  input  logic             flush,

  // SCHEDULE
  input  logic [4:0]       next_group,   // oldest open group, t0[6:2]
  input  logic [11:0]      scan_rotation, // one-hot (G + 10 k) mod 12
  input  logic [2:0]       scan_cycle,   // k
  input  logic [3:0]       scan_group,
  input  logic             scan_turn,
  input  logic             sweep_busy,

  // ECC INJECTION
  output logic             vote_in_r,    // a vote write-back is in M in two cycles
  input  logic [1:0]       inject_flip,  // data bits to invert on this cycle's write

  // SCAN OUTPUT
  output logic             scan_valid,
  output logic [3:0]       scan_pg,
  output logic [1:0]       scan_layer,
  output logic [63:0]      scan_flags,

  output logic             evt_late,
  output logic             evt_corrected,
  output logic             evt_uncorrectable
);

  localparam int M_INDEX = WAY / 2;
  localparam logic LAYER_HIGH = 1'(WAY % 2);
  localparam logic [4:0] LAST_OPEN_AGE = 5'd14;
  localparam int SLOT_W = $clog2(QUEUE_DEPTH);

  // QUEUES
  logic [1:0][9:0]        head;
  logic [1:0][SLOT_W-1:0] head_slot;
  logic [1:0][63:0]       queue_mask;
  logic [1:0]             empty, pop, push;
  logic [SLOT_W-1:0]      d_slot;

  for (genvar p = 0; p < 2; p++) begin : g_queue
    assign push[p] = push_valid[p] && push_way[p] == 5'(WAY);

    hist_queue #(.HEAD_WIDTH(10), .MASK_WIDTH(64), .DEPTH(QUEUE_DEPTH), .FULL_LEVEL(QUEUE_DEPTH - 3)) u_queue (
      .clk         (clk),
      .rst         (rst),
      .flush       (flush),
      .push        (push[p]),
      .push_head   (push_head[p]),
      .push_mask   (push_mask[p]),
      .pop         (pop[p]),
      .head        (head[p]),
      .head_slot   (head_slot[p]),
      .empty       (empty[p]),
      .nearly_full (nearly_full[p]),
      .mask_slot   (d_slot),
      .mask        (queue_mask[p])
    );
  end

  // SCAN WORD OF THIS WAY
  // In cycle k the words of pg 2k + pg[0] and layer l sit at m = r + 5 pg[0]
  // + 3 l[0] with r = (G + 10 k) mod 12, so this way reads at most one.
  logic scan_hit, scan_pg_low, scan_l0;

  always_comb begin
    scan_hit    = scan_rotation[M_INDEX] || scan_rotation[(M_INDEX + 9) % 12]
               || scan_rotation[(M_INDEX + 7) % 12] || scan_rotation[(M_INDEX + 4) % 12];
    scan_pg_low = scan_rotation[(M_INDEX + 7) % 12] || scan_rotation[(M_INDEX + 4) % 12];
    scan_l0     = scan_rotation[(M_INDEX + 9) % 12] || scan_rotation[(M_INDEX + 4) % 12];
  end

  // ISSUE
  // A scan read takes the cycle, else the queue whose head has the older
  // slot group. A vote is late when its group is not among the 15 groups
  // from next_group on, and it is dropped when it is chosen. Within the
  // window the older head is found from the gap between the two groups
  // alone, which keeps next_group off the read address path, and the ages
  // of both heads are found in parallel with the choice.
  logic [4:0]       group_gap;
  logic [1:0][4:0]  head_age;
  logic             pick, vote_slot, vote_late, issue;
  logic [9:0]       vote_head;
  logic [8:0]       read_addr;

  always_comb begin
    group_gap   = {head[0][0], head[0][9:6]} - {head[1][0], head[1][9:6]};
    pick        = empty[0] || (!empty[1] && group_gap != 5'd0 && !group_gap[4]);
    vote_head   = pick ? head[1] : head[0];
    head_age[0] = {head[0][0], head[0][9:6]} - next_group;
    head_age[1] = {head[1][0], head[1][9:6]} - next_group;
    vote_slot   = !scan_hit && !(empty[0] && empty[1]);
    vote_late   = pick ? head_age[1] > LAST_OPEN_AGE : head_age[0] > LAST_OPEN_AGE;
    pop         = vote_slot ? (pick ? 2'b10 : 2'b01) : 2'b00;
    issue       = scan_hit || (vote_slot && !vote_late);
    read_addr   = scan_hit ? {scan_group, scan_cycle, scan_pg_low, scan_l0} : vote_head[9:1];
  end

  // PIPELINE REGISTERS
  // The write of an operation issued in cycle c lands at the end of c + 3.
  // A read issued in cycle c sees every write made before the end of c - 1,
  // so the writes of the three operations issued before it are forwarded,
  // all from M. That of c - 3 is captured at issue, c - 2 is taken in R and
  // c - 1 in D.
  logic              r_valid, r_scan, r_port, r_turn, r_near2, r_near3;
  logic [8:0]        r_addr;
  logic [SLOT_W-1:0] r_slot;
  logic [63:0]       r_held;
  logic              r_held_turn, r_held_scan;

  logic              d_valid, d_scan, d_port, d_turn, d_forward, d_kill, d_stale;
  logic              d_near1, d_near1_live, d_near1_stale;
  logic [8:0]        d_addr;
  logic [63:0]       d_data;
  logic [7:0]        d_syndrome;

  logic              m_valid, m_scan, m_turn;
  logic [8:0]        m_addr;
  logic [63:0]       m_data;

  logic [71:0]       read_word;
  logic              m_write_turn;

  assign m_write_turn = m_scan ? !m_turn : m_turn;

  // ISSUE TO R
  // The address compares for forwarding are made for all three candidates
  // and selected afterwards, which keeps them out of the path from the
  // queue heads through the choice of the older head.
  logic [2:0] near2, near3;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      automatic logic [8:0] candidate = (i == 2) ? {scan_group, scan_cycle, scan_pg_low, scan_l0} : head[i][9:1];
      near2[i] = d_valid && d_addr == candidate;
      near3[i] = m_valid && m_addr == candidate;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) r_valid <= 1'b0;
    else     r_valid <= issue;
  end

  always_ff @(posedge clk) begin
    r_scan      <= scan_hit;
    r_port      <= pick;
    r_slot      <= head_slot[pick];
    r_addr      <= read_addr;
    r_turn      <= scan_hit ? scan_turn : vote_head[0];
    r_near2     <= scan_hit ? near2[2] : (pick ? near2[1] : near2[0]);
    r_near3     <= scan_hit ? near3[2] : (pick ? near3[1] : near3[0]);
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
    d_port        <= r_port;
    d_slot        <= r_slot;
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
    mask      = d_scan ? 64'd0 : queue_mask[d_port];
    merged    = (d_near1_live ? m_data : 64'd0) | decoded.data | mask;
  end

  // Events are registered here, because the OR over the ways spans the
  // whole plane.
  logic checked_read;

  assign checked_read = d_valid && !sweep_busy;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      evt_late          <= 1'b0;
      evt_corrected     <= 1'b0;
      evt_uncorrectable <= 1'b0;
    end else begin
      evt_late          <= vote_slot && vote_late;
      evt_corrected     <= checked_read && !forwarded && decoded.corrected;
      evt_uncorrectable <= checked_read && (forwarded ? stale : decoded.uncorrectable);
    end
  end

  // D TO M
  always_ff @(posedge clk or posedge rst) begin
    if (rst) m_valid <= 1'b0;
    else     m_valid <= d_valid;
  end

  always_ff @(posedge clk) begin
    m_scan <= d_scan;
    m_addr <= d_addr;
    m_turn <= d_turn;
    m_data <= merged;
  end

  assign vote_in_r  = r_valid && !r_scan;
  assign scan_valid = m_valid && m_scan;
  assign scan_pg    = m_addr[4:1];
  assign scan_layer = {LAYER_HIGH, m_addr[0]};
  assign scan_flags = m_data;

  // MEMORY
  // A scan writes the zero word of the next turn, whose check bits are the
  // turn column alone. Injected errors reach the EBR only, so a forwarded
  // word stays clean and the flipped bit is seen by the next read from
  // memory.
  logic [63:0] write_data;
  logic [7:0]  write_check;

  always_comb begin
    write_data  = m_scan ? 64'd0 : m_data;
    write_check = m_scan ? {8{m_write_turn}} : secded64_check(m_data, m_write_turn);
  end

  hist_ram #(.WIDTH(72), .DEPTH(512)) u_ram (
    .clk   (clk),
    .we    (m_valid),
    .waddr (m_addr),
    .wdata ({write_check, write_data ^ {62'd0, inject_flip}}),
    .re    (issue),
    .raddr (read_addr),
    .rdata (read_word)
  );

endmodule
