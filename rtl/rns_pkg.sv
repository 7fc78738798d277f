// ------------------------------------------------------------------------------
// rns_pkg  Shared widths and helper functions
// ------------------------------------------------------------------------------

package rns_pkg;

  localparam int RESIDUE_BITS = 28;
  localparam int STEP_BITS    = 17;
  localparam int PRODUCT_BITS = 63;
  localparam int ACC_BITS     = 60;
  localparam int TOP_BITS     = 12;
  localparam int ALPHA_SHIFT  = 23;

  function automatic int ceil_log2(input int value);
    int bits;
    bits = 0;
    while ((1 << bits) < value)
      bits++;
    return bits;
  endfunction

  // Radix-4 Booth digit {neg, two, one} of the bit triple {b[2i+1], b[2i], b[2i-1]}.
  // The triple 111 gives +0, never -0, so neg is set only for a nonzero digit.
  function automatic logic [2:0] booth_digit(input logic [2:0] triple);
    logic neg;
    logic two;
    logic one;
    one = triple[1] ^ triple[0];
    two = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
    neg = triple[2] & ~(triple[1] & triple[0]);
    return {neg, two, one};
  endfunction

endpackage
