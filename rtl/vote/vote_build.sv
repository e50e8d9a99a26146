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

  // PLACE COPY
  vote_place_t [1:0] bank;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    vote_lutram #(.WIDTH($bits(vote_place_t)), .DEPTH(16)) u_places (
      .clk   (clk),
      .we    (place_we[b]),
      .waddr (place_addr[b]),
      .wdata (place_data[b]),
      .raddr (sel_place[3:0]),
      .rdata (bank[b])
    );
  end

  vote_place_t place;
  logic [3:0]  group;

  assign place = bank[sel_place[4]];
  assign group = sel_group;

  // Offset of bin 8 pg + p from the column: 0 none, 1 column - 1, 2 column, 3 column + 1
  function automatic logic [7:0][1:0] bin_offsets(input logic [2:0] pg, input logic [5:0] column);
    logic [7:0][1:0] result;

    for (int p = 0; p < 8; p++) begin
      logic signed [7:0] rel;

      rel       = signed'(8'({pg, 3'(p)})) - signed'(8'(column));
      result[p] = (rel >= -8'sd1 && rel <= 8'sd1) ? 2'(rel + 8'sd2) : 2'd0;
    end
    return result;
  endfunction

  // DRIFT CROSSINGS AGAINST THE TABLE'S MOVE POINTS
  logic [2:0]      pg;
  logic [7:0][1:0] offset;
  logic [1:0]      on;
  logic [1:0][7:0] lo_moved;
  logic [1:0][7:0] hi_moved;

  always_comb begin
    pg     = position_groups(place.column)[sel_high];
    offset = bin_offsets(pg, place.column);
    for (int i = 0; i < 2; i++) begin
      logic [3:0] k;

      k     = 4'((place.even ? 5'd16 : 5'd15) - {group, 1'b0} - 5'(i));
      on[i] = place.x[5'({group, 1'b0}) + 5'(i)];
      for (int p = 0; p < 8; p++) begin
        lo_moved[i][p] = {1'b0, k} >= place.entry[14 * p + 2 +: 5];
        hi_moved[i][p] = {1'b0, k} >= place.entry[14 * p + 9 +: 5];
      end
    end
  end

  // MASK, WAY AND ADDRESS
  logic [63:0] mask;
  logic [5:0]  g6;
  logic [2:0]  way_low;

  always_comb begin
    for (int i = 0; i < 2; i++)
      for (int s = 0; s < 4; s++) begin
        logic [2:0] reach;    // column - 1, column, column + 1

        for (int r = 0; r < 3; r++) begin
          reach[r] = 1'b0;
          for (int lr = 0; lr < 2; lr++) begin
            logic signed [2:0] lo;
            logic signed [2:0] hi;
            logic signed [2:0] move;

            move = (lr == 1) ? 3'sd1 : -3'sd1;
            lo = 3'(signed'(place.entry[14 * (4 * lr + s) +: 2]))
                 + (lo_moved[i][4 * lr + s] ? move : 3'sd0);
            hi = 3'(signed'(place.entry[14 * (4 * lr + s) + 7 +: 2]))
                 + (hi_moved[i][4 * lr + s] ? move : 3'sd0);
            if (lo <= signed'(3'(r - 1)) && signed'(3'(r - 1)) <= hi) reach[r] = 1'b1;
          end
        end
        for (int p = 0; p < 8; p++)
          mask[32 * i + 8 * s + p] = on[i] && offset[p] != 2'd0 && reach[offset[p] - 2'd1];
      end

    g6      = place.group + 6'(group);
    way_low = 3'({pg[0], 2'b00}) + 3'(place.layer) + {g6[1:0], 1'b0} + {pg[2:1], 1'b0} + 3'(pg[2:1]);
  end

  // A word whose entry is uncorrectable or whose mask is empty takes the port and is not issued.
  always_ff @(posedge clk or posedge rst)
    if (rst) vote_valid <= 1'b0;
    else     vote_valid <= sel_valid && !place.bad && mask != '0;

  always_ff @(posedge clk) begin
    vote.way  <= {pg[1] ^ g6[0], way_low};
    vote.addr <= {g6[4:0], pg[2]};
    vote.turn <= g6[5];
    vote.mask <= mask;
  end

endmodule
