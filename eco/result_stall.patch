# ============================================================================
# result_stall.patch  STATUS bit 5 RESULT_STALL, release 1.2 metal change
# ============================================================================

diff -ruN a/rtl/rns_axil_regs.sv b/rtl/rns_axil_regs.sv
--- a/rtl/rns_axil_regs.sv
+++ b/rtl/rns_axil_regs.sv
@@ -32,7 +32,9 @@
   input  logic                 engine_busy,
   input  logic                 drop_fabric,
   input  logic                 cmd_ack,
+  input  logic                 result_stall,
 
+  output logic                 stall_toggle,
   output logic                 cmd_req,
   output logic                 cmd_queue,
   output logic [2:0]           cmd_set,
@@ -81,6 +83,7 @@
   logic core_reset_seen;
   logic drop_fabric_seen;
   logic engine_busy_seen;
+  logic result_stall_seen;
 
   rns_sync_2ff #(
     .WIDTH (1)
@@ -91,11 +94,11 @@
   );
 
   rns_sync_2ff #(
-    .WIDTH (3)
+    .WIDTH (4)
   ) u_sync_status (
     .clk (clk),
-    .d   ({engine_busy, drop_fabric, core_in_reset}),
-    .q   ({engine_busy_seen, drop_fabric_seen, core_reset_seen})
+    .d   ({result_stall, engine_busy, drop_fabric, core_in_reset}),
+    .q   ({result_stall_seen, engine_busy_seen, drop_fabric_seen, core_reset_seen})
   );
 
   // ============================================================================
@@ -265,6 +268,18 @@
       drop_core_q <= 1'b0;
   end
 
+  // Clear of the result stall flag, one toggle per write of 1
+  logic stall_clear_q;
+
+  always_ff @(posedge clk) begin
+    if (rst)
+      stall_clear_q <= 1'b0;
+    else if (write_now & (write_reg == REG_STATUS) & write_data[5])
+      stall_clear_q <= !stall_clear_q;
+  end
+
+  assign stall_toggle = stall_clear_q;
+
   // ============================================================================
   // Staging register
   // ============================================================================
@@ -326,7 +341,8 @@
   assign read_reg  = decode(s_axil_araddr);
   assign read_slot = s_axil_araddr[4:2];
 
-  assign status_value = {27'd0, engine_busy_seen, drop_fabric_seen, drop_core_q, core_reset_seen, cmd_busy};
+  assign status_value = {26'd0, result_stall_seen, engine_busy_seen, drop_fabric_seen, drop_core_q, core_reset_seen,
+                         cmd_busy};
 
   always_comb begin
     read_stage = 32'd0;
diff -ruN a/rtl/rns_result_packer.sv b/rtl/rns_result_packer.sv
--- a/rtl/rns_result_packer.sv
+++ b/rtl/rns_result_packer.sv
@@ -7,6 +7,7 @@
 ) (
   input  logic                 clk,
   input  logic                 rst,
+  input  logic                 rst_fabric,
   input  logic                 scan_en,
 
   output logic                 res_credit,
@@ -16,7 +17,10 @@
 
   output logic                 result_valid,
   input  logic                 result_ready,
-  output logic [255:0]         result_data
+  output logic [255:0]         result_data,
+
+  input  logic                 stall_toggle,
+  output logic                 result_stall
 );
 
   // ============================================================================
@@ -193,6 +197,43 @@
   end
 
   // ============================================================================
+  // Stall flag
+  // ============================================================================
+
+  logic clear_seen;
+  logic clear_last;
+  logic stall_clear;
+  logic result_stall_q;
+
+  rns_sync_2ff #(
+    .WIDTH (1)
+  ) u_sync_stall_clear (
+    .clk (clk),
+    .d   (stall_toggle),
+    .q   (clear_seen)
+  );
+
+  // Held at the toggle's reset value while the fabric reset copy is asserted. The toggle's fall can reach clear_seen
+  // in the last cycle of that copy, and without the hold its edge would act once the mask is gone.
+  always_ff @(posedge clk)
+    clear_last <= clear_seen & !rst_fabric;
+
+  // A fabric reset returns the toggle to 0, which would look like a clear, so its copy masks the edge
+  assign stall_clear = (clear_seen ^ clear_last) & !rst_fabric;
+
+  // A stall in the cycle of a clear keeps the flag set
+  always_ff @(posedge clk) begin
+    if (rst)
+      result_stall_q <= 1'b0;
+    else if (result_valid & !result_ready)
+      result_stall_q <= 1'b1;
+    else if (stall_clear)
+      result_stall_q <= 1'b0;
+  end
+
+  assign result_stall = result_stall_q;
+
+  // ============================================================================
   // Checks
   // ============================================================================
 
