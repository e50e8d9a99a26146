// SECDED syndromes of a table word's two halves as balanced XOR trees.
module vote_syndrome
  import dtt_constants_pkg::*;
(
  input  logic [1:0][71:0] word,
  output logic [1:0][7:0]  syndrome
);

  // Bits of row j (data bits of the row and check bit j), at most 36
  function automatic int row_bit(input int j, input int n);
    int count;

    count = 0;
    for (int i = 0; i < 64; i++)
      if (SECDED64_ROW[j][i]) begin
        if (count == n) return i;
        count++;
      end
    return count == n ? 64 + j : -1;
  endfunction

  // The four-input XORs are kept, so that synthesis builds three levels and does not share
  // terms between rows at the cost of depth.
  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar j = 0; j < 8; j++) begin : g_row
      (* keep *) logic [8:0] level1;
      (* keep *) logic [2:0] level2;

      for (genvar q = 0; q < 9; q++) begin : g_quad
        always_comb begin
          level1[q] = 1'b0;
          for (int k = 0; k < 4; k++)
            if (row_bit(j, 4 * q + k) >= 0) level1[q] ^= word[h][row_bit(j, 4 * q + k)];
        end
      end

      assign level2[0]      = ^level1[3:0];
      assign level2[1]      = ^level1[7:4];
      assign level2[2]      = level1[8];
      assign syndrome[h][j] = ^level2;
    end
  end

endmodule
