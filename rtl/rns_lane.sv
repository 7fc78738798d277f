// ------------------------------------------------------------------------------
// rns_lane  Residue lane: scaling, diagonal products, reduction
// ------------------------------------------------------------------------------

module rns_lane #(
  parameter int LANES      = 6,
  parameter int ALPHA_BITS = 3
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  enable,
  // data bank
  input  logic                  bank_ce,
  input  logic                  bank_we,
  input  logic [7:0]            bank_addr,
  input  logic [63:0]           bank_wdata,
  input  logic                  odd_half,
  // constants
  input  logic [31:0]           const_slot,
  input  logic [1:0]            load_moduli,
  input  logic [1:0]            load_scale,
  input  logic [1:0]            load_correction,
  input  logic                  copy_scale,
  input  logic                  copy_q_next,
  input  logic                  copy_p_next,
  // scaling
  input  logic                  coef_scale,
  input  logic                  mul_scale_next,
  input  logic                  input_load,
  input  logic [2:0]            scale_load,
  input  logic                  exchange_load,
  output logic [27:0]           exchange,
  output logic [11:0]           recip,
  // diagonal products
  input  logic [LANES-1:0]      select_next,
  output logic [LANES-1:0]      select,
  input  logic [27:0]           operand_next,
  input  logic                  acc_load,
  input  logic                  acc_init_next,
  input  logic [ALPHA_BITS-1:0] alpha,
  input  logic [3:0]            result_load,
  output logic [27:0]           result
);

  import rns_pkg::*;

  // ============================================================================
  // Clock gates
  // ============================================================================

  logic lane_clk;
  logic exchange_clk;
  logic acc_clk;

  rns_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (enable | rst),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  rns_clock_gate u_exchange_gate (
    .clk         (clk),
    .enable      (exchange_load | rst),
    .test_enable (scan_en),
    .gated_clk   (exchange_clk)
  );

  rns_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (acc_load | rst),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  // Stages that carry one value per coefficient load only in its cycle
  logic       input_clk;
  logic [2:0] scale_step_clk;
  logic [3:0] result_step_clk;

  rns_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (input_load | rst),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  for (genvar stage = 0; stage < 3; stage++) begin : g_scale_gate
    rns_clock_gate u_gate (
      .clk         (clk),
      .enable      (scale_load[stage] | rst),
      .test_enable (scan_en),
      .gated_clk   (scale_step_clk[stage])
    );
  end

  for (genvar stage = 0; stage < 4; stage++) begin : g_result_gate
    rns_clock_gate u_gate (
      .clk         (clk),
      .enable      (result_load[stage] | rst),
      .test_enable (scan_en),
      .gated_clk   (result_step_clk[stage])
    );
  end

