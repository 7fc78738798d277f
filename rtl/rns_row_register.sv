// ------------------------------------------------------------------------------
// rns_row_register  Pipeline register of rows, without fixed bits
// ------------------------------------------------------------------------------

module rns_row_register #(
  parameter int              ROWS  = 2,
  parameter int              WIDTH = 8,
  parameter rns_pkg::known_t KNOWN = '0
) (
  input  logic                       clk,
  input  logic [ROWS-1:0][WIDTH-1:0] d,
  output logic [ROWS-1:0][WIDTH-1:0] q
);

  function automatic logic [ROWS-1:0][WIDTH-1:0] rows_of(input rns_pkg::rows_t bits);
    logic [ROWS-1:0][WIDTH-1:0] result;
    for (int row = 0; row < ROWS; row++)
      result[row] = bits[row][WIDTH-1:0];
    return result;
  endfunction

  localparam logic [ROWS-1:0][WIDTH-1:0] FIXED = rows_of(KNOWN.fixed);
  localparam logic [ROWS-1:0][WIDTH-1:0] VALUE = rows_of(KNOWN.value) & FIXED;

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      if (FIXED[row][bit_index]) begin : g_fixed
        assign q[row][bit_index] = VALUE[row][bit_index];
      end else begin : g_flop
        always_ff @(posedge clk)
          q[row][bit_index] <= d[row][bit_index];
      end
    end
  end

  // The fixed bits were found from the structure of the rows, so the input must agree
  always_ff @(posedge clk)
    assert ((d & FIXED) == VALUE) else $error("a fixed bit of a row register changed");

endmodule
