// SECDED syndromes of a table word's two halves.
module vote_syndrome
  import dtt_constants_pkg::*;
(
  input  logic [1:0][71:0] word,
  output logic [1:0][7:0]  syndrome
);

  // Synthesis maps each row's 27-input XOR to three levels by itself. Kept partial terms give it
  // more LUTs and a deeper tree.
  for (genvar h = 0; h < 2; h++) begin : g_half
    assign syndrome[h] = word[h][71:64] ^ secded64_check(word[h][63:0], 1'b0);
  end

endmodule
