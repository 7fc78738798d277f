// ------------------------------------------------------------------------------
// rns_mont_reduce  Two Montgomery steps of 2^17 and final subtraction
// ------------------------------------------------------------------------------

module rns_mont_reduce #(
  parameter rns_pkg::known_t HIGH_KNOWN = '0
) (
  input  logic            step1_clk,
  input  logic            step2_clk,
  input  logic [45:0]     high_sum,
  input  logic [45:0]     high_carry,
  input  logic [16:0]     low_negated,
  input  logic [1:0]      low_carries,
  input  logic [5:0][2:0] digits,
  input  logic [9:0]      modulus_high,
  output logic [27:0]     result
);

  import rns_pkg::*;

  // The input is T = (high << 17) + low in carry-save, with m = -T mod 2^17 and the
  // number of carries out of the low bits already formed, so each step is
  // (T + m) / 2^17 + m (2^11 - k) = high + carries + m * digits.
  // Rows are modulo 2^46 and then 2^29. Both steps keep what the next one needs, since
  // the result is below 1.5 q < 2^29.

  localparam int WIDTH1 = 46;
  localparam int WIDTH2 = WIDTH1 - STEP_BITS;

  // Fixed bits of the rows of a step: the two high rows, six Booth rows of m and
  // the offset row, whose low two bits carry the carries in
  function automatic known_t step_known(input known_t high, input int width);
    known_t known;
    known_t partials;
    known = '0;
    partials = booth_known(STEP_BITS, 6, 11, width);
    for (int row = 0; row < 2; row++) begin
      known.fixed[row] = high.fixed[row];
      known.value[row] = high.value[row];
    end
    for (int row = 0; row < 7; row++) begin
      known.fixed[row+2] = partials.fixed[row];
      known.value[row+2] = partials.value[row];
    end
    known.fixed[8][1:0] = 2'b00;
    return tree_known(known, 9, width, 2);
  endfunction

  localparam known_t SUM1_KNOWN  = step_known(HIGH_KNOWN, WIDTH1);
  localparam known_t HIGH1_KNOWN = shift_known(SUM1_KNOWN, STEP_BITS, WIDTH2);
  localparam known_t SUM2_KNOWN  = step_known(HIGH1_KNOWN, WIDTH2);

  // ============================================================================
  // Step 1
  // ============================================================================

  logic [6:0][WIDTH1-1:0] partials1;
  logic [8:0][WIDTH1-1:0] rows1;
  logic [1:0][WIDTH1-1:0] sum1;
  logic [1:0][WIDTH2-1:0] high1;
  logic [WIDTH2-1:0]      high_sum1;
  logic [WIDTH2-1:0]      high_carry1;
  logic [STEP_BITS-1:0]   low_negated1;
  logic [1:0]             low_carries1;

  rns_booth_rows #(
    .BITS   (STEP_BITS),
    .DIGITS (6),
    .WIDTH  (WIDTH1)
  ) u_rows1 (
    .multiplicand (low_negated),
    .digits       (digits),
    .rows         (partials1)
  );

  // Bit 1 of the offset row is free, so the carries join the first row's +1 there
  assign rows1[0] = high_sum;
  assign rows1[1] = high_carry;
  assign rows1[7:2] = partials1[5:0];
  assign rows1[8] = {partials1[6][WIDTH1-1:2], 2'(partials1[6][0] + low_carries)};

  rns_csa_tree #(
    .ROWS     (9),
    .WIDTH    (WIDTH1),
    .OUT_ROWS (2)
  ) u_tree1 (
    .rows   (rows1),
    .result (sum1)
  );

  rns_row_register #(
    .ROWS  (2),
    .WIDTH (WIDTH2),
    .KNOWN (HIGH1_KNOWN)
  ) u_high1 (
    .clk (step1_clk),
    .d   ({sum1[1][WIDTH1-1:STEP_BITS], sum1[0][WIDTH1-1:STEP_BITS]}),
    .q   (high1)
  );

  assign high_sum1   = high1[0];
  assign high_carry1 = high1[1];

  always_ff @(posedge step1_clk) begin
    low_negated1 <= step_negated(sum1[0][STEP_BITS-1:0], sum1[1][STEP_BITS-1:0]);
    low_carries1 <= step_carries(sum1[0][STEP_BITS-1:0], sum1[1][STEP_BITS-1:0]);
  end

  // ============================================================================
  // Step 2
  // ============================================================================

  logic [6:0][WIDTH2-1:0] partials2;
  logic [8:0][WIDTH2-1:0] rows2;
  logic [1:0][WIDTH2-1:0] sum2;
  logic [1:0][WIDTH2-1:0] reduced;
  logic [WIDTH2-1:0]      reduced_sum;
  logic [WIDTH2-1:0]      reduced_carry;

  rns_booth_rows #(
    .BITS   (STEP_BITS),
    .DIGITS (6),
    .WIDTH  (WIDTH2)
  ) u_rows2 (
    .multiplicand (low_negated1),
    .digits       (digits),
    .rows         (partials2)
  );

  assign rows2[0] = high_sum1;
  assign rows2[1] = high_carry1;
  assign rows2[7:2] = partials2[5:0];
  assign rows2[8] = {partials2[6][WIDTH2-1:2], 2'(partials2[6][0] + low_carries1)};

  rns_csa_tree #(
    .ROWS     (9),
    .WIDTH    (WIDTH2),
    .OUT_ROWS (2)
  ) u_tree2 (
    .rows   (rows2),
    .result (sum2)
  );

  rns_row_register #(
    .ROWS  (2),
    .WIDTH (WIDTH2),
    .KNOWN (SUM2_KNOWN)
  ) u_reduced (
    .clk (step2_clk),
    .d   (sum2),
    .q   (reduced)
  );

  assign reduced_sum   = reduced[0];
  assign reduced_carry = reduced[1];

  // ============================================================================
  // Final subtraction, q = (2^11 - k) 2^17 + 1
  // ============================================================================

  // Both sums are modulo 2^29. Below q the difference wraps to 2^29 - q or more, so
  // its bit 28 is set, and from q up it is below q/2 with bit 28 clear.
  logic [WIDTH2-1:0] total;
  logic [WIDTH2-1:0] difference;
  logic [27:0]       modulus;

  assign modulus = {1'b1, modulus_high, 16'd0, 1'b1};
  assign total = reduced_sum + reduced_carry;
  assign difference = reduced_sum + reduced_carry - WIDTH2'(modulus);
  assign result = difference[WIDTH2-1] ? total[27:0] : difference[27:0];

endmodule
