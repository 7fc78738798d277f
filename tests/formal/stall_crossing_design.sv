// ============================================================================
// stall_crossing_design.sv  Registers and packer at one lane
// ============================================================================

module stall_crossing_design (
  input  logic        clk_core,
  input  logic        clk_fabric,
  input  logic        rst_core_n,
  input  logic        rst_fabric_n,
  output logic        rst_core,
  output logic        rst_fabric,
  output logic        rst_fabric_core,

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:2] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_bready,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:2] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,

  input  logic        engine_busy,
  input  logic        drop_fabric,
  input  logic        cmd_ack,
  input  logic        res_reserve,
  input  logic        res_write,
  output logic        result_valid,
  input  logic        result_ready,
  output logic        result_stall,
  output logic        stall_toggle
);

  // ==========================================================================
  // Reset copies
  // ==========================================================================

  logic rst_core_fabric;

  rns_reset_sync u_reset_core        (.clk(clk_core),   .rst_n_async(rst_core_n),   .test_mode(1'b0), .rst(rst_core));
  rns_reset_sync u_reset_core_fabric (.clk(clk_fabric), .rst_n_async(rst_core_n),   .test_mode(1'b0), .rst(rst_core_fabric));
  rns_reset_sync u_reset_fabric      (.clk(clk_fabric), .rst_n_async(rst_fabric_n), .test_mode(1'b0), .rst(rst_fabric));
  rns_reset_sync u_reset_fabric_core (.clk(clk_core),   .rst_n_async(rst_fabric_n), .test_mode(1'b0), .rst(rst_fabric_core));

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic        s_axil_bvalid;
  logic [1:0]  s_axil_bresp;
  logic [1:0]  s_axil_rresp;
  logic        cmd_req;
  logic        cmd_queue;
  logic [2:0]  cmd_set;
  logic [3:0]  cmd_word;
  logic [31:0] stage_data;

  rns_axil_regs #(
    .LANES (1)
  ) u_regs (
    .clk            (clk_fabric),
    .rst            (rst_fabric),
    .core_rst       (rst_core_fabric),
    .scan_en        (1'b0),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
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
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .core_in_reset  (rst_core),
    .engine_busy    (engine_busy),
    .drop_fabric    (drop_fabric),
    .cmd_ack        (cmd_ack),
    .result_stall   (result_stall),
    .stall_toggle   (stall_toggle),
    .cmd_req        (cmd_req),
    .cmd_queue      (cmd_queue),
    .cmd_set        (cmd_set),
    .cmd_word       (cmd_word),
    .stage_data     (stage_data)
  );

  // ==========================================================================
  // Result packer
  // ==========================================================================

  logic         res_credit;
  logic [255:0] result_data;

  rns_result_packer #(
    .LANES (1)
  ) u_packer (
    .clk          (clk_core),
    .rst          (rst_core),
    .rst_fabric   (rst_fabric_core),
    .scan_en      (1'b0),
    .res_credit   (res_credit),
    .res_reserve  (res_reserve),
    .res_write    (res_write),
    .res_data     (28'd0),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data),
    .stall_toggle (stall_toggle),
    .result_stall (result_stall)
  );

endmodule