`ifndef SYNTHESIS
  // A stage gate held open keeps the function, so only its clock shows it
  assert property (@(posedge input_clk) input_load !== 1'b0 || rst !== 1'b0 || scan_en !== 1'b0)
    else $error("input stage clock edge without a load");

  for (genvar stage = 0; stage < 3; stage++) begin : g_scale_check
    assert property (@(posedge scale_step_clk[stage]) scale_load[stage] !== 1'b0 || rst !== 1'b0 || scan_en !== 1'b0)
      else $error("scaling stage clock edge without a load");
  end

  for (genvar stage = 0; stage < 4; stage++) begin : g_result_check
    assert property (@(posedge result_step_clk[stage]) result_load[stage] !== 1'b0 || rst !== 1'b0 || scan_en !== 1'b0)
      else $error("result stage clock edge without a load");
  end
`endif

  // ============================================================================
  // Shadow copies of words 0 to 2
  // ============================================================================

  logic [1:0][9:0]  q_high;
  logic [1:0][9:0]  p_high;
  logic [1:0][11:0] recips;
  logic [1:0][27:0] scales;
  logic [1:0][27:0] corrections;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic        moduli_clk;
    logic        scale_clk;
    logic        correction_clk;
    logic [9:0]  copy_q_high;
    logic [9:0]  copy_p_high;
    logic [11:0] copy_recip;
    logic [27:0] copy_scale_word;
    logic [27:0] copy_correction;

    rns_clock_gate u_moduli_gate (
      .clk         (clk),
      .enable      (load_moduli[copy] | rst),
      .test_enable (scan_en),
      .gated_clk   (moduli_clk)
    );

    rns_clock_gate u_scale_gate (
      .clk         (clk),
      .enable      (load_scale[copy] | rst),
      .test_enable (scan_en),
      .gated_clk   (scale_clk)
    );

    rns_clock_gate u_correction_gate (
      .clk         (clk),
      .enable      (load_correction[copy] | rst),
      .test_enable (scan_en),
      .gated_clk   (correction_clk)
    );

    // Kept as the low bits of 2^11 - k, whose bit 10 is always set
    always_ff @(posedge moduli_clk) begin
      copy_q_high <= -const_slot[31:22];
      copy_p_high <= -const_slot[21:12];
      copy_recip  <= const_slot[11:0];
    end

    always_ff @(posedge scale_clk)
      copy_scale_word <= const_slot[27:0];

    always_ff @(posedge correction_clk)
      copy_correction <= const_slot[27:0];

    assign q_high[copy]      = copy_q_high;
    assign p_high[copy]      = copy_p_high;
    assign recips[copy]      = copy_recip;
    assign scales[copy]      = copy_scale_word;
    assign corrections[copy] = copy_correction;
  end

  // ============================================================================
  // Local copies of controls with a wide fan-out
  // ============================================================================

  // Registered here from the engine's taps one cycle ahead, so that each lane
  // drives its own loads.
  logic                  copy_q;
  logic                  copy_p;
  logic                  mul_scale;
  logic                  acc_init;
  logic [ALPHA_BITS-1:0] alpha_local;

  always_ff @(posedge lane_clk) begin
    copy_q      <= copy_q_next;
    copy_p      <= copy_p_next;
    mul_scale   <= mul_scale_next;
    acc_init    <= acc_init_next;
    alpha_local <= alpha;
  end

  assign recip = recips[copy_q];

  // ============================================================================
  // B: bank read and half select
  // ============================================================================

  logic [63:0] bank_rdata;
  logic [27:0] input_value;

  rns_data_bank u_bank (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (bank_ce),
    .we          (bank_we),
    .addr        (bank_addr),
    .wdata       (bank_wdata),
    .rdata       (bank_rdata)
  );

