// ------------------------------------------------------------------------------
// rns_cmd_core  Core half of the command crossing
// ------------------------------------------------------------------------------

module rns_cmd_core #(
  parameter int LANES = 6
) (
  input  logic                 clk,
  input  logic                 rst_core,
  input  logic                 rst_fabric,
  input  logic                 scan_en,

  input  logic                 cmd_req,
  input  logic                 cmd_queue_in,
  input  logic [2:0]           cmd_set_in,
  input  logic [3:0]           cmd_word_in,
  input  logic [LANES*32-1:0]  stage_data,
  output logic                 cmd_ack,
  output logic                 drop_fabric,

  output logic                 cmd_valid,
  output logic                 cmd_queue,
  output logic [2:0]           cmd_set,
  output logic [3:0]           cmd_word,
  output logic [LANES*32-1:0]  cmd_data,
  input  logic                 cmd_done
);

  // A request is confirmed high for four cycles before the engine sees it. If a fabric-side reset
  // cleared it, and with it the command data, at or before the capture edge, the synchronized request
  // falls within that time, even when the first stage resolves late.
  localparam int CONFIRM_CYCLES = 4;

  // ============================================================================
  // Request
  // ============================================================================

  logic req_seen;

  rns_sync_2ff #(
    .WIDTH (1)
  ) u_sync_req (
    .clk (clk),
    .d   (cmd_req),
    .q   (req_seen)
  );

  logic       clear;
  logic       low_seen;
  logic       fresh;
  logic       idle;
  logic       confirming;
  logic       valid_q;
  logic       ack_q;
  logic [1:0] confirm_count;
  logic       take;
  logic       accept;
  logic       withdrawn;

  assign clear     = rst_core | rst_fabric;
  assign fresh     = req_seen & low_seen;
  assign idle      = !confirming & !valid_q & !ack_q;
  assign take      = idle & fresh & !clear;
  assign accept    = confirming & req_seen & (confirm_count == 2'(CONFIRM_CYCLES - 1)) & !clear;
  assign withdrawn = confirming & !req_seen & !clear;

  // A request is taken only after it was seen low, so one that is still high from before a reset of
  // either domain is never taken twice. This flop follows the request alone and has no reset.
  always_ff @(posedge clk)
    low_seen <= !req_seen | (low_seen & !take);

  // Handshake: confirm, present to the engine, acknowledge until the request falls
  always_ff @(posedge clk) begin
    if (clear) begin
      confirming    <= 1'b0;
      valid_q       <= 1'b0;
      ack_q         <= 1'b0;
      confirm_count <= 2'd0;
    end else begin
      confirming    <= take | (confirming & req_seen & !accept);
      valid_q       <= accept | (valid_q & !cmd_done);
      ack_q         <= (valid_q & cmd_done) | (ack_q & req_seen);
      confirm_count <= confirming ? confirm_count + 2'd1 : 2'd0;
    end
  end

  // Withdrawn in the first cycle of either reset, so that the engine acts on no command that the
  // drop flag below counts as dropped, whether it answers cmd_done in its action cycle or one later
  assign cmd_valid = valid_q & !clear;
  assign cmd_ack   = ack_q;

  // ============================================================================
  // Command capture
  // ============================================================================

  logic capture_enable;
  logic capture_clk;

  assign capture_enable = take | clear;

  rns_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // The fabric holds these while its request is high
  always_ff @(posedge capture_clk) begin
    cmd_queue <= !clear & cmd_queue_in;
    cmd_set   <= clear ? 3'd0 : cmd_set_in;
    cmd_word  <= clear ? 4'd0 : cmd_word_in;
    cmd_data  <= clear ? '0 : stage_data;
  end

  // ============================================================================
  // Drop flag for fabric resets
  // ============================================================================

  // Only a reset on the fabric side withdraws a request during its confirmation. A command that the core holds
  // while the core copy of rst_fabric_n is asserted, or that is withdrawn within fifteen cycles before or after
  // that copy asserts, was dropped by the fabric reset. The core copy of rst_core_n clears the flag, so a reset of
  // both leaves it at 0, and a command that a core reset drops is flagged in the fabric domain alone.
  localparam logic [3:0] NEAR_CYCLES = 4'd15;

  logic [3:0] withdrawn_age;
  logic [3:0] fabric_reset_age;
  logic       fabric_reset_near;
  logic       holding;
  logic       drop_fabric_q;

  always_ff @(posedge clk) begin
    if (rst_core)
      withdrawn_age <= 4'd0;
    else if (withdrawn)
      withdrawn_age <= NEAR_CYCLES;
    else if (withdrawn_age != 4'd0)
      withdrawn_age <= withdrawn_age - 4'd1;
  end

  // Cycles since the fabric reset's copy was last asserted, loaded by the copy itself
  always_ff @(posedge clk) begin
    if (rst_fabric)
      fabric_reset_age <= NEAR_CYCLES;
    else if (fabric_reset_age != 4'd0)
      fabric_reset_age <= fabric_reset_age - 4'd1;
  end

  assign fabric_reset_near = rst_fabric | (fabric_reset_age != 4'd0);

  assign holding = confirming | (valid_q & !cmd_done) | (idle & fresh);

  always_ff @(posedge clk) begin
    if (rst_core)
      drop_fabric_q <= 1'b0;
    else if (rst_fabric & holding)
      drop_fabric_q <= 1'b1;
    else if (fabric_reset_near & (withdrawn | (withdrawn_age != 4'd0)))
      drop_fabric_q <= 1'b1;
    else if (accept)
      drop_fabric_q <= 1'b0;
  end

  assign drop_fabric = drop_fabric_q;

endmodule
