# ============================================================================
# lane_clock_gate.patch  stage clock gates of the lanes and the correction
# ============================================================================
# Applied after bank_clock_gate.patch.

diff -ruN a/rtl/rns_correction.sv b/rtl/rns_correction.sv
--- a/rtl/rns_correction.sv
+++ b/rtl/rns_correction.sv
@@ -10,6 +10,7 @@
   input  logic                        rst,
   input  logic                        scan_en,
   input  logic                        enable,
+  input  logic                        product_load,
   input  logic                        load,
   input  logic [LANES-1:0][11:0]      top,
   input  logic [LANES-1:0][11:0]      recip,
@@ -53,6 +54,7 @@
   endfunction
 
   logic unit_clk;
+  logic product_clk;
 
   rns_clock_gate u_gate (
     .clk         (clk),
@@ -61,6 +63,22 @@
     .gated_clk   (unit_clk)
   );
 
+  rns_clock_gate u_product_gate (
+    .clk         (clk),
+    .enable      (product_load | rst),
+    .test_enable (scan_en),
+    .gated_clk   (product_clk)
+  );
+
+`ifndef SYNTHESIS
+  // A gate held open keeps the function, so only its clock shows it
+  assert property (@(posedge unit_clk) enable !== 1'b0 || rst !== 1'b0 || scan_en !== 1'b0)
+    else $error("correction clock edge without an enable");
+
+  assert property (@(posedge product_clk) product_load !== 1'b0 || rst !== 1'b0 || scan_en !== 1'b0)
+    else $error("product stage clock edge without a load");
+`endif
+
   // ============================================================================
   // Stage 1: t_i * r_i in each lane's column, during X
   // ============================================================================
@@ -89,7 +107,7 @@
       .WIDTH (PRODUCT_WIDTH),
       .KNOWN (PAIR_KNOWN)
     ) u_product (
-      .clk (unit_clk),
+      .clk (product_clk),
       .d   (pair),
       .q   (products[lane])
     );
diff -ruN a/rtl/rns_engine.sv b/rtl/rns_engine.sv
--- a/rtl/rns_engine.sv
+++ b/rtl/rns_engine.sv
@@ -333,6 +333,11 @@
     .rdata       (const_rdata)
   );
 
+`ifndef SYNTHESIS
+  assert property (@(posedge u_const.bank_clk) const_ce !== 1'b0 || scan_en !== 1'b0)
+    else $error("constant bank clock edge outside a select and shift");
+`endif
+
   // ============================================================================
   // Coefficient tags by age
   // ============================================================================
@@ -388,6 +393,9 @@
         select_next[lane][(lane + diagonal) % LANES] = select_diagonal[diagonal];
     end
 
+  // Stages with one value per coefficient load at a fixed age: the scaling
+  // reduction at ages 3 to 5 and the result path in the four cycles before
+  // the result write.
   rns_lane #(
     .LANES      (LANES),
     .ALPHA_BITS (ALPHA_BITS)
@@ -410,6 +418,8 @@
     .copy_p_next     (copy_age[P_COPY_AGE]),
     .coef_scale      (valid_age[1]),
     .mul_scale_next  (valid_age[1]),
+    .input_load      (valid_age[1]),
+    .scale_load      (valid_age[5:3]),
     .exchange_load   (valid_age[6]),
     .exchange        (exchange),
     .recip           (recip),
@@ -419,6 +429,7 @@
     .acc_load        (acc_load),
     .acc_init_next   (valid_age[product_age(0) + 1]),
     .alpha           (alpha),
+    .result_load     (valid_age[WRITE_AGE-1:WRITE_AGE-4]),
     .result          (res_data)
   );
 
@@ -438,16 +449,28 @@
     .LANES      (LANES),
     .ALPHA_BITS (ALPHA_BITS)
   ) u_correction (
-    .clk     (clk),
-    .rst     (rst),
-    .scan_en (scan_en),
-    .enable  (pipe_active),
-    .load    (valid_age[9]),
-    .top     (top),
-    .recip   (recip),
-    .alpha   (alpha)
+    .clk          (clk),
+    .rst          (rst),
+    .scan_en      (scan_en),
+    .enable       (valid_age[8] | valid_age[9]),
+    .product_load (valid_age[7]),
+    .load         (valid_age[9]),
+    .top          (top),
+    .recip        (recip),
+    .alpha        (alpha)
   );
 
