// SECDED correction of a histogram word from its registered syndrome.
module hist_decode
  import dtt_constants_pkg::*;
(
  input  logic [63:0]   data,
  input  logic [7:0]    syndrome,   // check ^ secded64_check(data, turn)
  input  logic          kill,       // data out forced to zero
  output secded64_dec_t decoded
);

  // Together with the syndrome this gives the result of secded64_decode.
  // The syndrome is decoded as two one-hot nibbles, and each data bit is
  // corrected from one pair of them. LOW_SET[h] marks the low nibbles of the
  // single-error syndromes whose high nibble is h. No table is indexed by
  // the whole syndrome, because yosys turns that into a ROM and pulls the
  // syndrome register into it, which puts the EBR read and the whole decode
  // in one cycle.
  function automatic logic [15:0][15:0] low_sets();
    logic [15:0][15:0] sets = '0;
    for (int i = 0; i < 64; i++) sets[SECDED64_COL[i][7:4]][SECDED64_COL[i][3:0]] = 1'b1;
    for (int j = 0; j < 8; j++)  sets[(1 << j) >> 4][(1 << j) & 15] = 1'b1;
    return sets;
  endfunction

  localparam logic [15:0][15:0] LOW_SET = low_sets();

  logic [15:0] high, low;
  logic [63:0] flip;
  logic [15:0] known_row;

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      high[n] = syndrome[7:4] == 4'(n);
      low[n]  = syndrome[3:0] == 4'(n);
    end
    for (int i = 0; i < 64; i++) flip[i] = high[SECDED64_COL[i][7:4]] && low[SECDED64_COL[i][3:0]];

    for (int h = 0; h < 16; h++) known_row[h] = high[h] && |(low & LOW_SET[h]);
    decoded.corrected     = |known_row;
    decoded.uncorrectable = !(high[0] && low[0]) && !decoded.corrected;
    for (int i = 0; i < 64; i++) decoded.data[i] = !decoded.uncorrectable && !kill && (data[i] ^ flip[i]);
  end

endmodule
