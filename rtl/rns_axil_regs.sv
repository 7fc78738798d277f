// ------------------------------------------------------------------------------
// rns_axil_regs  AXI4-Lite registers and fabric command half
// ------------------------------------------------------------------------------

module rns_axil_regs #(
  parameter int LANES = 6
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 core_rst,
  input  logic                 scan_en,

  input  logic                 s_axil_awvalid,
  output logic                 s_axil_awready,
  input  logic [11:2]          s_axil_awaddr,
  input  logic                 s_axil_wvalid,
  output logic                 s_axil_wready,
  input  logic [31:0]          s_axil_wdata,
  input  logic [3:0]           s_axil_wstrb,
  output logic                 s_axil_bvalid,
  input  logic                 s_axil_bready,
  output logic [1:0]           s_axil_bresp,
  input  logic                 s_axil_arvalid,
  output logic                 s_axil_arready,
  input  logic [11:2]          s_axil_araddr,
  output logic                 s_axil_rvalid,
  input  logic                 s_axil_rready,
  output logic [31:0]          s_axil_rdata,
  output logic [1:0]           s_axil_rresp,

  input  logic                 core_in_reset,
  input  logic                 engine_busy,
  input  logic                 drop_fabric,
  input  logic                 cmd_ack,
  input  logic                 result_stall,

  output logic                 stall_toggle,
  output logic                 cmd_req,
  output logic                 cmd_queue,
  output logic [2:0]           cmd_set,
  output logic [3:0]           cmd_word,
  output logic [LANES*32-1:0]  stage_data
);

  // ============================================================================
  // Constants
  // ============================================================================

  localparam int SETS = ((64 / (LANES + 3)) > 8) ? 8 : (64 / (LANES + 3));

  localparam logic [31:0] ID_VALUE = {16'h5752, 8'(SETS), 8'(LANES)};
  localparam logic [3:0]  LAST_WORD = 4'(LANES + 2);
  localparam logic [3:0]  SET_COUNT = 4'(SETS);
  localparam logic [3:0]  SLOT_COUNT = 4'(LANES);

  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  typedef enum logic [2:0] {
    REG_ID,
    REG_STATUS,
    REG_COMMIT,
    REG_QUEUE,
    REG_STAGE,
    REG_NONE
  } register_t;

  function automatic register_t decode(input logic [11:2] address);
    case (address[11:2])
      10'h000: return REG_ID;
      10'h001: return REG_STATUS;
      10'h004: return REG_COMMIT;
      10'h005: return REG_QUEUE;
      default: return (address[11:5] == 7'h01) ? REG_STAGE : REG_NONE;
    endcase
  endfunction

  // ============================================================================
  // Signals from the core domain
  // ============================================================================

  logic ack_seen;
  logic core_reset_seen;
  logic drop_fabric_seen;
  logic engine_busy_seen;
  logic result_stall_seen;

  rns_sync_2ff #(
    .WIDTH (1)
  ) u_sync_ack (
    .clk (clk),
    .d   (cmd_ack),
    .q   (ack_seen)
  );

  rns_sync_2ff #(
    .WIDTH (4)
  ) u_sync_status (
    .clk (clk),
    .d   ({result_stall, engine_busy, drop_fabric, core_in_reset}),
    .q   ({result_stall_seen, engine_busy_seen, drop_fabric_seen, core_reset_seen})
  );

  // ============================================================================
  // Write channels
  // ============================================================================

  logic        aw_ready_q;
  logic        w_ready_q;
  logic        b_valid_q;
  logic [1:0]  b_resp_q;
  logic        aw_held;
  logic        w_held;
  logic [11:2] aw_addr_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;

  logic        aw_take;
  logic        w_take;
  logic        b_take;

  assign s_axil_awready = aw_ready_q & !rst & !core_rst;
  assign s_axil_wready  = w_ready_q & !rst & !core_rst;
  assign s_axil_bvalid  = b_valid_q & !rst;
  assign s_axil_bresp   = b_resp_q & {2{!rst}};

  assign aw_take = s_axil_awvalid & s_axil_awready;
  assign w_take  = s_axil_wvalid & s_axil_wready;
  assign b_take  = s_axil_bvalid & s_axil_bready;

  // Write as seen this cycle
  logic [11:2] write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic        write_present;
  register_t   write_reg;
  logic [2:0]  write_slot;

  assign write_addr    = aw_held ? aw_addr_q : s_axil_awaddr;
  assign write_data    = w_held ? w_data_q : s_axil_wdata;
  assign write_strb    = w_held ? w_strb_q : s_axil_wstrb;
  assign write_present = (aw_held | aw_take) & (w_held | w_take);
  assign write_reg     = decode(write_addr);
  assign write_slot    = write_addr[4:2];

  // Ordering rule
  logic cmd_req_q;
  logic cmd_busy;
  logic write_ordered;
  logic write_waits;
  logic write_now;
  logic write_dropped;

  assign cmd_busy      = cmd_req_q | ack_seen;
  assign write_ordered = (write_reg == REG_STAGE) | (write_reg == REG_COMMIT) | (write_reg == REG_QUEUE);

  // The readies are low in a core reset, so a write present then was held behind a command. It is
  // answered SLVERR even if its command has just finished, because a command started now would be lost.
  assign write_dropped = write_present & write_ordered & core_rst;
  assign write_waits   = write_present & write_ordered & cmd_busy & !core_rst;
  assign write_now     = write_present & !write_waits & !write_dropped;

  // Field checks
  logic [3:0] commit_word;
  logic [2:0] commit_set;
  logic [2:0] queue_set;
  logic       write_error;

  assign commit_word = write_data[3:0];
  assign commit_set  = write_data[10:8];
  assign queue_set   = write_data[2:0];

  always_comb begin
    case (write_reg)
      REG_COMMIT: write_error = (commit_word > LAST_WORD) | ({1'b0, commit_set} >= SET_COUNT);
      REG_QUEUE:  write_error = {1'b0, queue_set} >= SET_COUNT;
      REG_NONE:   write_error = 1'b1;
      default:    write_error = 1'b0;
    endcase
  end

  // Holding registers
  logic aw_held_next;
  logic w_held_next;
  logic b_valid_next;

  assign aw_held_next = (aw_held | aw_take) & !(write_now | write_dropped);
  assign w_held_next  = (w_held | w_take) & !(write_now | write_dropped);
  assign b_valid_next = (b_valid_q & !b_take) | write_now | write_dropped;

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_held    <= 1'b0;
      w_held     <= 1'b0;
      b_valid_q  <= 1'b0;
      b_resp_q   <= OKAY;
      aw_ready_q <= 1'b1;
      w_ready_q  <= 1'b1;
    end else begin
      aw_held    <= aw_held_next;
      w_held     <= w_held_next;
      b_valid_q  <= b_valid_next;
      aw_ready_q <= !aw_held_next & !b_valid_next;
      w_ready_q  <= !w_held_next & !b_valid_next;
      if (write_now | write_dropped)
        b_resp_q <= (write_error | write_dropped) ? SLVERR : OKAY;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_take)
      aw_addr_q <= s_axil_awaddr;
    if (w_take) begin
      w_data_q <= s_axil_wdata;
      w_strb_q <= s_axil_wstrb;
    end
  end

  // ============================================================================
  // Commands
  // ============================================================================

  logic       command_start;
  logic       cmd_queue_q;
  logic [2:0] cmd_set_q;
  logic [3:0] cmd_word_q;

  assign command_start = write_now & !write_error & ((write_reg == REG_COMMIT) | (write_reg == REG_QUEUE));

  // Request held until the acknowledge is seen
  always_ff @(posedge clk) begin
    if (rst | core_rst)
      cmd_req_q <= 1'b0;
    else if (ack_seen)
      cmd_req_q <= 1'b0;
    else if (command_start)
      cmd_req_q <= 1'b1;
  end

  // Fields follow the write bus while no command is busy and freeze with the request, which keeps
  // the late transfer strobes out of their enable
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_queue_q <= 1'b0;
      cmd_set_q   <= 3'd0;
      cmd_word_q  <= 4'd0;
    end else if (!cmd_busy) begin
      cmd_queue_q <= write_reg == REG_QUEUE;
      cmd_set_q   <= (write_reg == REG_QUEUE) ? queue_set : commit_set;
      cmd_word_q  <= commit_word;
    end
  end

  assign cmd_req   = cmd_req_q;
  assign cmd_queue = cmd_queue_q;
  assign cmd_set   = cmd_set_q;
  assign cmd_word  = cmd_word_q;

  // Drop flag for core resets
  logic drop_core_q;

  always_ff @(posedge clk) begin
    if (rst)
      drop_core_q <= 1'b0;
    else if (core_rst & cmd_req_q & !ack_seen)
      drop_core_q <= 1'b1;
    else if (write_now & (write_reg == REG_STATUS) & write_data[2])
      drop_core_q <= 1'b0;
  end

  // Clear of the result stall flag, one toggle per write of 1
  logic stall_clear_q;

  always_ff @(posedge clk) begin
    if (rst)
      stall_clear_q <= 1'b0;
    else if (write_now & (write_reg == REG_STATUS) & write_data[5])
      stall_clear_q <= !stall_clear_q;
  end

  assign stall_toggle = stall_clear_q;

  // ============================================================================
  // Staging register
  // ============================================================================

  logic stage_write;

  assign stage_write = write_now & (write_reg == REG_STAGE);

  for (genvar slot = 0; slot < LANES; slot++) begin : g_slot
    for (genvar part = 0; part < 4; part++) begin : g_byte
      logic       byte_enable;
      logic       byte_clk;
      logic [7:0] byte_value;

      assign byte_enable = rst | (stage_write & (write_slot == 3'(slot)) & write_strb[part]);

      rns_clock_gate u_gate (
        .clk         (clk),
        .enable      (byte_enable),
        .test_enable (scan_en),
        .gated_clk   (byte_clk)
      );

      always_ff @(posedge byte_clk)
        byte_value <= rst ? 8'h00 : write_data[8*part +: 8];

      assign stage_data[32*slot + 8*part +: 8] = byte_value;
    end
  end

  // ============================================================================
  // Read channel
  // ============================================================================

  logic        ar_ready_q;
  logic        r_valid_q;
  logic [31:0] r_data_q;
  logic [1:0]  r_resp_q;
  logic        ar_take;
  logic        r_take;
  logic        r_valid_next;

  assign s_axil_arready = ar_ready_q & !rst & !core_rst;
  assign s_axil_rvalid  = r_valid_q & !rst;
  assign s_axil_rdata   = r_data_q & {32{!rst}};
  assign s_axil_rresp   = r_resp_q & {2{!rst}};

  assign ar_take      = s_axil_arvalid & s_axil_arready;
  assign r_take       = s_axil_rvalid & s_axil_rready;
  assign r_valid_next = (r_valid_q & !r_take) | ar_take;

  // Read mux, sampled before any write of the same edge
  register_t   read_reg;
  logic [2:0]  read_slot;
  logic [31:0] read_stage;
  logic [31:0] read_value;
  logic [31:0] status_value;

  assign read_reg  = decode(s_axil_araddr);
  assign read_slot = s_axil_araddr[4:2];

  assign status_value = {26'd0, result_stall_seen, engine_busy_seen, drop_fabric_seen, drop_core_q, core_reset_seen,
                         cmd_busy};

  always_comb begin
    read_stage = 32'd0;
    for (int slot = 0; slot < LANES; slot++)
      if (read_slot == 3'(slot))
        read_stage = stage_data[32*slot +: 32];
  end

  always_comb begin
    case (read_reg)
      REG_ID:     read_value = ID_VALUE;
      REG_STATUS: read_value = status_value;
      REG_STAGE:  read_value = ({1'b0, read_slot} < SLOT_COUNT) ? read_stage : 32'd0;
      default:    read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ar_ready_q <= 1'b1;
      r_valid_q  <= 1'b0;
      r_data_q   <= 32'd0;
      r_resp_q   <= OKAY;
    end else begin
      ar_ready_q <= !r_valid_next;
      r_valid_q  <= r_valid_next;
      if (ar_take) begin
        r_data_q <= read_value;
        r_resp_q <= (read_reg == REG_NONE) ? SLVERR : OKAY;
      end
    end
  end

  // ============================================================================
  // Checks
  // ============================================================================

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (rst | core_rst) begin
      assert (!(s_axil_awvalid & s_axil_awready)) else $error("AW transfer while in reset");
      assert (!(s_axil_wvalid & s_axil_wready)) else $error("W transfer while in reset");
      assert (!(s_axil_arvalid & s_axil_arready)) else $error("AR transfer while in reset");
    end
    if (rst) begin
      assert (!(s_axil_bvalid & s_axil_bready)) else $error("B transfer while in reset");
      assert (!(s_axil_rvalid & s_axil_rready)) else $error("R transfer while in reset");
    end
  end
`endif

endmodule