`ifndef SYNTHESIS
  // The bank wrapper's own check reads the test enable that it is given. This
  // one reads the lane's scan_en, so that a bank gate held open through its
  // test enable shows too.
  assert property (@(posedge u_bank.bank_clk) bank_ce !== 1'b0 || scan_en !== 1'b0)
    else $error("bank clock edge outside a select and shift");
`endif

  always_ff @(posedge input_clk)
    input_value <= odd_half ? bank_rdata[59:32] : bank_rdata[27:0];

  // ============================================================================
  // Multiplier operands: Booth digits of s or of a diagonal word
  // ============================================================================

  logic [27:0]      coef_value;
  logic [14:0][2:0] coef_booth;
  logic [14:0][2:0] coef_digits;

  // The top digit of a 28-bit value is 0 or +1, so its neg and two bits are fixed
  localparam known_t COEF_KNOWN = set_fixed(set_fixed('0, 0, 44, 1'b0), 0, 43, 1'b0);

  assign coef_value = coef_scale ? scales[copy_scale] : const_slot[27:0];

  rns_booth_encode #(
    .BITS (28)
  ) u_coef_encode (
    .value  (coef_value),
    .digits (coef_booth)
  );

  rns_row_register #(
    .ROWS  (1),
    .WIDTH (45),
    .KNOWN (COEF_KNOWN)
  ) u_coef_digits (
    .clk (lane_clk),
    .d   (coef_booth),
    .q   (coef_digits)
  );

  // ============================================================================
  // X: exchange operand, one-hot select registered ahead
  // ============================================================================

  logic [27:0] operand;

  always_ff @(posedge lane_clk) begin
    select  <= select_next;
    operand <= operand_next;
  end

  // ============================================================================
  // S1, S2 and M: shared multiplier
  // ============================================================================

  logic [62:0] product_sum;
  logic [62:0] product_carry;
  logic [16:0] low_negated;
  logic [1:0]  low_carries;

  rns_mul28 u_mul (
    .clk              (lane_clk),
    .low_clk          (scale_step_clk[0]),
    .scale_operand    (input_value),
    .diagonal_operand (operand),
    .use_scale        (mul_scale),
    .digits           (coef_digits),
    .product_sum      (product_sum),
    .product_carry    (product_carry),
    .low_negated      (low_negated),
    .low_carries      (low_carries)
  );

  // ============================================================================
  // S3 to S5: reduction modulo q_j into the exchange register
  // ============================================================================

  logic [5:0][2:0] q_booth;
  logic [5:0][2:0] q_digits;
  logic [9:0]      q_final;
  logic [27:0]     scaled;

  // The top digit of 2^11 - k is +1 or +2, never negative
  localparam known_t MODULUS_KNOWN = set_fixed('0, 0, 17, 1'b0);

  rns_booth_encode #(
    .BITS (11)
  ) u_q_encode (
    .value  ({1'b1, q_high[copy_q]}),
    .digits (q_booth)
  );

  rns_row_register #(
    .ROWS  (1),
    .WIDTH (18),
    .KNOWN (MODULUS_KNOWN)
  ) u_q_digits (
    .clk (scale_step_clk[0]),
    .d   (q_booth),
    .q   (q_digits)
  );

  always_ff @(posedge scale_step_clk[0])
    q_final <= q_high[copy_q];

  rns_mont_reduce #(
    .HIGH_KNOWN (shift_known(product_known(), STEP_BITS, 46))
  ) u_scale_reduce (
    .step1_clk    (scale_step_clk[1]),
    .step2_clk    (scale_step_clk[2]),
    .high_sum     (product_sum[62:17]),
    .high_carry   (product_carry[62:17]),
    .low_negated  (low_negated),
    .low_carries  (low_carries),
    .digits       (q_digits),
    .modulus_high (q_final),
    .result       (scaled)
  );

  // Rewritten at the end of the cycle of its last read for the previous coefficient
  always_ff @(posedge exchange_clk)
    exchange <= scaled;

  // ============================================================================
  // M: lazy carry-save accumulator
  // ============================================================================

  logic [ACC_BITS-1:0]          acc_sum;
  logic [ACC_BITS-1:0]          acc_carry;
  logic [3:0][ACC_BITS-1:0]     acc_rows;
  logic [1:0][ACC_BITS-1:0]     acc_next;
  logic [1:0][ACC_BITS-1:0]     acc;

  // Fixed bits of the accumulator, found by iterating the adder levels from a
  // cleared accumulator until they no longer change
  function automatic known_t acc_known();
    known_t product;
    known_t rows;
    known_t next;
    known_t held;
    product = product_known();
    held = '0;
    for (int row = 0; row < 2; row++) begin
      held.fixed[row] = '1;
      held.value[row] = '0;
    end
    for (int round = 0; round < 64; round++) begin
      rows = '0;
      for (int row = 0; row < 2; row++) begin
        rows.fixed[row] = held.fixed[row] & ~held.value[row];
        rows.value[row] = '0;
        rows.fixed[row+2] = product.fixed[row];
        rows.value[row+2] = product.value[row];
      end
      next = tree_known(rows, 4, ACC_BITS, 2);
      for (int row = 0; row < 2; row++) begin
        held.fixed[row] = held.fixed[row] & next.fixed[row] & ~(held.value[row] ^ next.value[row]);
        held.value[row] = held.value[row] & held.fixed[row];
      end
    end
    return held;
  endfunction

  assign acc_rows[0] = acc_init ? '0 : acc_sum;
  assign acc_rows[1] = acc_init ? '0 : acc_carry;
  assign acc_rows[2] = product_sum[ACC_BITS-1:0];
  assign acc_rows[3] = product_carry[ACC_BITS-1:0];

  rns_csa_tree #(
    .ROWS     (4),
    .WIDTH    (ACC_BITS),
    .OUT_ROWS (2)
  ) u_acc_tree (
    .rows   (acc_rows),
    .result (acc_next)
  );

  rns_row_register #(
    .ROWS  (2),
    .WIDTH (ACC_BITS),
    .KNOWN (acc_known())
  ) u_acc (
    .clk (acc_clk),
    .d   (acc_next),
    .q   (acc)
  );

  assign acc_sum   = acc[0];
  assign acc_carry = acc[1];

  // ============================================================================
  // Alpha term, formed in the cycle before R1
  // ============================================================================

  logic [27+ALPHA_BITS:0] alpha_term;

  always_ff @(posedge result_step_clk[0])
    alpha_term <= (28 + ALPHA_BITS)'(alpha_local) * (28 + ALPHA_BITS)'(corrections[copy_p]);

  // ============================================================================
  // R1: resolve the accumulator with the alpha term
  // ============================================================================

  logic [2:0][ACC_BITS-1:0]        resolve_rows;
  logic [1:0][ACC_BITS-1:0]        resolve_pair;
  logic [ACC_BITS-1:0]             total;
  logic [ACC_BITS-STEP_BITS-1:0]   total_high;
  logic [STEP_BITS-1:0]            total_negated;
  logic                            total_low_nonzero;

  assign resolve_rows[0] = acc_sum;
  assign resolve_rows[1] = acc_carry;
  assign resolve_rows[2] = ACC_BITS'(alpha_term);

  rns_csa_tree #(
    .ROWS     (3),
    .WIDTH    (ACC_BITS),
    .OUT_ROWS (2)
  ) u_resolve_tree (
    .rows   (resolve_rows),
    .result (resolve_pair)
  );

  assign total = resolve_pair[0] + resolve_pair[1];

  always_ff @(posedge result_step_clk[1]) begin
    total_high        <= total[ACC_BITS-1:STEP_BITS];
    total_negated     <= step_negated(resolve_pair[0][STEP_BITS-1:0], resolve_pair[1][STEP_BITS-1:0]);
    total_low_nonzero <= step_nonzero(resolve_pair[0][STEP_BITS-1:0], resolve_pair[1][STEP_BITS-1:0]);
  end

  // ============================================================================
  // R2 to R4: reduction modulo p_j
  // ============================================================================

  logic [5:0][2:0] p_booth;
  logic [5:0][2:0] p_digits;
  logic [9:0]      p_final;

  rns_booth_encode #(
    .BITS (11)
  ) u_p_encode (
    .value  ({1'b1, p_high[copy_p]}),
    .digits (p_booth)
  );

  rns_row_register #(
    .ROWS  (1),
    .WIDTH (18),
    .KNOWN (MODULUS_KNOWN)
  ) u_p_digits (
    .clk (result_step_clk[1]),
    .d   (p_booth),
    .q   (p_digits)
  );

  always_ff @(posedge result_step_clk[1])
    p_final <= p_high[copy_p];

  // The binary total has no carry row and nothing above bit 59
  function automatic known_t total_known();
    known_t known;
    known = '0;
    known.fixed[1] = '1;
    for (int bit_index = ACC_BITS - STEP_BITS; bit_index < MAX_WIDTH; bit_index++)
      known = set_fixed(known, 0, bit_index, 1'b0);
    return known;
  endfunction

  rns_mont_reduce #(
    .HIGH_KNOWN (total_known())
  ) u_result_reduce (
    .step1_clk    (result_step_clk[2]),
    .step2_clk    (result_step_clk[3]),
    .high_sum     (46'(total_high)),
    .high_carry   ('0),
    .low_negated  (total_negated),
    .low_carries  ({1'b0, total_low_nonzero}),
    .digits       (p_digits),
    .modulus_high (p_final),
    .result       (result)
  );

endmodule
