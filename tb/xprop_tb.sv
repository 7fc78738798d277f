// ============================================================================
// xprop_tb.sv  Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module xprop_tb;

  logic         clk_core       = 1'b0;
  logic         clk_fabric     = 1'b0;
  logic         rst_core_n     = 1'b0;
  logic         rst_fabric_n   = 1'b0;
  logic         load_valid     = 1'b0;
  logic         load_ready;
  logic [255:0] load_data      = '0;
  logic         result_valid;
  logic         result_ready   = 1'b1;
  logic [255:0] result_data;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr  = '0;
  logic [2:0]   s_axil_awprot  = '0;
  logic         s_axil_wvalid  = 1'b0;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata   = '0;
  logic [3:0]   s_axil_wstrb   = '0;
  logic         s_axil_bvalid;
  logic         s_axil_bready  = 1'b1;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr  = '0;
  logic [2:0]   s_axil_arprot  = '0;
  logic         s_axil_rvalid;
  logic         s_axil_rready  = 1'b1;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic [7:0]   scan_out;

  weisshorn_rns dut (
    .clk_core       (clk_core),
    .clk_fabric     (clk_fabric),
    .rst_core_n     (rst_core_n),
    .rst_fabric_n   (rst_fabric_n),
    .load_valid     (load_valid),
    .load_ready     (load_ready),
    .load_data      (load_data),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_data    (result_data),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  int core_edges   = 0;
  int fabric_edges = 0;

  initial begin
    #0.3;
    forever begin
      core_edges = core_edges + 1;
      clk_core = 1'b1;
      #0.471;
      clk_core = 1'b0;
      #0.472;
    end
  end

  initial begin
    #0.7;
    forever begin
      fabric_edges = fabric_edges + 1;
      clk_fabric = 1'b1;
      #0.943;
      clk_fabric = 1'b0;
      #0.944;
    end
  end

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  int  unknown = 0;
  bit  judging = 0;

  // The resets are low from time zero, so from the third edge of each
  // clock on every control output must be known.
  always @(posedge clk_core)
    if (judging && core_edges > 2 && $isunknown({load_ready, result_valid})) begin
      unknown++;
      if (unknown <= 10)
        $display("unknown at %0.3f ns: load_ready %b result_valid %b", $realtime, load_ready, result_valid);
    end

  always @(posedge clk_fabric)
    if (judging && fabric_edges > 2 && $isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp,
                                                   s_axil_arready, s_axil_rvalid, s_axil_rresp})) begin
      unknown++;
      if (unknown <= 10)
        $display("unknown at %0.3f ns: awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b", $realtime,
                 s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid, s_axil_rresp);
    end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    judging = 1;

    // minimum reset length, then an idle stretch
    #(5.7 + 2.0);
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    #200.0;

    // one register read and one write to an unmapped address
    @(posedge clk_fabric);
    #0.2;
    s_axil_araddr = 12'h000;
    s_axil_arvalid = 1'b1;
    do @(posedge clk_fabric); while (s_axil_arready !== 1'b1 && fabric_edges < 400);
    #0.2;
    s_axil_arvalid = 1'b0;
    s_axil_awaddr = 12'h008;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_wstrb = 4'hF;
    do @(posedge clk_fabric); while (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1) && fabric_edges < 400);
    #0.2;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    #100.0;

    if (unknown != 0) begin
      $display("XPROP FAIL: %0d samples with an unknown control output", unknown);
      $error("control output unknown after reset");
    end
    else
      $display("XPROP PASS: every control output known from reset on, %0d core and %0d fabric edges", core_edges,
               fabric_edges);
    $finish;
  end

endmodule
