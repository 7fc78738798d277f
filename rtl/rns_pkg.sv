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

  // ============================================================================
  // Bits of registered rows that are the same in every cycle
  // ============================================================================

  // Carry-save trees leave some bits of their rows at a fixed value, such as bit 0
  // of a carry row or the top of the Booth offsets. These bits are found when the
  // design is built, so that no register is spent on them.

  localparam int MAX_ROWS  = 20;
  localparam int MAX_WIDTH = 64;

  typedef logic [MAX_ROWS-1:0][MAX_WIDTH-1:0] rows_t;

  typedef struct packed {
    rows_t fixed;
    rows_t value;
  } known_t;

  function automatic known_t set_fixed(input known_t known, input int row, input int bit_index, input logic value);
    known.fixed[row][bit_index] = 1'b1;
    known.value[row][bit_index] = value;
    return known;
  endfunction

  // Rows from bit BITS + 1 + 2i upwards take back the offset of each Booth row
  function automatic logic [MAX_WIDTH-1:0] booth_offset(input int bits, input int digits, input int width);
    logic [MAX_WIDTH-1:0] offsets;
    offsets = '0;
    for (int digit = 0; digit < digits; digit++)
      if (bits + 1 + 2 * digit < width)
        offsets = offsets - (MAX_WIDTH'(1) << (bits + 1 + 2 * digit));
    return offsets;
  endfunction

  // Booth rows of a BITS-wide multiplicand; digit i of a SOURCE_BITS-wide value can
  // be negative only if bit 2i + 1 of that value exists.
  function automatic known_t booth_known(input int bits, input int digits, input int source_bits, input int width);
    known_t               known;
    logic [MAX_WIDTH-1:0] offsets;
    known = '0;
    offsets = booth_offset(bits, digits, width);
    for (int digit = 0; digit < digits; digit++)
      for (int bit_index = 0; bit_index < width; bit_index++)
        if (bit_index == 2 * digit + bits + 1 && 2 * digit + 1 >= source_bits)
          known = set_fixed(known, digit, bit_index, 1'b1);
        else if (bit_index < 2 * digit || bit_index > 2 * digit + bits + 1)
          known = set_fixed(known, digit, bit_index, 1'b0);
    for (int bit_index = 0; bit_index < width; bit_index++)
      if (!(bit_index % 2 == 0 && bit_index / 2 < digits && bit_index + 1 < source_bits))
        known = set_fixed(known, digits, bit_index, offsets[bit_index]);
    return known;
  endfunction

  // The same levels of full adders as rns_csa_tree, on known bits
  function automatic known_t tree_known(input known_t known_in, input int rows, input int width, input int out_rows);
    known_t              known;
    logic [3:0]          zeros;
    logic [3:0]          ones;
    logic [MAX_WIDTH:0]  sum_fixed;
    logic [MAX_WIDTH:0]  sum_value;
    logic [MAX_WIDTH:0]  carry_fixed;
    logic [MAX_WIDTH:0]  carry_value;
    int                  count;
    int                  groups;

    known = known_in;
    count = rows;
    for (int level = 0; level < 64; level++)
      if (count > out_rows) begin
        groups = count / 3;
        for (int group = 0; group < groups; group++) begin
          carry_fixed = '0;
          carry_value = '0;
          carry_fixed[0] = 1'b1;
          for (int bit_index = 0; bit_index < width; bit_index++) begin
            zeros = '0;
            ones  = '0;
            for (int row = 3 * group; row < 3 * group + 3; row++)
              if (known.fixed[row][bit_index]) begin
                if (known.value[row][bit_index])
                  ones = ones + 4'd1;
                else
                  zeros = zeros + 4'd1;
              end
            sum_fixed[bit_index] = (zeros + ones) == 4'd3;
            sum_value[bit_index] = ones[0];
            carry_fixed[bit_index+1] = zeros >= 4'd2 || ones >= 4'd2;
            carry_value[bit_index+1] = ones >= 4'd2;
          end
          known.fixed[2*group]   = MAX_WIDTH'(sum_fixed);
          known.value[2*group]   = MAX_WIDTH'(sum_value);
          known.fixed[2*group+1] = MAX_WIDTH'(carry_fixed);
          known.value[2*group+1] = MAX_WIDTH'(carry_value);
        end
        for (int rest = 0; rest < 2; rest++)
          if (3 * groups + rest < count) begin
            known.fixed[2*groups+rest] = known.fixed[3*groups+rest];
            known.value[2*groups+rest] = known.value[3*groups+rest];
          end
        count = count - groups;
      end
    for (int row = 0; row < MAX_ROWS; row++)
      if (row >= count) begin
        known.fixed[row] = '1;
        known.value[row] = '0;
      end
    return known;
  endfunction

  // Rows shifted down by a number of bits, as taken above the low bits of a step
  function automatic known_t shift_known(input known_t known_in, input int shift, input int width);
    known_t known;
    known = '0;
    for (int row = 0; row < MAX_ROWS; row++)
      for (int bit_index = 0; bit_index < width; bit_index++)
        if (bit_index + shift < MAX_WIDTH) begin
          known.fixed[row][bit_index] = known_in.fixed[row][bit_index+shift];
          known.value[row][bit_index] = known_in.value[row][bit_index+shift];
        end else begin
          known = set_fixed(known, row, bit_index, 1'b0);
        end
    return known;
  endfunction

  // The product rows of rns_mul28
  function automatic known_t product_known();
    return tree_known(tree_known(booth_known(28, 15, 28, PRODUCT_BITS), 16, PRODUCT_BITS, 3), 3, PRODUCT_BITS, 2);
  endfunction

endpackage
