// Local records and helpers of the vote generator.
package vote_pkg;

  // TABLE PLACE, as the word builders read it
  // Slot u of the place is crossing base + u, with base = (T - 15) & ~1, so slot group g holds
  // slots 2g and 2g + 1. An end of pair p has moved for slot u when u < move[2p + end].
  typedef struct packed {
    logic [5:0]        group;      // base[6:1]
    logic [1:0][2:0]   way_base;   // per position group: (4 pg[0] + layer + 3 pg[2:1]) mod 8
    logic [1:0][1:0]   pg_high;    // per position group: pg[2:1]
    logic [2:0]        bin;        // column[2:0]
    logic              edge_column;  // column 0 or 63
    logic [16:0]       x;          // slots to vote, none when the entry is uncorrectable
    logic [7:0][1:0]   lo;
    logic [7:0][1:0]   hi;
    logic [15:0][4:0]  move;       // {hi, lo} per pair
  } vote_place_t;

  // JOB, the crossings of one hit still to vote, as the table's flags need it
  typedef struct packed {
    logic [1:0]  layer;
    logic [5:0]  column;
    logic [11:0] base;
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

  // v <= j for a constant j, as plain logic rather than a carry chain
  function automatic logic at_most(input logic [4:0] v, input int j);
    logic result;

    result = 1'b1;
    for (int i = 0; i < 5; i++)
      result = j[i] ? (!v[i] || result) : (!v[i] && result);
    return result;
  endfunction

  // Crossings [T - 15 + cut, T] of a hit as a ring of 32 (bit t0 mod 32), the circular interval
  // from its first crossing to T
  function automatic logic [31:0] window_ring(input logic [4:0] stamp, input logic [4:0] cut);
    logic [3:0]  last;     // 15 - cut
    logic [4:0]  first;
    logic        wraps;
    logic [31:0] ring;

    last  = 4'(5'd15 - cut);
    first = stamp - 5'(last);
    wraps = stamp < 5'(last);
    for (int j = 0; j < 32; j++) begin
      logic from_first;
      logic to_stamp;

      from_first = at_most(first, j);
      to_stamp   = at_most(~stamp, 31 - j);
      ring[j]    = cut <= 5'd15 && (wraps ? from_first || to_stamp : from_first && to_stamp);
    end
    return ring;
  endfunction

  // Position groups {high, low} of the columns c - 1 to c + 1
  function automatic logic [1:0][2:0] position_groups(input logic [5:0] column);
    logic [5:0] below;
    logic [5:0] above;

    below = column == 6'd0 ? 6'd0 : column - 6'd1;
    above = column == 6'd63 ? 6'd63 : column + 6'd1;
    return {3'(above >> 3), 3'(below >> 3)};
  endfunction

  // First even crossing of the window [T - 15, T]
  function automatic logic [11:0] job_base(input logic [11:0] stamp);
    return (stamp - 12'd15) & ~12'd1;
  endfunction

  // Crossings of a hit from the ring of 32 and its base
  function automatic logic [17:0] place_crossings(input logic [31:0] ring, input logic [4:0] base);
    logic [17:0] x;

    for (int u = 0; u < 18; u++)
      x[u] = ring[5'(u) + base];
    return x;
  endfunction

  // Lowest set bit of 64, from prefix ORs over groups of 4 and 16
  function automatic logic [63:0] lowest64(input logic [63:0] v);
    logic [15:0] quad;
    logic [3:0]  hex;
    logic [63:0] result;

    for (int q = 0; q < 16; q++) quad[q] = v[4 * q +: 4] != '0;
    for (int h = 0; h < 4; h++) hex[h] = quad[4 * h +: 4] != '0;
    for (int i = 0; i < 64; i++) begin
      logic ahead;

      ahead = 1'b0;
      for (int j = 4 * (i / 4); j < i; j++) ahead |= v[j];
      for (int q = 4 * (i / 16); q < i / 4; q++) ahead |= quad[q];
      for (int h = 0; h < i / 16; h++) ahead |= hex[h];
      result[i] = v[i] && !ahead;
    end
    return result;
  endfunction

  // Lowest set bit
  function automatic logic [31:0] lowest32(input logic [31:0] v);
    logic [7:0]  quad;
    logic [31:0] result;

    for (int q = 0; q < 8; q++) quad[q] = v[4 * q +: 4] != '0;
    for (int i = 0; i < 32; i++) begin
      logic ahead;

      ahead = 1'b0;
      for (int j = 4 * (i / 4); j < i; j++) ahead |= v[j];
      for (int q = 0; q < i / 4; q++) ahead |= quad[q];
      result[i] = v[i] && !ahead;
    end
    return result;
  endfunction

  // Place record of a job. The drift crossing of slot u is k = (even ? 16 : 15) - u, and an end
  // with move point m has moved when k >= m, that is when u < max(0, (even ? 17 : 16) - m).
  // Only the slots of the window [T - 15, T] can be set in x, so k never wraps there.
  function automatic vote_place_t place_record(input logic [1:0] layer, input logic [5:0] column,
                                               input logic [5:0] group, input logic even,
                                               input logic [16:0] x, input logic bad,
                                               input logic [111:0] entry);
    vote_place_t     place;
    logic [1:0][2:0] pg;

    pg = position_groups(column);
    place.group = group;
    for (int h = 0; h < 2; h++) begin
      place.way_base[h] = {pg[h][0], 2'b00} + 3'(layer) + {pg[h][2:1], 1'b0} + 3'(pg[h][2:1]);
      place.pg_high[h]  = pg[h][2:1];
    end
    place.bin         = column[2:0];
    place.edge_column = column == 6'd0 || column == 6'd63;
    place.x           = bad ? '0 : x;
    for (int p = 0; p < 8; p++) begin
      place.lo[p] = entry[14 * p +: 2];
      place.hi[p] = entry[14 * p + 7 +: 2];
      for (int e = 0; e < 2; e++) begin
        logic [5:0] limit;

        limit = (even ? 6'd17 : 6'd16) - {1'b0, entry[14 * p + 7 * e + 2 +: 5]};
        place.move[2 * p + e] = limit[5] ? 5'd0 : limit[4:0];
      end
    end
    return place;
  endfunction

endpackage
