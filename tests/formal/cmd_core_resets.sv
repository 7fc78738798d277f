// ============================================================================
// cmd_core_resets.sv  Command crossing under resets of minimum length
// ============================================================================

module cmd_core_resets (
  input logic rst_core_n,
  input logic rst_fabric_n,
  input logic start,
  input logic cmd_done
);

  // Clocks and reset pins
  logic clk_core;
  logic clk_fabric;
  logic armed;

  clock_timebase u_timebase (.*);

  // Reset copies
  logic rst_core;
  logic rst_core_fabric;
  logic rst_fabric;
  logic rst_fabric_core;

  rns_reset_sync u_reset_core        (.clk(clk_core),   .rst_n_async(rst_core_n),   .test_mode(1'b0), .rst(rst_core));
  rns_reset_sync u_reset_core_fabric (.clk(clk_fabric), .rst_n_async(rst_core_n),   .test_mode(1'b0), .rst(rst_core_fabric));
  rns_reset_sync u_reset_fabric      (.clk(clk_fabric), .rst_n_async(rst_fabric_n), .test_mode(1'b0), .rst(rst_fabric));
  rns_reset_sync u_reset_fabric_core (.clk(clk_core),   .rst_n_async(rst_fabric_n), .test_mode(1'b0), .rst(rst_fabric_core));

  // Fabric request by the rule of rns_axil_regs, with a write at any edge
  logic cmd_req;
  logic cmd_ack;
  logic ack_seen;

  rns_sync_2ff #(.WIDTH(1)) u_sync_ack (.clk(clk_fabric), .d(cmd_ack), .q(ack_seen));

  always_ff @(posedge clk_fabric)
    if (rst_fabric | rst_core_fabric)
      cmd_req <= 1'b0;
    else if (ack_seen)
      cmd_req <= 1'b0;
    else if (start)
      cmd_req <= 1'b1;

  // Core half, with any answer from the engine
  logic        drop_fabric;
  logic        cmd_valid;
  logic        cmd_queue;
  logic [2:0]  cmd_set;
  logic [3:0]  cmd_word;
  logic [31:0] cmd_data;

  rns_cmd_core #(.LANES(1)) u_core (
    .clk          (clk_core),
    .rst_core     (rst_core),
    .rst_fabric   (rst_fabric_core),
    .scan_en      (1'b0),
    .cmd_req      (cmd_req),
    .cmd_queue_in (1'b0),
    .cmd_set_in   (3'd0),
    .cmd_word_in  (4'd0),
    .stage_data   (32'd0),
    .cmd_ack      (cmd_ack),
    .drop_fabric  (drop_fabric),
    .cmd_valid    (cmd_valid),
    .cmd_queue    (cmd_queue),
    .cmd_set      (cmd_set),
    .cmd_word     (cmd_word),
    .cmd_data     (cmd_data),
    .cmd_done     (cmd_done)
  );

  // Connected to u_core by the proof script, since the reader takes no
  // hierarchical names. Neither may ever be set, so the attribution of a
  // withdrawn request (rns_cmd_core, drop flag for fabric resets) has no
  // effect at these reset lengths.
  (* keep *) logic       withdrawn_probe;
  (* keep *) logic [3:0] withdrawn_age_probe;

  // Withdrawal
  always @(*)
    if (armed)
      assert (!withdrawn_probe && withdrawn_age_probe == 4'd0);

  // The assumptions still let a fabric reset drop a command, and commands run
  always @(*)
    if (armed) begin
      cover (drop_fabric);
      cover (cmd_valid && cmd_done);
    end

endmodule
