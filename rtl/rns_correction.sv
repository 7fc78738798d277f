// ------------------------------------------------------------------------------
// rns_correction  Overflow estimate alpha in three stages
// ------------------------------------------------------------------------------

module rns_correction #(
  parameter int LANES      = 6,
  parameter int ALPHA_BITS = 3
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic                        enable,
  input  logic                        load,
  input  logic [LANES-1:0][11:0]      top,
  input  logic [LANES-1:0][11:0]      recip,
  output logic [ALPHA_BITS-1:0]       alpha
);

  import rns_pkg::*;

  // Products and their sum are below 2^24 and 2^28 with the offset, and every row
  // is nonnegative, so the carry-save pairs are exact and need no wider rows.
  localparam int PRODUCT_WIDTH = 2 * TOP_BITS;
  localparam int SUM_WIDTH     = ALPHA_SHIFT + 5;
  localparam int OFFSET        = 1 << (ALPHA_SHIFT - 1);

  logic unit_clk;

  rns_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable | rst),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // ============================================================================
  // Stage 1: t_i * r_i in each lane's column, during X
  // ============================================================================

  logic [LANES-1:0][1:0][PRODUCT_WIDTH-1:0] products;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_product
    logic [TOP_BITS-1:0][PRODUCT_WIDTH-1:0] partials;
    logic [1:0][PRODUCT_WIDTH-1:0]          pair;

    for (genvar bit_index = 0; bit_index < TOP_BITS; bit_index++) begin : g_partial
      assign partials[bit_index] = PRODUCT_WIDTH'({TOP_BITS{recip[lane][bit_index]}} & top[lane]) << bit_index;
    end

    rns_csa_tree #(
      .ROWS     (TOP_BITS),
      .WIDTH    (PRODUCT_WIDTH),
      .OUT_ROWS (2)
    ) u_tree (
      .rows   (partials),
      .result (pair)
    );

    always_ff @(posedge unit_clk)
      products[lane] <= pair;
  end

  // ============================================================================
  // Stage 2: sum of all products and the offset
  // ============================================================================

  logic [2*LANES:0][SUM_WIDTH-1:0] sum_rows;
  logic [1:0][SUM_WIDTH-1:0]       sum_pair;
  logic [1:0][SUM_WIDTH-1:0]       sum;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_sum_rows
    assign sum_rows[2*lane]   = SUM_WIDTH'(products[lane][0]);
    assign sum_rows[2*lane+1] = SUM_WIDTH'(products[lane][1]);
  end

  assign sum_rows[2*LANES] = SUM_WIDTH'(OFFSET);

  rns_csa_tree #(
    .ROWS     (2 * LANES + 1),
    .WIDTH    (SUM_WIDTH),
    .OUT_ROWS (2)
  ) u_sum_tree (
    .rows   (sum_rows),
    .result (sum_pair)
  );

  always_ff @(posedge unit_clk)
    sum <= sum_pair;

  // ============================================================================
  // Stage 3: carry and alpha, held for the lanes' alpha term
  // ============================================================================

  logic [SUM_WIDTH-1:0] estimate;

  assign estimate = sum[0] + sum[1];

  always_ff @(posedge unit_clk)
    if (load)
      alpha <= ALPHA_BITS'(estimate[SUM_WIDTH-1:ALPHA_SHIFT]);

endmodule
