// ============================================================================
// cmd_core_resets.sv  Command crossing under resets of minimum length
// ============================================================================

module cmd_core_resets (
  input logic rst_core_n,
  input logic rst_fabric_n,
  input logic start,
  input logic cmd_done
);

  // Clocks on a common timebase in which the core clock rises every
  // CORE_UNITS and the fabric clock every FABRIC_UNITS (5 and 12 give 2.40:1),
  // each from a free phase. The flops see only the order of the edges, so a
  // core cycle takes two solver steps: the core edge, then a fabric edge that
  // falls strictly between it and the next one, if any. This needs a fabric
  // period no shorter than the core period. fabric_until counts the units
  // from the present core edge to the next fabric edge.
`ifndef CORE_UNITS
  `define CORE_UNITS 2
`endif
`ifndef FABRIC_UNITS
  `define FABRIC_UNITS 4
`endif
  localparam logic [3:0] CORE_UNITS   = 4'(`CORE_UNITS);
  localparam logic [3:0] FABRIC_UNITS = 4'(`FABRIC_UNITS);

  logic       clk_core;
  logic       clk_fabric;
  logic [3:0] fabric_until;

  always @($global_clock) begin
    clk_core <= !clk_core;
    if (!clk_core)
      fabric_until <= fabric_until >= CORE_UNITS ? fabric_until - CORE_UNITS : fabric_until + FABRIC_UNITS - CORE_UNITS;
  end

  assign clk_fabric = clk_core ? fabric_until == 4'd0 : fabric_until != 4'd0 && fabric_until < CORE_UNITS;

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

  // Rising edges of each clock that saw each pin low, counted up to three
  logic [1:0] core_pin_core_edges     = 2'd0;
  logic [1:0] core_pin_fabric_edges   = 2'd0;
  logic [1:0] fabric_pin_core_edges   = 2'd0;
  logic [1:0] fabric_pin_fabric_edges = 2'd0;

  always_ff @(posedge clk_core) begin
    core_pin_core_edges   <= rst_core_n ? 2'd0 : core_pin_core_edges + {1'b0, core_pin_core_edges != 2'd3};
    fabric_pin_core_edges <= rst_fabric_n ? 2'd0 : fabric_pin_core_edges + {1'b0, fabric_pin_core_edges != 2'd3};
  end

  always_ff @(posedge clk_fabric) begin
    core_pin_fabric_edges   <= rst_core_n ? 2'd0 : core_pin_fabric_edges + {1'b0, core_pin_fabric_edges != 2'd3};
    fabric_pin_fabric_edges <= rst_fabric_n ? 2'd0 : fabric_pin_fabric_edges + {1'b0, fabric_pin_fabric_edges != 2'd3};
  end

  // Both pins low at power-up, then each pulse MIN_EDGES edges of each clock or longer
`ifndef MIN_EDGES
  `define MIN_EDGES 3
`endif
  logic past_core_n;
  logic past_fabric_n;

  always @($global_clock) begin
    past_core_n   <= rst_core_n;
    past_fabric_n <= rst_fabric_n;
  end

  always @(*) begin
    if ($initstate)
      assume (!rst_core_n && !rst_fabric_n && fabric_until < FABRIC_UNITS);
    if (!$initstate && !past_core_n && rst_core_n)
      assume (core_pin_core_edges >= `MIN_EDGES && core_pin_fabric_edges >= `MIN_EDGES);
    if (!$initstate && !past_fabric_n && rst_fabric_n)
      assume (fabric_pin_core_edges >= `MIN_EDGES && fabric_pin_fabric_edges >= `MIN_EDGES);
  end

  // Checked from the first time both pins have been low for three edges of
  // each clock, which resets every flop that has a reset
  logic armed = 1'b0;

  always_ff @(posedge clk_core)
    armed <= armed | (core_pin_core_edges == 2'd3 && core_pin_fabric_edges == 2'd3 && fabric_pin_core_edges == 2'd3 &&
                      fabric_pin_fabric_edges == 2'd3);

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