diff -ruN a/rtl/weisshorn_rns.sv b/rtl/weisshorn_rns.sv
--- a/rtl/weisshorn_rns.sv
+++ b/rtl/weisshorn_rns.sv
@@ -102,6 +102,8 @@
   logic                cmd_ack;
   logic                drop_fabric;
   logic                engine_busy;
+  logic                result_stall;
+  logic                stall_toggle;
 
   rns_axil_regs #(
     .LANES (LANES)
@@ -131,6 +133,8 @@
     .engine_busy    (engine_busy),
     .drop_fabric    (drop_fabric),
     .cmd_ack        (cmd_ack),
+    .result_stall   (result_stall),
+    .stall_toggle   (stall_toggle),
     .cmd_req        (cmd_req),
     .cmd_queue      (cmd_req_queue),
     .cmd_set        (cmd_req_set),
@@ -241,6 +245,7 @@
   ) u_packer (
     .clk          (clk_core),
     .rst          (rst_core),
+    .rst_fabric   (rst_fabric_core),
     .scan_en      (scan_en),
     .res_credit   (res_credit),
     .res_reserve  (res_reserve),
@@ -248,7 +253,9 @@
     .res_data     (res_data),
     .result_valid (result_valid),
     .result_ready (result_ready),
-    .result_data  (result_data)
+    .result_data  (result_data),
+    .stall_toggle (stall_toggle),
+    .result_stall (result_stall)
   );
 
   // ============================================================================
diff -ruN a/tb/weisshorn_rns_tb.sv b/tb/weisshorn_rns_tb.sv
--- a/tb/weisshorn_rns_tb.sv
+++ b/tb/weisshorn_rns_tb.sv
@@ -99,6 +99,7 @@
   localparam int STATUS_DROP_CORE   = 2;
   localparam int STATUS_DROP_FABRIC = 3;
   localparam int STATUS_ENGINE_BUSY = 4;
+  localparam int STATUS_RESULT_STALL = 5;
 
   localparam real FABRIC_PERIOD_NS    = 1.887;
   localparam int  QUEUE_DEPTH         = 4;
@@ -127,6 +128,7 @@
   real     reset_floor_ns   = 5.7;
   int      tiles_checked    = 0;
   int      beats_checked    = 0;
+  bit      judging          = 1'b1;
 
   // ==========================================================================
   // Clocks
@@ -522,10 +524,158 @@
   end
 
   // ==========================================================================
