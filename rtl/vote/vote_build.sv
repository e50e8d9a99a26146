// Word builder of one port: the mask, way and address of the word picked in the cycle before.
module vote_build
  import dtt_pkg::*;
  import vote_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // PLACE WRITES, own bank and widening bank
  input  logic [1:0]             place_we,
  input  logic [1:0][3:0]        place_addr,
  input  vote_place_t [1:0]      place_data,

  // PICK
  input  logic                   sel_valid,
  input  logic [4:0]             sel_place,
  input  logic                   sel_high,
  input  logic [3:0]             sel_group,

  // WORD, issued in the cycle after the build
  output logic                   vote_valid,
  output vote_t                  vote
);

  // LOOKUP TABLES
  // Compares are read from constant tables, so that they map to LUTs and not to carry chains,
  // which would put the compares of a word in series.

  // a < b for 2-bit a and b, at {a, b}
  function automatic logic [15:0] below_table();
    logic [15:0] table_bits;

    for (int n = 0; n < 16; n++) table_bits[n] = (n >> 2) < (n & 3);
    return table_bits;
  endfunction

  // {a, 0} < b for 2-bit a and 3-bit b, at {a, b}
  function automatic logic [31:0] below_even_table();
    logic [31:0] table_bits;

    for (int n = 0; n < 32; n++) table_bits[n] = 2 * (n >> 3) < (n & 7);
    return table_bits;
  endfunction

  // Columns c - 1 to c + 1 on the inner side of one end of a pair, at {step up, high end,
  // end offset, moved}
  function automatic logic [31:0][2:0] bound_table();
    logic [31:0][2:0] table_bits;

    for (int n = 0; n < 32; n++) begin
      int offset;

      offset = (n >> 1) & 3;
      if (offset >= 2) offset -= 4;
      if ((n & 1) != 0) offset += (n & 16) != 0 ? 1 : -1;
      for (int r = 0; r < 3; r++)
        table_bits[n][r] = (n & 8) != 0 ? r - 1 <= offset : offset <= r - 1;
    end
    return table_bits;
  endfunction

  // Per bin p of the word the column it holds (0 none, 1 + r for column c - 1 + r), and which
  // of the three columns lie in the word, at {high, edge column, column[2:0]}
  function automatic logic [31:0][18:0] bin_table();
    logic [31:0][18:0] table_bits;

    for (int n = 0; n < 32; n++) begin
      int first;   // column - 8 pg

      first = n & 7;
      if ((n & 16) == 0 && first == 0 && (n & 8) == 0) first = 8;
      if ((n & 16) != 0 && first == 7 && (n & 8) == 0) first = -1;
      table_bits[n] = '0;
      for (int r = 0; r < 3; r++) begin
        int p;

        p = first + r - 1;
        if (p >= 0 && p < 8) begin
          table_bits[n][16 + r]     = 1'b1;
          table_bits[n][2 * p +: 2] = 2'(r + 1);
        end
      end
    end
    return table_bits;
  endfunction

  localparam logic [15:0]       BELOW      = below_table();
  localparam logic [31:0]       BELOW_EVEN = below_even_table();
  localparam logic [31:0][2:0]  BOUND      = bound_table();
  localparam logic [31:0][18:0] BINS       = bin_table();

  // PLACE COPY
  vote_place_t [1:0] bank;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    ram_lut_tmr #(.WIDTH($bits(vote_place_t)), .DEPTH(16)) u_places (
      .clk   (clk),
      .we    (place_we[b]),
      .waddr (place_addr[b]),
      .wdata (place_data[b]),
      .raddr (sel_place[3:0]),
      .rdata (bank[b])
    );
  end

  vote_place_t place;

  assign place = bank[sel_place[4]];

  // BIN PLACEMENT
  logic [7:0][1:0] bin_column;
  logic [2:0]      present;

  assign {present, bin_column} = BINS[{sel_high, place.edge_column, place.bin}];

  // MOVED ENDS
  // Slot u = 2 g + i is below the move point t when g < t[4:1], or for the even slot also when
  // g = t[4:1] and t[0] is set. Each compare is split at bit 2 of g to keep it two LUTs deep.
  (* keep *) logic [15:0]      above;     // g[3:2] < t[4:3]
  (* keep *) logic [15:0]      level;     // g[3:2] = t[4:3]
  (* keep *) logic [1:0][15:0] below_low; // slot i is below t within the block of g[3:2]

  always_comb
    for (int e = 0; e < 16; e++) begin
      above[e]     = BELOW[{sel_group[3:2], place.move[e][4:3]}];
      level[e]     = sel_group[3:2] == place.move[e][4:3];
      below_low[0][e] = BELOW_EVEN[{sel_group[1:0], place.move[e][2:0]}];
      below_low[1][e] = BELOW[{sel_group[1:0], place.move[e][2:1]}];
    end

  // COLUMNS INSIDE EACH END
  (* keep *) logic [1:0][7:0][1:0][2:0] bound;

  always_comb
    for (int i = 0; i < 2; i++)
      for (int p = 0; p < 8; p++)
        for (int e = 0; e < 2; e++) begin
          logic moved;

          moved = above[2 * p + e] || (level[2 * p + e] && below_low[i][2 * p + e]);
          bound[i][p][e] = BOUND[{p >= 4, e == 1, e == 1 ? place.hi[p] : place.lo[p], moved}];
        end

  // REACH PER SLOT, SLOPE BIN AND COLUMN
  (* keep *) logic [1:0][2:0]      open_column;   // slot to vote and column in the word
  (* keep *) logic [1:0][3:0][2:0] reach;

  always_comb
    for (int i = 0; i < 2; i++) begin
      logic [31:0] slots;

      slots          = 32'(place.x);
      open_column[i] = {3{slots[{sel_group, 1'(i)}]}} & present;
      for (int s = 0; s < 4; s++)
        reach[i][s] = open_column[i] & (bound[i][s][0] & bound[i][s][1]
                                        | bound[i][4 + s][0] & bound[i][4 + s][1]);
    end

  // MASK
  logic [63:0] mask;

  always_comb
    for (int i = 0; i < 2; i++)
      for (int s = 0; s < 4; s++)
        for (int p = 0; p < 8; p++)
          case (bin_column[p])
            2'd1:    mask[32 * i + 8 * s + p] = reach[i][s][0];
            2'd2:    mask[32 * i + 8 * s + p] = reach[i][s][1];
            2'd3:    mask[32 * i + 8 * s + p] = reach[i][s][2];
            default: mask[32 * i + 8 * s + p] = 1'b0;
          endcase

  // WAY AND ADDRESS
  logic [5:0] group;
  logic [2:0] way_low;
  logic [1:0] pg_high;

  always_comb begin
    group   = place.group + 6'(sel_group);
    pg_high = place.pg_high[sel_high];
    way_low = place.way_base[sel_high] + {group[1:0], 1'b0};
  end

  // A word whose entry is uncorrectable has no slot set, so it takes the port and is not issued
  // like a word with an empty mask.
  (* keep *) logic [3:0] any_reach;

  always_comb
    for (int h = 0; h < 4; h++) any_reach[h] = reach[h / 2][2 * (h % 2) +: 2] != '0;

  always_ff @(posedge clk or posedge rst)
    if (rst) vote_valid <= 1'b0;
    else     vote_valid <= sel_valid && any_reach != '0;

  always_ff @(posedge clk) begin
    vote.way  <= {pg_high[0] ^ group[0], way_low};
    vote.addr <= {group[4:0], pg_high[1]};
    vote.turn <= group[5];
    vote.mask <= mask;
  end

endmodule
