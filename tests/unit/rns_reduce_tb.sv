// ------------------------------------------------------------------------------
// rns_reduce_tb  Multiplier and reducers against a direct REDC
// ------------------------------------------------------------------------------

module rns_reduce_tb;

  localparam int COUNT = 400000;
  localparam int BLOCK = 256;
  localparam int DEPTH = 8;

  logic clk;
  int   cycle;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // ============================================================================
  // Reference
  // ============================================================================

  function automatic logic [27:0] modulus(input logic [9:0] k);
    return 28'((64'd1 << 28) - (64'(k) << 17) + 64'd1);
  endfunction

  // Two steps of 2^17 and one subtraction, as the specification defines REDC
  function automatic logic [27:0] redc(input logic [63:0] value, input logic [9:0] k);
    logic [63:0] t;
    logic [63:0] m;
    t = value;
    for (int step = 0; step < 2; step++) begin
      m = (-t) & 64'h1ffff;
      t = ((t + m) >> 17) + m * (64'd2048 - 64'(k));
    end
    if (t >= 64'(modulus(k)))
      t = t - 64'(modulus(k));
    return 28'(t);
  endfunction

  // ============================================================================
  // Stimulus: k is held for a block, as a copy bit is for a tile
  // ============================================================================

  logic [27:0] operand;
  logic [27:0] factor;
  logic [59:0] total;
  logic [9:0]  k_scale;
  logic [9:0]  k_result;
  int          since_change;

  function automatic logic [9:0] pick_k();
    case ($urandom % 4)
      0:       return 10'd1;
      1:       return 10'd1023;
      default: return 10'(1 + $urandom % 1023);
    endcase
  endfunction

  function automatic logic [27:0] pick_residue(input logic [9:0] k);
    case ($urandom % 6)
      0:       return 28'hfffffff;
      1:       return modulus(k) - 28'd1;
      2:       return 28'd0;
      default: return 28'($urandom);
    endcase
  endfunction

  function automatic logic [59:0] pick_total();
    case ($urandom % 5)
      0:       return {60{1'b1}};
      1:       return 60'({$urandom, $urandom}) & 60'h0fffffffffe0000;
      default: return 60'({$urandom, $urandom});
    endcase
  endfunction

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    operand <= pick_residue(k_scale);
    factor  <= pick_residue(k_scale);
    total   <= pick_total();
    since_change <= since_change + 1;
    if (cycle % BLOCK == 0) begin
      k_scale      <= pick_k();
      k_result     <= pick_k();
      since_change <= 0;
    end
  end

  // ============================================================================
  // Scaling path: input registers, multiplier, reducer
  // ============================================================================

  logic [27:0]      operand_reg;
  logic [14:0][2:0] factor_booth;
  logic [14:0][2:0] factor_digits;
  logic [5:0][2:0]  scale_booth;
  logic [5:0][2:0]  scale_digits;
  logic [9:0]       scale_high;
  logic [62:0]      product_sum;
  logic [62:0]      product_carry;
  logic [16:0]      low_negated;
  logic [1:0]       low_carries;
  logic [27:0]      scaled;

  rns_booth_encode #(
    .BITS (28)
  ) u_factor_encode (
    .value  (factor),
    .digits (factor_booth)
  );

  rns_booth_encode #(
    .BITS (11)
  ) u_scale_encode (
    .value  (11'(2048 - int'(k_scale))),
    .digits (scale_booth)
  );

  always_ff @(posedge clk) begin
    operand_reg   <= operand;
    factor_digits <= factor_booth;
    scale_digits  <= scale_booth;
    scale_high    <= 10'(2048 - int'(k_scale));
  end

  rns_mul28 u_mul (
    .clk              (clk),
    .scale_operand    (operand_reg),
    .diagonal_operand (~operand_reg),
    .use_scale        (1'b1),
    .digits           (factor_digits),
    .product_sum      (product_sum),
    .product_carry    (product_carry),
    .low_negated      (low_negated),
    .low_carries      (low_carries)
  );

  rns_mont_reduce u_scale_reduce (
    .clk          (clk),
    .high_sum     (product_sum[62:17]),
    .high_carry   (product_carry[62:17]),
    .low_negated  (low_negated),
    .low_carries  (low_carries),
    .digits       (scale_digits),
    .modulus_high (scale_high),
    .result       (scaled)
  );

  // ============================================================================
  // Result path: binary input below 2^60, split as the lane's R1 does
  // ============================================================================

  logic [42:0]     total_high;
  logic [16:0]     total_negated;
  logic            total_nonzero;
  logic [5:0][2:0] result_booth;
  logic [5:0][2:0] result_digits;
  logic [9:0]      result_high;
  logic [27:0]     result;

  rns_booth_encode #(
    .BITS (11)
  ) u_result_encode (
    .value  (11'(2048 - int'(k_result))),
    .digits (result_booth)
  );

  always_ff @(posedge clk) begin
    total_high    <= total[59:17];
    total_negated <= 17'(-total[16:0]);
    total_nonzero <= total[16:0] != '0;
    result_digits <= result_booth;
    result_high   <= 10'(2048 - int'(k_result));
  end

  rns_mont_reduce u_result_reduce (
    .clk          (clk),
    .high_sum     (46'(total_high)),
    .high_carry   ('0),
    .low_negated  (total_negated),
    .low_carries  ({1'b0, total_nonzero}),
    .digits       (result_digits),
    .modulus_high (result_high),
    .result       (result)
  );

  // ============================================================================
  // Check: scaled after 5 cycles, result after 3, away from k changes
  // ============================================================================

  logic [27:0] scale_expected  [DEPTH];
  logic [27:0] result_expected [DEPTH];
  int          errors;
  int          checked;

  always_ff @(posedge clk) begin
    for (int stage = DEPTH - 1; stage > 0; stage--) begin
      scale_expected[stage]  <= scale_expected[stage-1];
      result_expected[stage] <= result_expected[stage-1];
    end
    scale_expected[0]  <= redc(64'(operand) * 64'(factor), k_scale);
    result_expected[0] <= redc(64'(total), k_result);

    if (cycle > DEPTH && since_change > DEPTH) begin
      checked <= checked + 1;
      if (scaled != scale_expected[4] || result != result_expected[2]) begin
        if (errors < 10)
          $display("MISMATCH cycle %0d: scaled %07x expected %07x, result %07x expected %07x", cycle, scaled,
                   scale_expected[4], result, result_expected[2]);
        errors <= errors + 1;
      end
    end

    if (cycle == COUNT) begin
      if (errors == 0 && checked > COUNT / 2)
        $display("PASS reduce: %0d products and %0d totals", checked, checked);
      else
        $display("FAIL reduce: %0d errors in %0d checks", errors, checked);
      $finish;
    end
  end

endmodule
