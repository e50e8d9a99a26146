// Miter of the way's SECDED correction against secded64_decode.
module hist_decode_equiv
  import dtt_constants_pkg::*;
(
  input  logic [71:0] word,
  input  logic        turn,
  output logic        differ
);

  secded64_dec_t reference, decoded;

  assign reference = secded64_decode(word, turn);

  hist_decode u_decode (
    .data     (word[63:0]),
    .syndrome (word[71:64] ^ secded64_check(word[63:0], turn)),
    .kill     (1'b0),
    .decoded  (decoded)
  );

  assign differ = reference != decoded;

endmodule
