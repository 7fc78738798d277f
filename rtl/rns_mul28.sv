// ------------------------------------------------------------------------------
// rns_mul28  Two-stage 28x28 Booth multiplier to carry-save
// ------------------------------------------------------------------------------

module rns_mul28 (
  input  logic             clk,
  input  logic             low_clk,
  input  logic [27:0]      scale_operand,
  input  logic [27:0]      diagonal_operand,
  input  logic             use_scale,
  input  logic [14:0][2:0] digits,
  output logic [62:0]      product_sum,
  output logic [62:0]      product_carry,
  output logic [16:0]      low_negated,
  output logic [1:0]       low_carries
);

  import rns_pkg::*;

  // ============================================================================
  // Stage 1: partial products, reduced to three rows
  // ============================================================================

  logic [27:0]                    operand;
  logic [15:0][PRODUCT_BITS-1:0]  partials;
  logic [2:0][PRODUCT_BITS-1:0]   partial_rows;
  logic [2:0][PRODUCT_BITS-1:0]   stage1_rows;

  assign operand = use_scale ? scale_operand : diagonal_operand;

  rns_booth_rows #(
    .BITS   (28),
    .DIGITS (15),
    .WIDTH  (PRODUCT_BITS)
  ) u_rows (
    .multiplicand (operand),
    .digits       (digits),
    .rows         (partials)
  );

  rns_csa_tree #(
    .ROWS     (16),
    .WIDTH    (PRODUCT_BITS),
    .OUT_ROWS (3)
  ) u_tree1 (
    .rows   (partials),
    .result (partial_rows)
  );

  localparam known_t STAGE1_KNOWN = tree_known(booth_known(28, 15, 28, PRODUCT_BITS), 16, PRODUCT_BITS, 3);

  rns_row_register #(
    .ROWS  (3),
    .WIDTH (PRODUCT_BITS),
    .KNOWN (STAGE1_KNOWN)
  ) u_stage1 (
    .clk (clk),
    .d   (partial_rows),
    .q   (stage1_rows)
  );

  // ============================================================================
  // Stage 2: two rows, and m and the carries of the low 17 bits for reduction
  // ============================================================================

  logic [1:0][PRODUCT_BITS-1:0] product_rows;
  logic [1:0][PRODUCT_BITS-1:0] product_registered;

  rns_csa_tree #(
    .ROWS     (3),
    .WIDTH    (PRODUCT_BITS),
    .OUT_ROWS (2)
  ) u_tree2 (
    .rows   (stage1_rows),
    .result (product_rows)
  );

  rns_row_register #(
    .ROWS  (2),
    .WIDTH (PRODUCT_BITS),
    .KNOWN (product_known())
  ) u_product (
    .clk (clk),
    .d   (product_rows),
    .q   (product_registered)
  );

  assign product_sum   = product_registered[0];
  assign product_carry = product_registered[1];

  // Only the scaling product's reduction reads these, so they have their own gated clock
  always_ff @(posedge low_clk) begin
    low_negated   <= step_negated(product_rows[0][STEP_BITS-1:0], product_rows[1][STEP_BITS-1:0]);
    low_carries   <= step_carries(product_rows[0][STEP_BITS-1:0], product_rows[1][STEP_BITS-1:0]);
  end

endmodule
