// Extended Hamming code of any width, which corrects one flipped bit and flags two.

// Both modules share this file so that every script that reads one gets the other.
/* verilator lint_off DECLFILENAME */
module secded_enc
  import secded_pkg::*;
#(
  parameter int WIDTH = 12,
  localparam int CHECK = check_bits(WIDTH)
) (
  input  logic [WIDTH-1:0] data,
  output logic [CHECK-1:0] check   // {overall parity, Hamming bits}
);

  localparam int HAMMING = CHECK - 1;

  function automatic logic [WIDTH-1:0] covered(input int bit_index);
    logic [WIDTH-1:0] mask;
    for (int i = 0; i < WIDTH; i++) mask[i] = ((column(i) >> bit_index) & 1) != 0;
    return mask;
  endfunction

  logic [HAMMING-1:0] hamming;

  for (genvar j = 0; j < HAMMING; j++) begin : g_hamming
    localparam logic [WIDTH-1:0] MASK = covered(j);

    assign hamming[j] = ^(data & MASK);
  end

  assign check = {^{hamming, data}, hamming};

endmodule

module secded_dec
  import secded_pkg::*;
#(
  parameter int WIDTH = 12,
  localparam int CHECK = check_bits(WIDTH)
) (
  input  logic [WIDTH+CHECK-1:0] code,            // {check, data}
  output logic [WIDTH-1:0]       data,
  output logic                   corrected,
  output logic                   uncorrectable
);

  localparam int HAMMING = CHECK - 1;

  // Syndromes of one flipped bit: zero for the parity bit, a power of two for a Hamming bit
  // and a column for a data bit. Any other syndrome with odd parity comes from three or more.
  function automatic logic [2**HAMMING-1:0] single_syndromes();
    logic [2**HAMMING-1:0] known = '0;
    known[0] = 1'b1;
    for (int j = 0; j < HAMMING; j++) known[1 << j] = 1'b1;
    for (int i = 0; i < WIDTH; i++) known[column(i)] = 1'b1;
    return known;
  endfunction

  localparam logic [2**HAMMING-1:0] SINGLE = single_syndromes();

  /* verilator lint_off UNUSEDSIGNAL */
  logic [CHECK-1:0]   recomputed;   // its parity bit is not needed
  /* verilator lint_on UNUSEDSIGNAL */
  logic [HAMMING-1:0] syndrome;
  logic               odd;

  secded_enc #(.WIDTH(WIDTH)) u_enc (.data(code[WIDTH-1:0]), .check(recomputed));

  assign syndrome = code[WIDTH +: HAMMING] ^ recomputed[HAMMING-1:0];
  assign odd      = ^code;

  for (genvar i = 0; i < WIDTH; i++) begin : g_data
    localparam logic [HAMMING-1:0] COLUMN = HAMMING'(column(i));

    assign data[i] = code[i] ^ (odd && syndrome == COLUMN);
  end

  assign corrected     = odd && SINGLE[syndrome];
  assign uncorrectable = odd ? !SINGLE[syndrome] : syndrome != '0;

endmodule
/* verilator lint_on DECLFILENAME */
