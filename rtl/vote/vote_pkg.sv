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

  // WIDENING, the crossings that a new pair adds to an older hit
  typedef struct packed {
    logic [1:0]  layer;
    logic [5:0]  column;
    logic [11:0] stamp;
    logic [4:0]  fine;
    logic [31:0] crossings;
  } vote_widen_t;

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

  // {uncorrectable, corrected} of an entry
  function automatic logic [1:0] entry_flags(input logic [1:0][7:0] syndrome);
    logic [1:0] flags;

    flags = '0;
    for (int h = 0; h < 2; h++) begin
      flags[0] |= syndrome[h] != '0 && SYNDROME_FIXABLE[syndrome[h]];
      flags[1] |= syndrome[h] != '0 && !SYNDROME_FIXABLE[syndrome[h]];
    end
    return flags;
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

  // Slot groups of a job past their cutoff at margin m = n - 55 - 2 base, for a step in cycle n
  function automatic logic [8:0] closed_groups(input logic [12:0] m);
    logic [5:0] m_sat;
    logic [8:0] result;

    if (m[12])              m_sat = '0;
    else if (m[11:6] != '0) m_sat = '1;
    else                    m_sat = m[5:0];
    for (int g = 0; g < 9; g++) result[g] = m_sat > 6'(4 * g);
    return result;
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

  // Exactly one of the 16 crossing pairs of a ring is set. A job's slot groups are such pairs, so
  // this tells a one-group job without the rotation.
  function automatic logic single_group(input logic [31:0] ring);
    logic [15:0] pairs;
    logic [3:0]  any;
    logic [3:0]  many;

    for (int m = 0; m < 16; m++) pairs[m] = ring[2 * m] | ring[2 * m + 1];
    for (int q = 0; q < 4; q++) begin
      any[q]  = pairs[4 * q +: 4] != '0;
      many[q] = $countones(pairs[4 * q +: 4]) > 1;
    end
    return many == '0 && $countones(any) == 1;
  endfunction

  // First even crossing of the window [T - 15, T]
  function automatic logic [11:0] job_base(input logic [11:0] stamp);
    return (stamp - 12'd15) & ~12'd1;
  endfunction

  // Job of one hit from its crossings on the ring of 32 and its base
  function automatic vote_job_t make_job(input logic [1:0] layer, input logic [5:0] column, input logic even,
                                         input logic [11:0] base, input logic [31:0] ring);
    vote_job_t job;

    job.layer  = layer;
    job.column = column;
    job.base   = base;
    job.even   = even;
    for (int u = 0; u < 18; u++)
      job.x[u] = ring[5'(u) + base[4:0]];
    return job;
  endfunction

endpackage
