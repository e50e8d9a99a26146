// Column layout of the extended Hamming code of secded_enc and secded_dec.
package secded_pkg;

  function automatic int hamming_bits(input int width);
    int bits = 1;
    while ((1 << bits) < width + bits + 1) bits++;
    return bits;
  endfunction

  // Hamming bits plus the overall parity bit
  function automatic int check_bits(input int width);
    return hamming_bits(width) + 1;
  endfunction

  // Syndrome of data bit index, the index-th number with at least two bits set
  function automatic int column(input int index);
    int value = 2;
    for (int seen = -1; seen < index; ) begin
      value++;
      if ((value & (value - 1)) != 0) seen++;
    end
    return value;
  endfunction

endpackage