+`ifndef SYNTHESIS
+  // The unit's own checks read the scan_en that it is given, so these read
+  // the engine's, which shows a unit held open through its test enable.
+  assert property (@(posedge u_correction.unit_clk) valid_age[8] !== 1'b0 || valid_age[9] !== 1'b0 || rst !== 1'b0
+                   || scan_en !== 1'b0)
+    else $error("correction clock edge outside an enable and shift");
+
+  assert property (@(posedge u_correction.product_clk) valid_age[7] !== 1'b0 || rst !== 1'b0 || scan_en !== 1'b0)
+    else $error("product stage clock edge outside a load and shift");
+`endif
+
   // ============================================================================
   // Latency check
   // ============================================================================
diff -ruN a/rtl/rns_lane.sv b/rtl/rns_lane.sv
--- a/rtl/rns_lane.sv
+++ b/rtl/rns_lane.sv
@@ -27,6 +27,8 @@
   // scaling
   input  logic                  coef_scale,
   input  logic                  mul_scale_next,
+  input  logic                  input_load,
+  input  logic [2:0]            scale_load,
   input  logic                  exchange_load,
   output logic [27:0]           exchange,
   output logic [11:0]           recip,
@@ -37,6 +39,7 @@
   input  logic                  acc_load,
   input  logic                  acc_init_next,
   input  logic [ALPHA_BITS-1:0] alpha,
+  input  logic [3:0]            result_load,
   output logic [27:0]           result
 );
 
@@ -71,6 +74,52 @@
     .gated_clk   (acc_clk)
   );
 
+  // Stages that carry one value per coefficient load only in its cycle
+  logic       input_clk;
+  logic [2:0] scale_step_clk;
+  logic [3:0] result_step_clk;
+
+  rns_clock_gate u_input_gate (
+    .clk         (clk),
+    .enable      (input_load | rst),
+    .test_enable (scan_en),
+    .gated_clk   (input_clk)
+  );
+
+  for (genvar stage = 0; stage < 3; stage++) begin : g_scale_gate
+    rns_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (scale_load[stage] | rst),
+      .test_enable (scan_en),
+      .gated_clk   (scale_step_clk[stage])
+    );
+  end
+
+  for (genvar stage = 0; stage < 4; stage++) begin : g_result_gate
+    rns_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (result_load[stage] | rst),
+      .test_enable (scan_en),
+      .gated_clk   (result_step_clk[stage])
+    );
+  end
+
+`ifndef SYNTHESIS
+  // A stage gate held open keeps the function, so only its clock shows it
+  assert property (@(posedge input_clk) input_load !== 1'b0 || rst !== 1'b0 || scan_en !== 1'b0)
+    else $error("input stage clock edge without a load");
+
+  for (genvar stage = 0; stage < 3; stage++) begin : g_scale_check
+    assert property (@(posedge scale_step_clk[stage]) scale_load[stage] !== 1'b0 || rst !== 1'b0 || scan_en !== 1'b0)
+      else $error("scaling stage clock edge without a load");
+  end
+
+  for (genvar stage = 0; stage < 4; stage++) begin : g_result_check
+    assert property (@(posedge result_step_clk[stage]) result_load[stage] !== 1'b0 || rst !== 1'b0 || scan_en !== 1'b0)
+      else $error("result stage clock edge without a load");
+  end
+`endif
+
   // ============================================================================
   // Shadow copies of words 0 to 2
   // ============================================================================
@@ -171,7 +220,15 @@
     .rdata       (bank_rdata)
   );
 
-  always_ff @(posedge lane_clk)
+`ifndef SYNTHESIS
+  // The bank wrapper's own check reads the test enable that it is given. This
+  // one reads the lane's scan_en, so that a bank gate held open through its
+  // test enable shows too.
+  assert property (@(posedge u_bank.bank_clk) bank_ce !== 1'b0 || scan_en !== 1'b0)
+    else $error("bank clock edge outside a select and shift");
+`endif
+
+  always_ff @(posedge input_clk)
     input_value <= odd_half ? bank_rdata[59:32] : bank_rdata[27:0];
 
   // ============================================================================
@@ -226,6 +283,7 @@
 
   rns_mul28 u_mul (
     .clk              (lane_clk),
+    .low_clk          (scale_step_clk[0]),
     .scale_operand    (input_value),
     .diagonal_operand (operand),
     .use_scale        (mul_scale),
@@ -260,18 +318,19 @@
     .WIDTH (18),
     .KNOWN (MODULUS_KNOWN)
   ) u_q_digits (
-    .clk (lane_clk),
+    .clk (scale_step_clk[0]),
     .d   (q_booth),
     .q   (q_digits)
   );
 
