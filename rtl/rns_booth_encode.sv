// ------------------------------------------------------------------------------
// rns_booth_encode  Radix-4 Booth digits of an unsigned value
// ------------------------------------------------------------------------------

module rns_booth_encode #(
  parameter int BITS = 28
) (
  input  logic [BITS-1:0]         value,
  output logic [BITS/2:0][2:0]    digits
);

  import rns_pkg::*;

  localparam int DIGITS = BITS / 2 + 1;

  // One zero below the LSB and at least one above the MSB, so the top digit is never negative
  logic [2*DIGITS:0] padded;

  assign padded = {{(2 * DIGITS - BITS){1'b0}}, value, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    assign digits[digit] = booth_digit(padded[2*digit+2 -: 3]);
  end

endmodule
