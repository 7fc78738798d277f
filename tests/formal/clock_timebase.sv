// ============================================================================
// clock_timebase.sv  Two clocks at a set ratio, resets of minimum length
// ============================================================================

module clock_timebase (
  input  logic rst_core_n,
  input  logic rst_fabric_n,
  output logic clk_core,
  output logic clk_fabric,
  output logic armed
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

  logic [3:0] fabric_until;

  always @($global_clock) begin
    clk_core <= !clk_core;
    if (!clk_core)
      fabric_until <= fabric_until >= CORE_UNITS ? fabric_until - CORE_UNITS : fabric_until + FABRIC_UNITS - CORE_UNITS;
  end

  assign clk_fabric = clk_core ? fabric_until == 4'd0 : fabric_until != 4'd0 && fabric_until < CORE_UNITS;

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

  // Both pins low at power-up, then each pulse MIN_EDGES edges of each clock
  // or longer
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

  // Checks start from the first time both pins have been low for three edges
  // of each clock, which resets every flop that has a reset
  initial armed = 1'b0;

  always_ff @(posedge clk_core)
    armed <= armed | (core_pin_core_edges == 2'd3 && core_pin_fabric_edges == 2'd3 && fabric_pin_core_edges == 2'd3 &&
                      fabric_pin_fabric_edges == 2'd3);

endmodule
