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

  // OFFER OF ONE GROUP OF A TABLE PLACE, as the next pick sees it
  typedef struct packed {
    logic [3:0]      group;
    logic [1:0]      valid;      // pending, by word
    logic [1:0]      urgent;     // offered and urgent
    logic [1:0]      normal;     // offered and not urgent
    logic [1:0][2:0] port;
    logic [1:0][7:0] ports;      // port, one-hot
  } vote_offer_t;

  // JOB PREPARED FOR THE TABLE, everything that the place taking it registers
  typedef struct packed {
    logic [6:0]      margin;     // margin of the place's second pick
    logic            delta;
    logic            two;
    logic [1:0][2:0] port;
    logic [1:0]      half;
    logic [17:0]     dropped;    // words past their read at the write, 2 g + i
    vote_offer_t     a;
    vote_offer_t     b;
    logic [8:0]      tail;
  } vote_prep_t;

  // Margin of the first pick after a table write in cycle c, 13 bits
  function automatic logic [12:0] write_margin(input logic [12:0] c, input logic [11:0] base,
                                               input logic [1:0] pg_high);
    return c + 13'd1 - 13'd58 - {base, 1'b0} - 13'(pg_high);
  endfunction

  // Margins of a place are 7-bit two's complement, saturated at -64 and 63
  function automatic logic [6:0] saturate_margin(input logic [12:0] margin);
    if (margin[12] && margin[11:6] != '1)       return 7'h40;
    else if (!margin[12] && margin[11:6] != '0) return 7'h3f;
    else                                        return margin[6:0];
  endfunction

  function automatic logic [6:0] step_margin(input logic [6:0] e);
    return e == 7'd63 ? e : e + 7'd1;
  endfunction

  // group_past(e, delta) holds e - delta >= 4 g for each slot group g, flags indexed 2 g + i: the
  // words of position group i are at or past their read when issued two cycles after a pick
  // with margin e.
  function automatic logic [17:0] group_past(input logic [6:0] e, input logic delta);
    logic [9:0]  reached;    // e / 4 >= g
    logic [17:0] result;

    for (int q = 0; q < 16; q++)
      if (e[5:2] == 4'(q))
        for (int g = 0; g < 10; g++) reached[g] = q >= g;
    for (int g = 0; g < 9; g++) begin
      result[2 * g]     = !e[6] && reached[g];
      result[2 * g + 1] = !e[6] && (delta ? reached[g + 1] || (reached[g] && e[1:0] != '0) : reached[g]);
    end
    return result;
  endfunction

  // The words of group g are past their read for g < reach and urgent for g <= reach, with
  // reach = floor((e - delta) / 4) + 1, signed.
  function automatic logic [1:0][5:0] group_reach(input logic [6:0] e, input logic delta);
    logic [5:0] quarter;

    quarter = 6'(signed'(e[6:2])) + 6'd1;
    return {delta && e[1:0] == '0 ? quarter - 6'd1 : quarter, quarter};
  endfunction

  function automatic logic group_below(input logic [3:0] group, input logic [5:0] limit);
    return signed'({2'b00, group}) < signed'(limit);
  endfunction

  function automatic vote_offer_t group_offer(input logic [3:0] group, input logic [1:0] valid,
                                              input logic [1:0][5:0] limit, input logic [1:0][2:0] port0,
                                              input logic [1:0] half0, input logic free);
    vote_offer_t result;

    result.group = group;
    result.valid = valid;
    for (int i = 0; i < 2; i++) begin
      logic ok;
      logic urgent;

      ok     = valid[i] && (half0[i] ^ group[0]) == free;
      urgent = group_below(group, limit[i]) || {2'b00, group} == limit[i];
      result.urgent[i] = ok && urgent;
      result.normal[i] = ok && !urgent;
      result.port[i]   = port0[i] + {group[1:0], 1'b0};
      for (int p = 0; p < 8; p++) result.ports[i][p] = result.port[i] == 3'(p);
    end
    return result;
  endfunction

  function automatic logic [3:0] encode9(input logic [8:0] onehot);
    logic [3:0] result;

    result = '0;
    for (int g = 0; g < 9; g++)
      if (onehot[g]) result |= 4'(g);
    return result;
  endfunction

  function automatic logic [8:0] lowest9(input logic [8:0] v);
    logic [8:0] result;
    logic       seen;

    seen = 1'b0;
    for (int g = 0; g < 9; g++) begin
      result[g] = v[g] && !seen;
      seen |= v[g];
    end
    return result;
  endfunction

  // Offer of the group picked by a one-hot vector, urgent where the group's mask bit is set. The
  // port is selected by the group's position in its quad, so that no adder follows the pick.
  function automatic vote_offer_t masked_offer(input logic [8:0] onehot, input logic [1:0] valid,
                                               input logic [1:0][8:0] urgent_at, input logic [1:0][2:0] port0,
                                               input logic [1:0] half0, input logic free);
    vote_offer_t result;
    logic [3:0]  quad;       // group mod 4, one-hot, 0 when no group is picked

    quad[0] = onehot[0] || onehot[4] || onehot[8] || onehot == '0;
    quad[1] = onehot[1] || onehot[5];
    quad[2] = onehot[2] || onehot[6];
    quad[3] = onehot[3] || onehot[7];
    result.group = encode9(onehot);
    result.valid = valid;
    for (int i = 0; i < 2; i++) begin
      logic ok;
      logic urgent;

      ok     = valid[i] && (half0[i] ^ (quad[1] || quad[3])) == free;
      urgent = (onehot & urgent_at[i]) != '0;
      result.urgent[i] = ok && urgent;
      result.normal[i] = ok && !urgent;
      result.port[i]   = '0;
      for (int q = 0; q < 4; q++)
        if (quad[q]) result.port[i] |= port0[i] + 3'(2 * q);
      for (int p = 0; p < 8; p++) result.ports[i][p] = result.port[i] == 3'(p);
    end
    return result;
  endfunction

  // Slot groups of a job with a crossing, from its ring of 32 and base[4:1]
  function automatic logic [8:0] crossing_groups(input logic [31:0] ring, input logic [3:0] first_pair);
    logic [15:0] pairs;
    logic [8:0]  groups;

    for (int j = 0; j < 16; j++) pairs[j] = ring[2 * j] || ring[2 * j + 1];
    for (int g = 0; g < 9; g++) groups[g] = pairs[4'(g) + first_pair];
    return groups;
  endfunction

  // e >= j for a 7-bit signed margin and a constant j, as plain logic rather than a carry chain
  function automatic logic margin_at_least(input logic [6:0] e, input int j);
    logic [6:0] biased;
    int         level;
    logic       result;

    biased = {!e[6], e[5:0]};
    level  = j + 64;
    if (level <= 0)  return 1'b1;
    if (level > 127) return 1'b0;
    result = 1'b1;
    for (int i = 0; i < 7; i++)
      result = level[i] ? biased[i] && result : biased[i] || result;
    return result;
  endfunction

  // A job as a table write puts it into a place: the margin e of the first pick, the words
  // already past their read dropped, the first two groups left and their offers.
  function automatic vote_prep_t prepare_job(input logic [1:0] layer, input logic [5:0] column,
                                             input logic [1:0] g0, input logic [8:0] hit_groups,
                                             input logic [6:0] e, input logic free);
    vote_prep_t      prep;
    logic [1:0][2:0] pg;
    logic [1:0][8:0] urgent_at;
    logic [17:0]     words;
    logic [17:0]     closed;
    logic [17:0]     left;
    logic [8:0]      groups;
    logic [8:0]      first;
    logic [8:0]      second;
    logic [1:0]      a_valid;
    logic [1:0]      b_valid;

    pg         = position_groups(column);
    prep.two   = pg[0] != pg[1];
    prep.delta = pg[0][2:1] != pg[1][2:1];
    for (int i = 0; i < 2; i++) begin
      prep.port[i] = {pg[i][0], 2'b00} + 3'(layer) + {g0, 1'b0} + {pg[i][2:1], 1'b0} + 3'(pg[i][2:1]);
      prep.half[i] = pg[i][1] ^ g0[0];
    end
    prep.margin = step_margin(e);

    // A word of group g is past its read when e >= 4 g + d and urgent when e >= 4 g - 4 + d,
    // with d = 1 for the high word of a job whose second position group reads a cycle later.
    for (int g = 0; g < 9; g++) begin
      closed[2 * g]       = margin_at_least(e, 4 * g);
      closed[2 * g + 1]   = prep.delta ? margin_at_least(e, 4 * g + 1) : margin_at_least(e, 4 * g);
      urgent_at[0][g]     = margin_at_least(e, 4 * g - 4);
      urgent_at[1][g]     = prep.delta ? margin_at_least(e, 4 * g - 3) : margin_at_least(e, 4 * g - 4);
      words[2 * g]        = hit_groups[g];
      words[2 * g + 1]    = hit_groups[g] && prep.two;
    end
    left         = words & ~closed;
    prep.dropped = words & closed;

    for (int g = 0; g < 9; g++) groups[g] = left[2 * g] || left[2 * g + 1];
    first     = lowest9(groups);
    second    = lowest9(groups & ~first);
    prep.tail = groups & ~first & ~second;
    for (int i = 0; i < 2; i++) begin
      a_valid[i] = 1'b0;
      b_valid[i] = 1'b0;
      for (int g = 0; g < 9; g++) begin
        a_valid[i] |= first[g] && left[2 * g + i];
        b_valid[i] |= second[g] && left[2 * g + i];
      end
    end
    prep.a = masked_offer(first, a_valid, urgent_at, prep.port, prep.half, free);
    prep.b = masked_offer(second, b_valid, urgent_at, prep.port, prep.half, free);
    return prep;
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
