# ============================================================================
# bank_clock_gate.patch  bank clock gates of the compact derivative
# ============================================================================
# Applied after result_stall.patch.

diff -ruN a/rtl/rns_const_bank.sv b/rtl/rns_const_bank.sv
--- a/rtl/rns_const_bank.sv
+++ b/rtl/rns_const_bank.sv
@@ -4,6 +4,7 @@
 
 module rns_const_bank (
   input  logic         clk,
+  input  logic         test_enable,
   input  logic         ce,
   input  logic         we,
   input  logic [5:0]   addr,
@@ -11,13 +12,30 @@
   output logic [255:0] rdata
 );
 
+  // The macro's clock runs only in selected cycles, because its view charges
+  // every clock edge whether the bank is selected or not.
+  logic bank_clk;
+
+  rns_clock_gate u_gate (
+    .clk         (clk),
+    .enable      (ce),
+    .test_enable (test_enable),
+    .gated_clk   (bank_clk)
+  );
+
   fakeram7_64x256 u_macro (
     .rd_out  (rdata),
     .addr_in (addr),
     .we_in   (we),
     .wd_in   (wdata),
-    .clk     (clk),
+    .clk     (bank_clk),
     .ce_in   (ce)
   );
 
+`ifndef SYNTHESIS
+  // A gate held open keeps the function, so only its clock shows it
+  assert property (@(posedge bank_clk) ce !== 1'b0 || test_enable !== 1'b0)
+    else $error("bank clock edge without a select");
+`endif
+
 endmodule
diff -ruN a/rtl/rns_data_bank.sv b/rtl/rns_data_bank.sv
--- a/rtl/rns_data_bank.sv
+++ b/rtl/rns_data_bank.sv
@@ -4,6 +4,7 @@
 
 module rns_data_bank (
   input  logic        clk,
+  input  logic        test_enable,
   input  logic        ce,
   input  logic        we,
   input  logic [7:0]  addr,
@@ -11,13 +12,30 @@
   output logic [63:0] rdata
 );
 
+  // The macro's clock runs only in selected cycles, because its view charges
+  // every clock edge whether the bank is selected or not.
+  logic bank_clk;
+
+  rns_clock_gate u_gate (
+    .clk         (clk),
+    .enable      (ce),
+    .test_enable (test_enable),
+    .gated_clk   (bank_clk)
+  );
+
   fakeram_256x64 u_macro (
     .rd_out  (rdata),
     .addr_in (addr),
     .we_in   (we),
     .wd_in   (wdata),
-    .clk     (clk),
+    .clk     (bank_clk),
     .ce_in   (ce)
   );
 
+`ifndef SYNTHESIS
+  // A gate held open keeps the function, so only its clock shows it
+  assert property (@(posedge bank_clk) ce !== 1'b0 || test_enable !== 1'b0)
+    else $error("bank clock edge without a select");
+`endif
+
 endmodule
diff -ruN a/rtl/rns_engine.sv b/rtl/rns_engine.sv
--- a/rtl/rns_engine.sv
+++ b/rtl/rns_engine.sv
@@ -324,12 +324,13 @@
   assign prefetch_last_load = |load_correction;
 
   rns_const_bank u_const (
-    .clk   (clk),
-    .ce    (const_ce),
-    .we    (commit_write),
-    .addr  (const_addr),
-    .wdata (256'(cmd_data)),
-    .rdata (const_rdata)
+    .clk         (clk),
+    .test_enable (scan_en),
+    .ce          (const_ce),
+    .we          (commit_write),
+    .addr        (const_addr),
+    .wdata       (256'(cmd_data)),
+    .rdata       (const_rdata)
   );
 
   // ============================================================================
diff -ruN a/rtl/rns_lane.sv b/rtl/rns_lane.sv
--- a/rtl/rns_lane.sv
+++ b/rtl/rns_lane.sv
@@ -162,12 +162,13 @@
   logic [27:0] input_value;
 
   rns_data_bank u_bank (
-    .clk   (clk),
-    .ce    (bank_ce),
-    .we    (bank_we),
-    .addr  (bank_addr),
-    .wdata (bank_wdata),
-    .rdata (bank_rdata)
+    .clk         (clk),
+    .test_enable (scan_en),
+    .ce          (bank_ce),
+    .we          (bank_we),
+    .addr        (bank_addr),
+    .wdata       (bank_wdata),
+    .rdata       (bank_rdata)
   );
 
   always_ff @(posedge lane_clk)