+  // RESULT_STALL as the specification describes it
+  // ==========================================================================
+
+  // The clear toggle of the fabric domain, its two-flop copy and edge
+  // detector in the core domain, and the flag. The bench also runs in
+  // two-state simulation, so each value carries a known bit, cleared while
+  // the bench is not judging and set by the reset that defines the value.
+  bit      clear_toggle_model  = 0;
+  bit      clear_toggle_known  = 0;
+  bit      clear_seen_model    = 0;
+  bit      clear_seen_known    = 0;
+  bit      clear_first_model   = 0;
+  bit      clear_first_known   = 0;
+  bit      clear_last_model    = 0;
+  bit      clear_last_known    = 0;
+  bit      stall_model         = 0;
+  bit      stall_known         = 0;
+  bit      clear_pulse_now;
+  bit      clear_pulse_next;
+  bit      clear_pulse_known;
+
+  // acting at this core edge, and at the next one
+  assign clear_pulse_now   = (clear_seen_model ^ clear_last_model) && fabric_rst_in_core[1];
+  assign clear_pulse_known = (clear_seen_known && clear_last_known) || !fabric_rst_in_core[1];
+  assign clear_pulse_next  = clear_first_model ^ (clear_seen_model && fabric_rst_in_core[1]);
+
+  // Writes of STATUS with bit 5 set, seen on the port. A STATUS write is
+  // never held, so it takes effect at the edge that completes it.
+  logic [11:0] snoop_address;
+  logic [31:0] snoop_data;
+  bit          snoop_address_held = 0;
+  bit          snoop_data_held    = 0;
+  int          stall_clears       = 0;
+  int          stall_clear_edge   = 0;
+
+  always @(posedge clk_fabric) begin
+    if (s_axil_awvalid && s_axil_awready) begin
+      snoop_address = s_axil_awaddr;
+      snoop_address_held = 1;
+    end
+    if (s_axil_wvalid && s_axil_wready) begin
+      snoop_data = s_axil_wdata;
+      snoop_data_held = 1;
+    end
+    if (fabric_edges > 2 && !fabric_rst_in_fabric[1]) begin
+      snoop_address_held = 0;
+      snoop_data_held = 0;
+      clear_toggle_model <= 1'b0;
+      clear_toggle_known <= 1'b1;
+    end
+    else if (snoop_address_held && snoop_data_held) begin
+      if (snoop_address[11:2] == ADDR_STATUS[11:2] && snoop_data[STATUS_RESULT_STALL]) begin
+        clear_toggle_model <= !clear_toggle_model;
+        stall_clears++;
+        stall_clear_edge = fabric_edges;
+      end
+      snoop_address_held = 0;
+      snoop_data_held = 0;
+    end
+    if (!judging)
+      clear_toggle_known <= 1'b0;
+  end
+
+  // Changes of the flag, kept for the reads that follow
+  localparam int STALL_HISTORY = 64;
+  realtime stall_history_ns[$] = '{0.0};
+  bit      stall_history[$]    = '{1'b0};
+  bit      stall_history_known[$] = '{1'b0};
+
+  always @(posedge clk_core) begin
+    bit next_value;
+    bit next_known;
+
+    clear_first_model <= clear_toggle_model;
+    clear_first_known <= clear_toggle_known;
+    clear_seen_model  <= clear_first_model;
+    clear_seen_known  <= clear_first_known;
+    clear_last_model  <= clear_seen_model && fabric_rst_in_core[1];
+    clear_last_known  <= clear_seen_known || !fabric_rst_in_core[1];
+
+    // a stall in the cycle of a clear wins
+    next_value = stall_model;
+    next_known = stall_known;
+    if (!core_rst_in_core[1]) begin
+      next_value = 1'b0;
+      next_known = 1'b1;
+    end
+    else if (result_valid === 1'b1 && result_ready === 1'b0) begin
+      next_value = 1'b1;
+      next_known = 1'b1;
+    end
+    else if (!clear_pulse_known) begin
+      next_known = stall_known && !stall_model;
+    end
+    else if (clear_pulse_now)
+      next_value = 1'b0;
+    if (!judging || core_edges <= 2)
+      next_known = 1'b0;
+
+    if (next_value != stall_model || next_known != stall_known) begin
+      stall_history_ns.push_back($realtime);
+      stall_history.push_back(next_value);
+      stall_history_known.push_back(next_known);
+      if (stall_history.size() > STALL_HISTORY) begin
+        void'(stall_history_ns.pop_front());
+        void'(stall_history.pop_front());
+        void'(stall_history_known.pop_front());
+      end
+    end
+    stall_model <= next_value;
+    stall_known <= next_known;
+  end
+
+  // A STATUS read returns the flag as it was two to three fabric cycles
+  // before its AR transfer, and 0 in bits 31:6.
+  function automatic void check_status_read(logic [31:0] status, realtime ar_ns);
+    realtime earliest = ar_ns - 3.0 * FABRIC_PERIOD_NS;
+    realtime latest   = ar_ns - 2.0 * FABRIC_PERIOD_NS;
+    bit      known = 0;
+    bit      may_be[2] = '{0, 0};
+
+    if (status[31:6] !== '0)
+      fail($sformatf("STATUS reads %08h, bits 31:6 are not 0", status));
+    if (stall_history_ns.size() == 0 || stall_history_ns[0] > earliest)
+      return;
+    foreach (stall_history_ns[n])
+      if (stall_history_ns[n] <= earliest) begin
+        known = stall_history_known[n];
+        may_be = '{0, 0};
+        may_be[stall_history[n]] = 1;
+      end
+      else if (stall_history_ns[n] <= latest) begin
+        known = known && stall_history_known[n];
+        may_be[stall_history[n]] = 1;
+      end
+    if (known && status[STATUS_RESULT_STALL] !== 1'bx && !may_be[status[STATUS_RESULT_STALL]])
+      fail($sformatf("STATUS read taken at %0.3f ns shows RESULT_STALL %b, but the flag was %0d from %0.3f to %0.3f ns",
+                     ar_ns, status[STATUS_RESULT_STALL], may_be[1], earliest, latest));
+  endfunction
+
+  // Fabric edges from the edge that takes a write of 1 to the AR transfer
+  // of the first read that must show the clear: three core edges, a fabric
+  // edge after them, and two more through the synchronizer
+  function automatic int clear_read_edges();
+    return int'($floor((3.0 * core_period_ns + 0.01) / FABRIC_PERIOD_NS)) + 3;
+  endfunction
+
+  // ==========================================================================
   // Result stream
   // ==========================================================================
 
-  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_LOW} ready_mode_t;
+  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_LOW, READY_ONE_STALL} ready_mode_t;
 
   ready_mode_t ready_mode      = READY_ALWAYS;
   int          ready_pct       = 50;
