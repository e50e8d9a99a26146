// Local records and helpers of the vote generator.
package vote_pkg;

  // BUILDER JOB
  // x[u] is crossing base + u, with base = (T - 15) & ~1, so group g holds x[2g] and x[2g + 1].
  typedef struct packed {
    logic [1:0]  layer;
    logic [5:0]  column;
    logic [11:0] base;
    logic        even;     // T even, so k = 16 - u rather than 15 - u
    logic [17:0] x;
  } vote_job_t;

  // RAW TABLE ENTRY, both halves with their syndromes
  typedef struct packed {
    logic [1:0][71:0] word;
    logic [1:0][7:0]  syndrome;
  } vote_raw_t;

  // SECDED FLAGS FROM THE SYNDROME
  // Syndromes with one bit set or equal to a data column are corrected. The flags are read
  // from this table, which maps to two LUT levels, and not from the decoder's loop.
  function automatic logic [255:0] fixable_table();
    logic [255:0] table_bits;

    for (int s = 0; s < 256; s++) begin
      table_bits[s] = $countones(8'(s)) == 1;
      for (int i = 0; i < 64; i++)
        if (dtt_constants_pkg::SECDED64_COL[i] == 8'(s)) table_bits[s] = 1'b1;
    end
    return table_bits;
  endfunction

  localparam logic [255:0] SYNDROME_FIXABLE = fixable_table();

  function automatic vote_raw_t raw_entry(input logic [1:0][71:0] word);
    vote_raw_t raw;

    raw.word = word;
    for (int h = 0; h < 2; h++)
      raw.syndrome[h] = word[h][71:64] ^ dtt_constants_pkg::secded64_check(word[h][63:0], 1'b0);
    return raw;
  endfunction

  // Corrected entry {bad, fixed, entry[111:0]}
  function automatic logic [113:0] fix_entry(input vote_raw_t raw);
    logic [111:0] entry;
    logic         fixed;
    logic         bad;

    fixed = 1'b0;
    bad   = 1'b0;
    for (int h = 0; h < 2; h++) begin
      fixed |= raw.syndrome[h] != '0 && SYNDROME_FIXABLE[raw.syndrome[h]];
      bad   |= raw.syndrome[h] != '0 && !SYNDROME_FIXABLE[raw.syndrome[h]];
      for (int i = 0; i < 56; i++)
        entry[56 * h + i] = raw.word[h][i] ^ (raw.syndrome[h] == dtt_constants_pkg::SECDED64_COL[i]);
    end
    return {bad, fixed, entry};
  endfunction

  // Crossings [T - 15 + cut, T] of a hit as a ring of 32 (bit t0 mod 32)
  function automatic logic [31:0] window_ring(input logic [4:0] stamp, input logic [4:0] cut);
    logic [31:0] reversed;   // bit 31 - k is crossing T - k
    logic [31:0] ring;

    reversed = '0;
    for (int k = 0; k < 16; k++)
      reversed[31 - k] = 6'(k) + 6'(cut) <= 6'd15;
    for (int j = 0; j < 32; j++)
      ring[j] = reversed[5'(j) - stamp - 5'd1];
    return ring;
  endfunction

  // Job of one hit from its crossings on the ring of 32
  function automatic vote_job_t make_job(input logic [1:0] layer, input logic [5:0] column, input logic [11:0] stamp,
                                         input logic [31:0] ring);
    vote_job_t job;

    job.layer  = layer;
    job.column = column;
    job.base   = (stamp - 12'd15) & ~12'd1;
    job.even   = !stamp[0];
    for (int u = 0; u < 18; u++)
      job.x[u] = ring[5'(u) + job.base[4:0]];
    return job;
  endfunction

endpackage
