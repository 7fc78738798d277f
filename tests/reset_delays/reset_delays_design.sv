// ============================================================================
// reset_delays_design.sv  Reset copies, registers, command half and packer
// ============================================================================

// Connected as in weisshorn_rns, except that each reset copy and each crossing
// into the core domain has its own input, so that the delay of every path to
// a first stage can be set apart.
module reset_delays_design #(
  parameter int LANES = 6
) (
  input  logic        clk_core,
  input  logic        clk_fabric,
  input  logic        rst_fabric_n_at_fabric,
  input  logic        rst_fabric_n_at_core,
  input  logic        rst_core_n_at_core,
  input  logic        rst_core_n_at_fabric,

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  output logic        s_axil_bvalid,
  output logic [1:0]  s_axil_bresp,

  output logic        cmd_req,
  input  logic        cmd_req_at_core,
  output logic        stall_toggle,
  input  logic        stall_toggle_at_core,

  input  logic        res_reserve,
  input  logic        res_write,
  output logic        res_credit,
  output logic        result_valid,
  input  logic        result_ready,
  output logic        cmd_valid
);

  // ==========================================================================
  // Reset copies
  // ==========================================================================

  logic rst_core;
  logic rst_core_fabric;
  logic rst_fabric;
  logic rst_fabric_core;

  rns_reset_sync u_reset_core (
    .clk         (clk_core),
    .rst_n_async (rst_core_n_at_core),
    .test_mode   (1'b0),
    .rst         (rst_core)
  );

  rns_reset_sync u_reset_core_fabric (
    .clk         (clk_fabric),
    .rst_n_async (rst_core_n_at_fabric),
    .test_mode   (1'b0),
    .rst         (rst_core_fabric)
  );

  rns_reset_sync u_reset_fabric (
    .clk         (clk_fabric),
    .rst_n_async (rst_fabric_n_at_fabric),
    .test_mode   (1'b0),
    .rst         (rst_fabric)
  );

  rns_reset_sync u_reset_fabric_core (
    .clk         (clk_core),
    .rst_n_async (rst_fabric_n_at_core),
    .test_mode   (1'b0),
    .rst         (rst_fabric_core)
  );

  // ==========================================================================
  // Registers and command crossing
  // ==========================================================================

  logic                cmd_req_queue;
  logic [2:0]          cmd_req_set;
  logic [3:0]          cmd_req_word;
  logic [LANES*32-1:0] stage_data;
  logic                cmd_ack;
  logic                drop_fabric;
  logic                result_stall;
  logic                s_axil_arready;
  logic                s_axil_rvalid;
  logic [31:0]         s_axil_rdata;
  logic [1:0]          s_axil_rresp;

  rns_axil_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk            (clk_fabric),
    .rst            (rst_fabric),
    .core_rst       (rst_core_fabric),
    .scan_en        (1'b0),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr[11:2]),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (4'hF),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (10'd0),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .core_in_reset  (rst_core),
    .engine_busy    (1'b0),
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

  // The engine finishes every command in the cycle that it is shown
  logic                cmd_queue;
  logic [2:0]          cmd_set;
  logic [3:0]          cmd_word;
  logic [LANES*32-1:0] cmd_data;

  rns_cmd_core #(
    .LANES (LANES)
  ) u_cmd_core (
    .clk          (clk_core),
    .rst_core     (rst_core),
    .rst_fabric   (rst_fabric_core),
    .scan_en      (1'b0),
    .cmd_req      (cmd_req_at_core),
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
    .cmd_done     (cmd_valid)
  );

  // ==========================================================================
  // Result packer
  // ==========================================================================

  logic [255:0] result_data;

  rns_result_packer #(
    .LANES (LANES)
  ) u_packer (
    .clk          (clk_core),
    .rst          (rst_core),
    .rst_fabric   (rst_fabric_core),
    .scan_en      (1'b0),
    .res_credit   (res_credit),
    .res_reserve  (res_reserve),
    .res_write    (res_write),
    .res_data     ('0),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data),
    .stall_toggle (stall_toggle_at_core),
    .result_stall (result_stall)
  );

endmodule
