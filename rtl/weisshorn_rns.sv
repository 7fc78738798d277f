// ------------------------------------------------------------------------------
// weisshorn_rns  Base extension engine, top level
// ------------------------------------------------------------------------------

module weisshorn_rns #(
  parameter int LANES = 6
) (
  input  logic         clk_core,
  input  logic         clk_fabric,
  input  logic         rst_core_n,
  input  logic         rst_fabric_n,

  input  logic         load_valid,
  output logic         load_ready,
  input  logic [255:0] load_data,
  output logic         result_valid,
  input  logic         result_ready,
  output logic [255:0] result_data,

  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  s_axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   s_axil_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   s_axil_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // ============================================================================
  // Reset copies
  // ============================================================================

  logic rst_core;
  logic rst_core_fabric;
  logic rst_fabric;
  logic rst_fabric_core;

  rns_reset_sync u_reset_core (
    .clk         (clk_core),
    .rst_n_async (rst_core_n),
    .test_mode   (test_mode),
    .rst         (rst_core)
  );

  rns_reset_sync u_reset_core_fabric (
    .clk         (clk_fabric),
    .rst_n_async (rst_core_n),
    .test_mode   (test_mode),
    .rst         (rst_core_fabric)
  );

  rns_reset_sync u_reset_fabric (
    .clk         (clk_fabric),
    .rst_n_async (rst_fabric_n),
    .test_mode   (test_mode),
    .rst         (rst_fabric)
  );

  rns_reset_sync u_reset_fabric_core (
    .clk         (clk_core),
    .rst_n_async (rst_fabric_n),
    .test_mode   (test_mode),
    .rst         (rst_fabric_core)
  );

  // ============================================================================
  // Registers and command crossing
  // ============================================================================

  logic                cmd_req;
  logic                cmd_req_queue;
  logic [2:0]          cmd_req_set;
  logic [3:0]          cmd_req_word;
  logic [LANES*32-1:0] stage_data;
  logic                cmd_ack;
  logic                drop_fabric;
  logic                engine_busy;
  logic                result_stall;
  logic                stall_toggle;

  rns_axil_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk            (clk_fabric),
    .rst            (rst_fabric),
    .core_rst       (rst_core_fabric),
    .scan_en        (scan_en),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr[11:2]),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr[11:2]),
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
    .cmd_queue      (cmd_req_queue),
    .cmd_set        (cmd_req_set),
    .cmd_word       (cmd_req_word),
    .stage_data     (stage_data)
  );

  logic                cmd_valid;
  logic                cmd_queue;
  logic [2:0]          cmd_set;
  logic [3:0]          cmd_word;
  logic [LANES*32-1:0] cmd_data;
  logic                cmd_done;

  rns_cmd_core #(
    .LANES (LANES)
  ) u_cmd_core (
    .clk          (clk_core),
    .rst_core     (rst_core),
    .rst_fabric   (rst_fabric_core),
    .scan_en      (scan_en),
    .cmd_req      (cmd_req),
    .cmd_queue_in (cmd_req_queue),
    .cmd_set_in   (cmd_req_set),
    .cmd_word_in  (cmd_req_word),
    .stage_data   (stage_data),
    .cmd_ack      (cmd_ack),
    .drop_fabric  (drop_fabric),
    .cmd_valid    (cmd_valid),
    .cmd_queue    (cmd_queue),
    .cmd_set      (cmd_set),
    .cmd_word     (cmd_word),
    .cmd_data     (cmd_data),
    .cmd_done     (cmd_done)
  );

  // ============================================================================
  // Load stream
  // ============================================================================

  logic                bank_wr_req;
  logic [7:0]          bank_wr_addr;
  logic [LANES*64-1:0] bank_wr_data;
  logic                bank_wr_ack;
  logic [1:0]          buf_full;
  logic                buf_release;
  logic                buf_release_idx;

  rns_load_unpacker #(
    .LANES (LANES)
  ) u_unpacker (
    .clk             (clk_core),
    .rst             (rst_core),
    .scan_en         (scan_en),
    .load_valid      (load_valid),
    .load_ready      (load_ready),
    .load_data       (load_data),
    .bank_wr_req     (bank_wr_req),
    .bank_wr_addr    (bank_wr_addr),
    .bank_wr_data    (bank_wr_data),
    .bank_wr_ack     (bank_wr_ack),
    .buf_full        (buf_full),
    .buf_release     (buf_release),
    .buf_release_idx (buf_release_idx)
  );

  // ============================================================================
  // Engine
  // ============================================================================

  logic                res_credit;
  logic                res_reserve;
  logic                res_write;
  logic [LANES*28-1:0] res_data;

  rns_engine #(
    .LANES (LANES)
  ) u_engine (
    .clk             (clk_core),
    .rst             (rst_core),
    .scan_en         (scan_en),
    .bank_wr_req     (bank_wr_req),
    .bank_wr_addr    (bank_wr_addr),
    .bank_wr_data    (bank_wr_data),
    .bank_wr_ack     (bank_wr_ack),
    .buf_full        (buf_full),
    .buf_release     (buf_release),
    .buf_release_idx (buf_release_idx),
    .cmd_valid       (cmd_valid),
    .cmd_queue       (cmd_queue),
    .cmd_set         (cmd_set),
    .cmd_word        (cmd_word),
    .cmd_data        (cmd_data),
    .cmd_done        (cmd_done),
    .engine_busy     (engine_busy),
    .res_credit      (res_credit),
    .res_reserve     (res_reserve),
    .res_write       (res_write),
    .res_data        (res_data)
  );

  // ============================================================================
  // Result stream
  // ============================================================================

  rns_result_packer #(
    .LANES (LANES)
  ) u_packer (
    .clk          (clk_core),
    .rst          (rst_core),
    .rst_fabric   (rst_fabric_core),
    .scan_en      (scan_en),
    .res_credit   (res_credit),
    .res_reserve  (res_reserve),
    .res_write    (res_write),
    .res_data     (res_data),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data),
    .stall_toggle (stall_toggle),
    .result_stall (result_stall)
  );

  // ============================================================================
  // Scan
  // ============================================================================

  // Chains are stitched after placement
  assign scan_out = 8'd0;

endmodule
