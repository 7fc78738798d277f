// ------------------------------------------------------------------------------
// rns_pkg  Shared widths and helper functions
// ------------------------------------------------------------------------------

package rns_pkg;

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

  // T = 0 mod 2^17 exactly when every bit of sum ^ carry equals the carry
  // (sum | carry) from the bit below, which needs no carry chain
  function automatic logic step_nonzero(input logic [STEP_BITS-1:0] sum, input logic [STEP_BITS-1:0] carry);
    logic [STEP_BITS-1:0] mismatch;
    mismatch = (sum ^ carry) ^ {(sum[STEP_BITS-2:0] | carry[STEP_BITS-2:0]), 1'b0};
    return mismatch != '0;
  endfunction

  // Carries that the low 17 bits of a carry-save pair hand to the bits above once
  // m = -T mod 2^17 is added: the carry of sum + carry, plus one unless T = 0 mod 2^17
  function automatic logic [1:0] step_carries(input logic [STEP_BITS-1:0] sum, input logic [STEP_BITS-1:0] carry);
    logic [STEP_BITS:0] total;
    total = {1'b0, sum} + {1'b0, carry};
    return {1'b0, total[STEP_BITS]} + {1'b0, step_nonzero(sum, carry)};
  endfunction

  // m = -T mod 2^17 from the low bits of a carry-save pair
  function automatic logic [STEP_BITS-1:0] step_negated(input logic [STEP_BITS-1:0] sum, input logic [STEP_BITS-1:0] carry);
    return ~sum + ~carry + STEP_BITS'(2);
  endfunction

endpackage
