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
  input  logic                        product_load,
  input  logic                        load,
  input  logic [LANES-1:0][11:0]      top,
  input  logic [LANES-1:0][11:0]      recip,
  output logic [ALPHA_BITS-1:0]       alpha
);

  import rns_pkg::*;

  // Every row is nonnegative and each sum fits its width (the estimate is at most
  // L), so the carry-save pairs are exact and need no wider rows.
  localparam int PRODUCT_WIDTH = 2 * TOP_BITS;
  localparam int OFFSET        = 1 << (ALPHA_SHIFT - 1);
  localparam int SUM_WIDTH     = ALPHA_SHIFT + ALPHA_BITS;

  // Fixed bits of a lane's product pair: row i of t * r holds bits i to i + 11
  function automatic known_t product_pair_known();
    known_t known;
    known = '0;
    for (int row = 0; row < TOP_BITS; row++)
      for (int bit_index = 0; bit_index < PRODUCT_WIDTH; bit_index++)
        if (bit_index < row || bit_index >= row + TOP_BITS)
          known = set_fixed(known, row, bit_index, 1'b0);
    return tree_known(known, TOP_BITS, PRODUCT_WIDTH, 2);
  endfunction

  localparam known_t PAIR_KNOWN = product_pair_known();

  // Fixed bits of the sum of all pairs and the offset
  function automatic known_t sum_known();
    known_t known;
    known = '0;
    for (int lane = 0; lane < LANES; lane++)
      for (int row = 0; row < 2; row++)
        for (int bit_index = 0; bit_index < SUM_WIDTH; bit_index++)
          if (bit_index >= PRODUCT_WIDTH || PAIR_KNOWN.fixed[row][bit_index])
            known = set_fixed(known, 2 * lane + row, bit_index,
                              bit_index < PRODUCT_WIDTH && PAIR_KNOWN.value[row][bit_index]);
    for (int bit_index = 0; bit_index < SUM_WIDTH; bit_index++)
      known = set_fixed(known, 2 * LANES, bit_index, bit_index == ALPHA_SHIFT - 1);
    return tree_known(known, 2 * LANES + 1, SUM_WIDTH, 2);
  endfunction

  logic unit_clk;
  logic product_clk;

  rns_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable | rst),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  rns_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_load | rst),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

`ifndef SYNTHESIS
  // A gate held open keeps the function, so only its clock shows it
  assert property (@(posedge unit_clk) enable !== 1'b0 || rst !== 1'b0 || scan_en !== 1'b0)
    else $error("correction clock edge without an enable");

  assert property (@(posedge product_clk) product_load !== 1'b0 || rst !== 1'b0 || scan_en !== 1'b0)
    else $error("product stage clock edge without a load");
`endif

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

    rns_row_register #(
      .ROWS  (2),
      .WIDTH (PRODUCT_WIDTH),
      .KNOWN (PAIR_KNOWN)
    ) u_product (
      .clk (product_clk),
      .d   (pair),
      .q   (products[lane])
    );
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

  rns_row_register #(
    .ROWS  (2),
    .WIDTH (SUM_WIDTH),
    .KNOWN (sum_known())
  ) u_sum (
    .clk (unit_clk),
    .d   (sum_pair),
    .q   (sum)
  );

  // ============================================================================
  // Stage 3: carry and alpha, held for the lanes' alpha term
  // ============================================================================

  logic [SUM_WIDTH-1:0] estimate;

  assign estimate = sum[0] + sum[1];

  always_ff @(posedge unit_clk)
    if (load)
      alpha <= ALPHA_BITS'(estimate[SUM_WIDTH-1:ALPHA_SHIFT]);

endmodule