-  always_ff @(posedge lane_clk)
+  always_ff @(posedge scale_step_clk[0])
     q_final <= q_high[copy_q];
 
   rns_mont_reduce #(
     .HIGH_KNOWN (shift_known(product_known(), STEP_BITS, 46))
   ) u_scale_reduce (
-    .clk          (lane_clk),
+    .step1_clk    (scale_step_clk[1]),
+    .step2_clk    (scale_step_clk[2]),
     .high_sum     (product_sum[62:17]),
     .high_carry   (product_carry[62:17]),
     .low_negated  (low_negated),
@@ -358,7 +417,7 @@
 
   logic [27+ALPHA_BITS:0] alpha_term;
 
-  always_ff @(posedge lane_clk)
+  always_ff @(posedge result_step_clk[0])
     alpha_term <= (28 + ALPHA_BITS)'(alpha_local) * (28 + ALPHA_BITS)'(corrections[copy_p]);
 
   // ============================================================================
@@ -387,7 +446,7 @@
 
   assign total = resolve_pair[0] + resolve_pair[1];
 
-  always_ff @(posedge lane_clk) begin
+  always_ff @(posedge result_step_clk[1]) begin
     total_high        <= total[ACC_BITS-1:STEP_BITS];
     total_negated     <= step_negated(resolve_pair[0][STEP_BITS-1:0], resolve_pair[1][STEP_BITS-1:0]);
     total_low_nonzero <= step_nonzero(resolve_pair[0][STEP_BITS-1:0], resolve_pair[1][STEP_BITS-1:0]);
@@ -413,12 +472,12 @@
     .WIDTH (18),
     .KNOWN (MODULUS_KNOWN)
   ) u_p_digits (
-    .clk (lane_clk),
+    .clk (result_step_clk[1]),
     .d   (p_booth),
     .q   (p_digits)
   );
 
-  always_ff @(posedge lane_clk)
+  always_ff @(posedge result_step_clk[1])
     p_final <= p_high[copy_p];
 
   // The binary total has no carry row and nothing above bit 59
@@ -434,7 +493,8 @@
   rns_mont_reduce #(
     .HIGH_KNOWN (total_known())
   ) u_result_reduce (
-    .clk          (lane_clk),
+    .step1_clk    (result_step_clk[2]),
+    .step2_clk    (result_step_clk[3]),
     .high_sum     (46'(total_high)),
     .high_carry   ('0),
     .low_negated  (total_negated),
diff -ruN a/rtl/rns_mont_reduce.sv b/rtl/rns_mont_reduce.sv
--- a/rtl/rns_mont_reduce.sv
+++ b/rtl/rns_mont_reduce.sv
@@ -5,7 +5,8 @@
 module rns_mont_reduce #(
   parameter rns_pkg::known_t HIGH_KNOWN = '0
 ) (
-  input  logic            clk,
+  input  logic            step1_clk,
+  input  logic            step2_clk,
   input  logic [45:0]     high_sum,
   input  logic [45:0]     high_carry,
   input  logic [16:0]     low_negated,
@@ -92,7 +93,7 @@
     .WIDTH (WIDTH2),
     .KNOWN (HIGH1_KNOWN)
   ) u_high1 (
-    .clk (clk),
+    .clk (step1_clk),
     .d   ({sum1[1][WIDTH1-1:STEP_BITS], sum1[0][WIDTH1-1:STEP_BITS]}),
     .q   (high1)
   );
@@ -100,7 +101,7 @@
   assign high_sum1   = high1[0];
   assign high_carry1 = high1[1];
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge step1_clk) begin
     low_negated1 <= step_negated(sum1[0][STEP_BITS-1:0], sum1[1][STEP_BITS-1:0]);
     low_carries1 <= step_carries(sum1[0][STEP_BITS-1:0], sum1[1][STEP_BITS-1:0]);
   end
@@ -145,7 +146,7 @@
     .WIDTH (WIDTH2),
     .KNOWN (SUM2_KNOWN)
   ) u_reduced (
-    .clk (clk),
+    .clk (step2_clk),
     .d   (sum2),
     .q   (reduced)
   );
diff -ruN a/rtl/rns_mul28.sv b/rtl/rns_mul28.sv
--- a/rtl/rns_mul28.sv
+++ b/rtl/rns_mul28.sv
@@ -4,6 +4,7 @@
 
 module rns_mul28 (
   input  logic             clk,
+  input  logic             low_clk,
   input  logic [27:0]      scale_operand,
   input  logic [27:0]      diagonal_operand,
   input  logic             use_scale,
@@ -87,7 +88,8 @@
   assign product_sum   = product_registered[0];
   assign product_carry = product_registered[1];
 
-  always_ff @(posedge clk) begin
+  // Only the scaling product's reduction reads these, so they have their own gated clock
+  always_ff @(posedge low_clk) begin
     low_negated   <= step_negated(product_rows[0][STEP_BITS-1:0], product_rows[1][STEP_BITS-1:0]);
     low_carries   <= step_carries(product_rows[0][STEP_BITS-1:0], product_rows[1][STEP_BITS-1:0]);
   end