@@ -535,7 +685,12 @@
   beat_t       last_result_data  = '0;
   bit          last_result_taken = 1'b1;
   bit          last_core_running = 1'b0;
-  bit          judging           = 1'b1;
+
+  // One stalled cycle (READY_ONE_STALL), or result_ready raised at the core
+  // edge before a clear of RESULT_STALL acts (1) or at that edge (2)
+  realtime     stall_edge_ns     = 0.0;
+  int          release_on_clear  = 0;
+  bit          stall_at_clear    = 0;
 
   always @(posedge clk_core) begin
     Job job;
@@ -602,6 +757,16 @@
       jobs.delete();
     stop_on_errors();
 
+    if (ready_mode == READY_ONE_STALL && result_valid && !result_ready && core_rst_in_core[1]) begin
+      stall_edge_ns = $realtime;
+      ready_mode = READY_ALWAYS;
+    end
+    if ((release_on_clear == 1 && clear_pulse_next) || (release_on_clear == 2 && clear_pulse_now)) begin
+      stall_at_clear = result_valid && !result_ready;
+      release_on_clear = 0;
+      ready_mode = READY_ALWAYS;
+    end
+
     case (ready_mode)
       READY_ALWAYS: result_ready <= 1'b1;
       READY_RANDOM: result_ready <= rng.chance(ready_pct);
@@ -688,6 +853,7 @@
   int  write_w_edge   = 0;
   realtime write_b_ns = 0.0;
   int  read_ar_edge   = 0;
+  realtime read_ar_ns = 0.0;
   int  axi_timeout    = 10000;
 
   // Model of a write that the design answered OKAY. Commands take effect in
@@ -871,6 +1037,7 @@
       @(posedge clk_fabric);
       if (s_axil_arvalid && s_axil_arready) begin
         read_ar_edge = fabric_edges;
+        read_ar_ns = $realtime;
         #(DRIVE_NS);
         s_axil_arvalid = 1'b0;
         break;
@@ -896,6 +1063,8 @@
       if (s_axil_rvalid && s_axil_rready) begin
         data = s_axil_rdata;
         response = s_axil_rresp;
+        if (address[11:2] == ADDR_STATUS[11:2] && response === OKAY)
+          check_status_read(data, read_ar_ns);
         #(DRIVE_NS);
         s_axil_rready = 1'b0;
         return;
@@ -1343,6 +1512,15 @@
     if (fabric_edges == fabric_copy_fabric_edge + 1)
       fabric_copy_clear_ns = $realtime;
 
