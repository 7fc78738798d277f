// ------------------------------------------------------------------------------
// rns_booth_rows  Booth partial products as unsigned rows
// ------------------------------------------------------------------------------

module rns_booth_rows #(
  parameter int BITS   = 28,
  parameter int DIGITS = 15,
  parameter int WIDTH  = 63
) (
  input  logic [BITS-1:0]            multiplicand,
  input  logic [DIGITS-1:0][2:0]     digits,
  output logic [DIGITS:0][WIDTH-1:0] rows
);

  // Row i is {~sign, magnitude ^ sign} at 2i, which is the signed product plus
  // 2^(BITS+1+2i). The last row takes back those offsets and adds the +1 of every
  // negated row at 2i. The two never overlap because 2 (DIGITS-1) < BITS + 1.
  localparam logic [WIDTH-1:0] OFFSET = WIDTH'(rns_pkg::booth_offset(BITS, DIGITS, WIDTH));

  logic [WIDTH-1:0] negations;

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_row
    logic            neg;
    logic            two;
    logic            one;
    logic [BITS:0]   magnitude;
    logic [BITS+1:0] row;

    assign {neg, two, one} = digits[digit];
    assign magnitude = ({(BITS + 1){one}} & {1'b0, multiplicand}) | ({(BITS + 1){two}} & {multiplicand, 1'b0});
    assign row = {~neg, magnitude ^ {(BITS + 1){neg}}};
    assign rows[digit] = WIDTH'(row) << (2 * digit);
    assign negations[2*digit] = neg;
    if (2 * digit + 1 < WIDTH) begin : g_gap
      assign negations[2*digit+1] = 1'b0;
    end
  end

  if (2 * DIGITS < WIDTH) begin : g_upper
    assign negations[WIDTH-1:2*DIGITS] = '0;
  end

  assign rows[DIGITS] = OFFSET | negations;

endmodule
