// Records and schedule figures shared by the peak finder, association, the fit lanes and the segment stage.
package fit_pkg;

  // Every user takes only part of this package.
  /* verilator lint_off UNUSEDPARAM */

  // SIZES AND CAPS
  localparam int N_LANE_FIT = 8;    // fit lanes per superlayer, one combination of a candidate each
  localparam int N_ROW      = 32;   // 512 combinations in rows of 16

  // SCHEDULE, in crossings
  // A stored hit A can still be read by a candidate when a new hit B with
  // S_B <= T_A + STORE_LIVE reaches the store, so B may not take its place.
  localparam int STORE_LIVE    = 30;

  /* verilator lint_on UNUSEDPARAM */

  // KEPT HIT
  // Option o of a layer is 2 h + lr: first hit left, first hit right, second hit left, second hit right.
  typedef struct packed {
    logic [1:0] delta;   // column - bin + 2
    logic [8:0] drift;   // 32 k + f
  } kept_hit_t;

  // Pairwise fit bits of the six layer pairs, pair order 01 02 03 12 13 23, each
  // indexed [lower option][upper option] and cleared where either option is absent.
  typedef logic [5:0][3:0][3:0] pair_fits_t;

  // ONE COMBINATION
  typedef struct packed {
    logic [2:0]      set;      // 0 for layers 0 1 2 3, then missing 3, 2, 1 and 0
    logic [3:0][1:0] option;   // per layer, zero for the missing layer
  } combo_t;

  function automatic int pair_of(input int lower, input int upper);
    return (lower == 0) ? upper - 1 : (lower == 1) ? upper + 1 : 5;
  endfunction

  // Row r < 16 holds the four-layer combinations with o0 = r / 4 and o1 = r mod 4, bit 4 o2 + o3.
  // Row 16 + 4 (set - 1) + oa holds the three-layer set with first option oa, bit 4 ob + oc.
  // Combination 16 r + bit is then the index in the enumeration order. with2[o0][o1] holds
  // the options of layer 2 that fit with o0 and o1, and with3[o0][o1] those of layer 3.
  function automatic logic [15:0] row_bits(input pair_fits_t fits, input logic [3:0][3:0][3:0] with2,
                                           input logic [3:0][3:0][3:0] with3, input int row);
    logic [15:0] bits;
    int          high, low;

    high = row / 4 % 4;
    low  = row % 4;
    for (int ob = 0; ob < 4; ob++)
      for (int oc = 0; oc < 4; oc++) begin
        if (row < 16)
          bits[4 * ob + oc] = with2[high][low][ob] && with3[high][low][oc] && fits[5][ob][oc];
        else if (row < 20)
          bits[4 * ob + oc] = fits[0][low][ob] && fits[1][low][oc] && fits[3][ob][oc];
        else if (row < 24)
          bits[4 * ob + oc] = fits[0][low][ob] && fits[2][low][oc] && fits[4][ob][oc];
        else if (row < 28)
          bits[4 * ob + oc] = fits[1][low][ob] && fits[2][low][oc] && fits[5][ob][oc];
        else
          bits[4 * ob + oc] = fits[3][low][ob] && fits[4][low][oc] && fits[5][ob][oc];
      end
    return bits;
  endfunction

  function automatic combo_t combo_decode(input logic [8:0] index);
    combo_t     combo;
    logic [2:0] missing;
    logic [1:0] digit [3];
    int         n;

    combo.option = '0;
    if (!index[8]) begin
      combo.set = 3'd0;
      for (int l = 0; l < 4; l++) combo.option[l] = index[2 * (3 - l) +: 2];
    end else begin
      combo.set = 3'd1 + 3'(index[7:6]);
      missing   = 3'd4 - combo.set;
      digit[0]  = index[5:4];
      digit[1]  = index[3:2];
      digit[2]  = index[1:0];
      n = 0;
      for (int l = 0; l < 4; l++) begin
        if (3'(l) != missing) begin
          combo.option[l] = digit[n];
          n++;
        end
      end
    end
    return combo;
  endfunction

  function automatic logic missing_layer(input logic [2:0] set, input logic [1:0] layer);
    return set != 3'd0 && {1'b0, layer} == 3'd4 - set;
  endfunction

endpackage