+  realtime fabric_pin_fall_ns = 0.0;
+  realtime fabric_pin_rise_ns = 0.0;
+
+  always @(negedge rst_fabric_n)
+    fabric_pin_fall_ns = $realtime;
+
+  always @(posedge rst_fabric_n)
+    fabric_pin_rise_ns = $realtime;
+
   // Pulse one or both resets low for length_ns, each edge at a quiet time
   task automatic pulse_reset(bit core, bit fabric, real length_ns);
     realtime start;
@@ -1459,6 +1637,156 @@
   endtask
 
   // ==========================================================================
+  // Result stall flag
+  // ==========================================================================
+
+  // Exactly one stalled core cycle, on the next result beat
+  task automatic one_stall();
+    stall_edge_ns = 0.0;
+    ready_mode = READY_ONE_STALL;
+    for (int n = 0; n < 50 * (lanes + 1) && ready_mode == READY_ONE_STALL; n++)
+      @(posedge clk_core);
+    if (ready_mode == READY_ONE_STALL) begin
+      fail("bench fault: no result beat came to be stalled");
+      ready_mode = READY_ALWAYS;
+    end
+  endtask
+
+  task automatic expect_stall(bit expected, string when);
+    logic [31:0] status;
+    read_status(status);
+    if (status[STATUS_RESULT_STALL] !== expected)
+      fail($sformatf("RESULT_STALL reads %b %s, expected %0d", status[STATUS_RESULT_STALL], when, expected));
+  endtask
+
+  task automatic clear_stall();
+    write_expect(ADDR_STATUS, 32'h1 << STATUS_RESULT_STALL, OKAY);
+  endtask
+
+  // Reads one to five fabric cycles after a single stalled cycle. From
+  // three fabric cycles on the flag must show, and within two it cannot.
+  task automatic check_set_lag();
+    logic [31:0] status;
+    real         lag;
+    real         first;
+
+    for (int round = 0; round < 3; round++) begin
+      clear_stall();
+      fabric_cycles(clear_read_edges());
+      expect_stall(0, "after a clear with no stall since");
+      one_stall();
+      fabric_cycles(round);
+      first = -1.0;
+      for (int n = 0; n < 3; n++) begin
+        read_status(status);
+        lag = (read_ar_ns - stall_edge_ns) / FABRIC_PERIOD_NS;
+        if (lag >= 3.0 && !status[STATUS_RESULT_STALL])
+          fail($sformatf("RESULT_STALL not shown by a read taken %0.2f fabric cycles after the stalled cycle", lag));
+        if (lag <= 2.0 && status[STATUS_RESULT_STALL])
+          fail($sformatf("RESULT_STALL shown by a read taken %0.2f fabric cycles after the stalled cycle", lag));
+        if (status[STATUS_RESULT_STALL] && first < 0.0)
+          first = lag;
+      end
+      $display("RESULT_STALL set: first read to show it taken %0.2f fabric cycles after the stalled cycle", first);
+    end
+  endtask
+
+  // Reads from the second fabric edge after the one that takes a write of 1.
+  // The flag still shows at the second, and is clear from clear_read_edges()
+  // on, since no stall follows.
+  task automatic check_clear_lag();
+    logic [31:0] status;
+    int          clears;
+    int          after;
+    int          first;
+    int          bound = clear_read_edges();
+
+    for (int round = 0; round < 3; round++) begin
+      one_stall();
+      fabric_cycles(4);
+      expect_stall(1, "after one stalled cycle");
+      clears = stall_clears;
+      first = -1;
+      fork
+        clear_stall();
+        begin
+          wait (stall_clears != clears);
+          fabric_cycles(round);
+          for (int n = 0; n < 3; n++) begin
+            read_status(status);
+            after = read_ar_edge - stall_clear_edge;
+            if (after <= 2 && !status[STATUS_RESULT_STALL])
+              fail($sformatf("RESULT_STALL clear for a read taken %0d fabric edges after the write of 1", after));
+            if (after >= bound && status[STATUS_RESULT_STALL])
+              fail($sformatf("RESULT_STALL still set for a read taken %0d fabric edges after the write of 1, bound %0d",
+                             after, bound));
+            if (!status[STATUS_RESULT_STALL] && first < 0)
+              first = after;
+          end
+        end
+      join
+      $display("RESULT_STALL clear: first read to show it taken %0d fabric edges after the write, bound %0d", first, bound);
+    end
+  endtask
+
+  // A stall in the core cycle in which a clear acts keeps the flag set.
+  // With result_ready raised one cycle earlier, the same clear takes effect.
+  task automatic check_clear_cycle();
+    for (int variant = 2; variant >= 1; variant--) begin
+      ready_mode = READY_LOW;
+      core_cycles(2 * (lanes + 1));
+      if (result_valid !== 1'b1)
+        fail("bench fault: no result beat waits for result_ready");
+      stall_at_clear = 0;
+      release_on_clear = variant;
+      clear_stall();
+      for (int n = 0; n < 100 && release_on_clear != 0; n++)
+        @(posedge clk_core);
+      if (release_on_clear != 0) begin
+        fail("bench fault: the clear of RESULT_STALL never reached the core domain");
+        release_on_clear = 0;
+        ready_mode = READY_ALWAYS;
+      end
+      if (variant == 2 && !stall_at_clear)
+        fail("bench fault: no stall in the core cycle of the clear");
+      fabric_cycles(4);
+      if (variant == 2)
+        expect_stall(1, "after a clear that met a stall in its core cycle");
+      else
+        expect_stall(0, "after a clear one core cycle after the last stall");
+    end
+  endtask
+
+  // Set, lag, write of 0, clear and its lag, and the clear against a stall,
+  // on two tiles that supply the result beats
+  task automatic check_result_stall(int set);
+    load_plan.push_back(random_tile());
+    load_plan.push_back(random_tile());
+    queue_tile(set);
+    queue_tile(set);
+    wait_running(set, 2, 4 * COEFFS * (lanes + 1));
+
+    check_set_lag();
+    write_expect(ADDR_STATUS, ~(32'h1 << STATUS_RESULT_STALL), OKAY);
+    fabric_cycles(clear_read_edges() + 2);
+    expect_stall(1, "after a write of 0 to bit 5");
+
+    // bit 5 written to other registers
+    write_expect(ADDR_ID, 32'hFFFF_FFFF, OKAY);
+    write_expect(12'h008, 32'h1 << STATUS_RESULT_STALL, SLVERR);
+    stage_write(0, stage[0] | (32'h1 << STATUS_RESULT_STALL));
+    fabric_cycles(clear_read_edges() + 2);
+    expect_stall(1, "after writes of 1 to bit 5 of other registers");
+    check_clear_lag();
+    check_clear_cycle();
+
+    finish_traffic(4 * COEFFS * (lanes + 1));
+    clear_stall();
+    fabric_cycles(clear_read_edges());
+    expect_stall(0, "after a clear with no result beat left");
+  endtask
+
+  // ==========================================================================
   // Runs
   // ==========================================================================
 
@@ -1487,6 +1815,16 @@
       queue_tile(sets - 1 - pattern);
     end
     finish_traffic(8 * COEFFS * (lanes + 1));
+    expect_stall(0, "after tiles with result_ready always high");
+
+    // result_ready low with no beat offered is no stall
+    ready_mode = READY_LOW;
+    core_cycles(50);
+    ready_mode = READY_ALWAYS;
+    fabric_cycles(4);
+    expect_stall(0, "after result_ready was low with no result beat offered");
+
+    check_result_stall(0);
   endtask
 
   // --------------------------------------------------------------------------
@@ -1542,6 +1880,7 @@
       end
     end
     finish_traffic(8 * COEFFS * (lanes + 1));
+    expect_stall(0, "after tiles with result_ready always high");
   endtask
 
   // --------------------------------------------------------------------------
@@ -1608,6 +1947,7 @@
     // the pipeline is one stage shorter at four lanes
     if (latency != lanes + 14)
       fail($sformatf("latency %0d cycles, expected %0d", latency, lanes + 14));
+    expect_stall(0, "after the workload, which never holds result_ready low");
   endtask
 
   // --------------------------------------------------------------------------
@@ -1633,8 +1973,12 @@
     core_cycles(COEFFS * (lanes + 1) + 500);
     if (beats_checked != 0)
       fail("result beats taken while result_ready was low");
+    expect_stall(1, "while result_ready is held low");
     ready_mode = READY_ALWAYS;
     wait_jobs_done(4 * COEFFS * (lanes + 1));
+    clear_stall();
+    fabric_cycles(clear_read_edges());
+    expect_stall(0, "after a clear with result_ready high again");
 
     // random stalls on both streams
     load_gap_pct = rng.range(20, 60);
@@ -1656,6 +2000,10 @@
     join
     ready_mode = READY_ALWAYS;
     finish_traffic(4 * COEFFS * (lanes + 1));
+    expect_stall(1, "after random stalls of the result stream");
+    clear_stall();
+    fabric_cycles(clear_read_edges());
+    expect_stall(0, "after a clear at the end of the traffic");
   endtask
 
   // --------------------------------------------------------------------------
@@ -1932,7 +2280,7 @@
 
     finish_traffic(6 * COEFFS * (lanes + 1));
     read_status(status);
-    if (status[4:0] !== 5'b0)
+    if (status[5:0] !== 6'b0)
       fail($sformatf("STATUS %08h after all tiles, expected 0", status));
   endtask
 
@@ -1999,11 +2347,11 @@
     read_expect(ADDR_STAGE + 12'(4 * slot), value, OKAY);
   endtask
 
-  task automatic expect_status(logic [4:0] expected, string when);
+  task automatic expect_status(logic [5:0] expected, string when);
     logic [31:0] status;
     read_status(status);
-    if (status !== {27'd0, expected})
-      fail($sformatf("STATUS %08h %s, expected %08h", status, when, {27'd0, expected}));
+    if (status !== {26'd0, expected})
+      fail($sformatf("STATUS %08h %s, expected %08h", status, when, {26'd0, expected}));
   endtask
 
   task automatic clear_drop_flags();
@@ -2243,6 +2591,131 @@
     end
   endtask
 
+  // RESULT_STALL across fabric resets. The fabric reset returns the clear
+  // toggle to 0, and the core copy of the reset masks the edge that this
+  // makes. The phase sweep below gives pulses of three fabric cycles, the
+  // bound without path delays and a core cycle short of the minimum, so
+  // that after an odd number of clears the toggle's fall reaches the core
+  // domain in the last cycle of that copy in some phases. A fabric reset
+  // never clears the flag.
+  task automatic stall_across_resets(int set);
+    logic [31:0] status;
+    logic [1:0]  response;
+    bit          aborted;
+    bit          kept;
+    bit          masked;
+    bit          late_fall;
+    real         offset_ns;
+    int          counts[string];
+
+    for (int t = 0; t < 3; t++) begin
+      load_plan.push_back(random_tile());
+      queue_tile(set);
+    end
+    wait_status_clear(STATUS_CMD_BUSY, 50);
+    wait_running(set, 2, 4 * COEFFS * (lanes + 1));
+
+    // no clear since the last fabric reset
+    for (int round = 0; round < 4; round++) begin
+      one_stall();
+      fabric_cycles(4);
+      #(real'(rng.range(0, 1886)) / 1000.0);
+      pulse_reset(0, 1, reset_min_ns);
+      wait_out_of_reset();
+      fabric_cycles(2);
+      expect_stall(1, "after a fabric reset with no clear since the previous one");
+    end
+
+    // one clear since the last fabric reset, the pin falling in each
+    // sixteenth of a fabric cycle after an edge
+    for (int step = 0; step < 32; step++) begin
+      clear_stall();
+      fabric_cycles(clear_read_edges());
+      one_stall();
+      fabric_cycles(4);
+      offset_ns = real'(step % 16) * FABRIC_PERIOD_NS / 16.0;
+      @(posedge clk_fabric);
+      #(offset_ns);
+      pulse_reset(0, 1, reset_floor_ns);
+      wait_out_of_reset();
+      fabric_cycles(2);
+      read_status(status);
+      kept = status[STATUS_RESULT_STALL];
+      late_fall = core_edge_after(fabric_copy_clear_ns) >= core_edge_after(fabric_pin_rise_ns);
+      $display("  fabric reset with one clear behind it: pin rose %0.3f ns after the toggle returned to 0, RESULT_STALL %s",
+               fabric_pin_rise_ns - fabric_copy_clear_ns, kept ? "kept" : "cleared");
+      if (!kept)
+        fail($sformatf("RESULT_STALL cleared by a fabric reset whose pin rose %0.3f ns after the toggle returned to 0, %s",
+                       fabric_pin_rise_ns - fabric_copy_clear_ns,
+                       late_fall ? "in the same core cycle" : "a core edge after it"));
+      counts[late_fall ? "fall in the last cycle of the copy" : "fall before the last cycle of the copy"]++;
+      stop_on_errors();
+    end
+    foreach (counts[name])
+      $display("RESULT_STALL kept by %0d fabric resets with one clear behind them, toggle's %s", counts[name], name);
+    if (counts.size() != 2)
+      fail("bench fault: the fabric resets after a clear do not reach both sides of the core edge");
+
+    // a write of 1 as the fabric pin falls, in each quarter core cycle from
+    // about a fabric cycle before the write is taken. The clear is lost
+    // exactly when the pin falls before the first core edge behind the write.
+    counts.delete();
+    for (int step = 0; step < 20; step++) begin
+      one_stall();
+      fabric_cycles(4);
+      @(posedge clk_fabric);
+      fork
+        axi_write(ADDR_STATUS, 32'h1 << STATUS_RESULT_STALL, 4'hF, response, aborted);
+        begin
+          fabric_cycles(1);
+          #(real'(step) * core_period_ns / 4.0);
+          pulse_reset(0, 1, reset_min_ns);
+        end
+      join
+      wait_out_of_reset();
+      fabric_cycles(2);
+      read_status(status);
+      kept = status[STATUS_RESULT_STALL];
+      masked = core_edge_after(fabric_pin_fall_ns) <= core_edge_after(write_accept_ns);
+      if (write_accepted)
+        $display("  fabric pin fell %0.3f ns after a write of 1 was taken, %s: RESULT_STALL %s",
+                 fabric_pin_fall_ns - write_accept_ns, aborted ? "no response" : "answered", kept ? "kept" : "cleared");
+      if (write_accepted && !masked && kept)
+        fail($sformatf("RESULT_STALL kept although the fabric pin fell %0.3f ns after a write of 1, past a core edge",
+                       fabric_pin_fall_ns - write_accept_ns));
+      if (write_accepted && masked && !kept)
+        fail($sformatf("RESULT_STALL cleared although the fabric pin fell %0.3f ns after a write of 1, before a core edge",
+                       fabric_pin_fall_ns - write_accept_ns));
+      counts[!write_accepted ? "not taken" : kept ? "lost" : "cleared"]++;
+      stop_on_errors();
+    end
+    foreach (counts[name])
+      $display("write of 1 near a fabric reset %s: %0d", name, counts[name]);
+
+    // a core reset, then both resets, with the flag set
+    wait_load_plan_empty(4 * COEFFS * (lanes + 1));
+    one_stall();
+    fabric_cycles(4);
+    expect_stall(1, "after one stalled cycle");
+    pulse_reset(1, 0, reset_min_ns);
+    wait_out_of_reset();
+    settle();
+    expect_status(6'b0, "after a core reset with RESULT_STALL set");
+
+    load_plan.push_back(random_tile());
+    queue_tile(set);
+    wait_status_clear(STATUS_CMD_BUSY, 50);
+    wait_load_plan_empty(4 * COEFFS * (lanes + 1));
+    wait_running(set, 2, 4 * COEFFS * (lanes + 1));
+    one_stall();
+    fabric_cycles(4);
+    expect_stall(1, "after one stalled cycle");
+    pulse_reset(1, 1, reset_min_ns);
+    wait_out_of_reset();
+    settle();
+    expect_status(6'b0, "after both resets with RESULT_STALL set");
+  endtask
+
   task automatic run_resets();
     ConstantSet made[8];
     Tile        tiles[12];
@@ -2279,6 +2752,9 @@
     for (int t = 0; t < 12; t++)
       tiles[t] = t < 2 ? file_tile(t) : random_tile();
 
+    phase("RESULT_STALL across fabric, core and both resets at the minimum length");
+    stall_across_resets(2);
+
     phase("core reset alone in mid-traffic, with accesses across its end");
     load_plan.push_back(tiles[0]);
     load_plan.push_back(tiles[1]);
