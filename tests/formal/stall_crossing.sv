// ============================================================================
// stall_crossing.sv  RESULT_STALL crossings under resets
// ============================================================================

module stall_crossing (
  input logic        rst_core_n,
  input logic        rst_fabric_n,

  input logic        s_axil_awvalid,
  input logic [11:2] s_axil_awaddr,
  input logic        s_axil_wvalid,
  input logic [31:0] s_axil_wdata,
  input logic [3:0]  s_axil_wstrb,
  input logic        s_axil_bready,
  input logic        s_axil_arvalid,
  input logic [11:2] s_axil_araddr,
  input logic        s_axil_rready,

  input logic        engine_busy,
  input logic        drop_fabric,
  input logic        cmd_ack,
  input logic        res_reserve,
  input logic        res_write,
  input logic        result_ready
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk_core;
  logic clk_fabric;
  logic armed;

  clock_timebase u_timebase (.*);

  // ==========================================================================
  // Design
  // ==========================================================================

  // Reset copies, registers and result packer, with any answer from the
  // command half and the engine, and any result beat
  logic        rst_core;
  logic        rst_fabric;
  logic        rst_fabric_core;
  logic        s_axil_awready;
  logic        s_axil_wready;
  logic        s_axil_arready;
  logic        s_axil_rvalid;
  logic [31:0] s_axil_rdata;
  logic        result_valid;
  logic        result_stall;
  logic        stall_toggle;

  stall_crossing_design u_design (
    .clk_core        (clk_core),
    .clk_fabric      (clk_fabric),
    .rst_core_n      (rst_core_n),
    .rst_fabric_n    (rst_fabric_n),
    .rst_core        (rst_core),
    .rst_fabric      (rst_fabric),
    .rst_fabric_core (rst_fabric_core),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_bready   (s_axil_bready),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .s_axil_rdata    (s_axil_rdata),
    .engine_busy     (engine_busy),
    .drop_fabric     (drop_fabric),
    .cmd_ack         (cmd_ack),
    .res_reserve     (res_reserve),
    .res_write       (res_write),
    .result_valid    (result_valid),
    .result_ready    (result_ready),
    .result_stall    (result_stall),
    .stall_toggle    (stall_toggle)
  );

  // Connected to u_design.u_packer.stall_clear by the proof script, since
  // the reader takes no hierarchical names
  (* keep *) logic clear_pulse_probe;

  // ==========================================================================
  // Reference
  // ==========================================================================

  // Writes of 1 to STATUS bit 5 on the port. A write takes effect at the
  // edge that takes the later of its AW and W transfers, and a fabric reset
  // drops a transfer that waits for its partner.
  localparam logic [11:2] STATUS_ADDRESS = 10'h001;

  logic aw_take;
  logic w_take;
  logic aw_waiting;
  logic aw_status;
  logic w_waiting;
  logic w_bit5;
  logic write_done;
  logic write_one;
  logic write_taken;
  logic clear_parity;

  assign aw_take    = s_axil_awvalid & s_axil_awready;
  assign w_take     = s_axil_wvalid & s_axil_wready;
  assign write_done = (aw_waiting | aw_take) & (w_waiting | w_take);
  assign write_one  = write_done & (aw_waiting ? aw_status : s_axil_awaddr == STATUS_ADDRESS) &
                      (w_waiting ? w_bit5 : s_axil_wdata[5]);

  always_ff @(posedge clk_fabric) begin
    if (rst_fabric) begin
      aw_waiting   <= 1'b0;
      w_waiting    <= 1'b0;
      write_taken  <= 1'b0;
      clear_parity <= 1'b0;
    end else begin
      aw_waiting   <= (aw_waiting | aw_take) & !write_done;
      w_waiting    <= (w_waiting | w_take) & !write_done;
      write_taken  <= write_one;
      clear_parity <= clear_parity ^ write_one;
    end
    if (aw_take)
      aw_status <= s_axil_awaddr == STATUS_ADDRESS;
    if (w_take)
      w_bit5 <= s_axil_wdata[5];
  end

  // Edges at this step, and values as the flops sampled them at the last step
  logic clk_core_last;
  logic clk_fabric_last;
  logic toggle_last;
  logic parity_last;
  logic flag_last;
  logic stall_last;
  logic rst_core_last;
  logic rst_fabric_core_last;
  logic pulse_last;
  logic read_last;
  logic read_status_last;
  logic core_edge;
  logic fabric_edge;

  always @($global_clock) begin
    clk_core_last        <= clk_core;
    clk_fabric_last      <= clk_fabric;
    toggle_last          <= stall_toggle;
    parity_last          <= clear_parity;
    flag_last            <= result_stall;
    stall_last           <= result_valid & !result_ready;
    rst_core_last        <= rst_core;
    rst_fabric_core_last <= rst_fabric_core;
    pulse_last           <= clear_pulse_probe;
    read_last            <= s_axil_arvalid & s_axil_arready;
    read_status_last     <= s_axil_araddr == STATUS_ADDRESS;
  end

  assign core_edge   = clk_core & !clk_core_last;
  assign fabric_edge = clk_fabric & !clk_fabric_last;

  // Changes of the toggle, by a write of 1 or otherwise, tracked over the
  // first three core edges after the fabric edge that made them. Before the
  // checks start, every change counts as made by the fabric reset.
  logic write_change;
  logic reset_change;
  logic write_since_edge;
  logic reset_since_edge;
  logic write_one_edge;
  logic reset_one_edge;
  logic write_two_edges;
  logic reset_two_edges;
  logic write_due;
  logic reset_due;

  assign write_change = armed & (clear_parity != parity_last) & write_taken;
  assign reset_change = (stall_toggle != toggle_last) & !write_change;

  always @($global_clock) begin
    write_since_edge <= (write_since_edge & !core_edge) | write_change;
    reset_since_edge <= (reset_since_edge & !core_edge) | reset_change;
    if (core_edge) begin
      write_one_edge  <= write_since_edge;
      reset_one_edge  <= reset_since_edge;
      write_two_edges <= write_one_edge;
      reset_two_edges <= reset_one_edge;
    end
  end

  // A change acts at the third core edge after it
  assign write_due = core_edge & write_two_edges;
  assign reset_due = core_edge & reset_two_edges;

  // Fabric edges since the flag last changed, up to three. A read whose AR
  // transfer is taken at the third of them returns the flag.
  logic [1:0] flag_age;
  logic [1:0] flag_age_now;

  assign flag_age_now = (result_stall != flag_last) ? 2'd0 : flag_age + {1'b0, fabric_edge & (flag_age != 2'd3)};

  always @($global_clock)
    flag_age <= flag_age_now;

  logic read_known;
  logic read_value;
  logic read_known_now;
  logic read_value_now;

  assign read_known_now = (fabric_edge & read_last) ? read_status_last & (flag_age_now == 2'd3) : read_known;
  assign read_value_now = (fabric_edge & read_last) ? result_stall : read_value;

  always @($global_clock) begin
    read_known <= read_known_now & !rst_fabric;
    read_value <= read_value_now;
  end

  // ==========================================================================
  // Properties
  // ==========================================================================

  always @(*)
    if (armed) begin
`ifdef CHECK_CLEAR
      // One toggle for each write of 1, back to 0 in a fabric reset
      assert (stall_toggle == clear_parity);

      // A stall sets the flag, also in the cycle of a clear, and nothing else
      if (core_edge && stall_last && !rst_core_last)
        assert (result_stall);
      if (core_edge && !flag_last && result_stall)
        assert (stall_last);

      // A clear takes effect at the third core edge after its write, unless
      // a stall or a reset copy holds that cycle
      if (write_due && !stall_last && !rst_core_last && !rst_fabric_core_last)
        assert (!result_stall);

      // One clear pulse for each write, and no other outside fabric resets
      if (core_edge && !rst_fabric_core_last && !reset_due)
        assert (pulse_last == write_due);

      // STATUS bit 5 from the third fabric edge after the flag settles
      if (s_axil_rvalid && read_known_now)
        assert (s_axil_rdata[5] == read_value_now);
`endif
`ifdef CHECK_KEEP
      // Only a clear or a core reset lowers the flag
      if (core_edge && flag_last && !result_stall)
        assert (write_due || rst_core_last);
`endif
    end

  // A clear that acts and a read taken after it that shows it, a clear that
  // a stall holds off, a toggle that a fabric reset returns to 0 with the
  // flag kept after the core copy has ended, and a read of the flag set
  logic cleared = 1'b0;
  logic read_cleared;
  logic read_cleared_now;

  assign read_cleared_now = (fabric_edge & read_last) ? cleared : read_cleared;

  always @($global_clock) begin
    cleared      <= cleared | (armed && write_due && flag_last && !result_stall && !rst_core_last);
    read_cleared <= read_cleared_now;
  end

  always @(*)
    if (armed) begin
      cover (write_due && flag_last && !result_stall && !rst_core_last);
      cover (read_cleared_now && s_axil_rvalid && read_known_now && !s_axil_rdata[5]);
      cover (write_due && flag_last && result_stall && stall_last && !rst_fabric_core_last);
      cover (reset_due && flag_last && result_stall && !rst_fabric_core_last);
      cover (s_axil_rvalid && read_known_now && s_axil_rdata[5]);
    end

endmodule
