// ------------------------------------------------------------------------------
// rns_load_unpacker  Load beats paired into data bank words
// ------------------------------------------------------------------------------

module rns_load_unpacker #(
  parameter int LANES = 6
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 load_valid,
  output logic                 load_ready,
  input  logic [255:0]         load_data,

  output logic                 bank_wr_req,
  output logic [7:0]           bank_wr_addr,
  output logic [LANES*64-1:0]  bank_wr_data,
  input  logic                 bank_wr_ack,
  output logic [1:0]           buf_full,
  input  logic                 buf_release,
  input  logic                 buf_release_idx
);

  // ============================================================================
  // Positions
  // ============================================================================

  // Fill position: tile buffer, pair index, half
  logic [8:0] fill_pos;
  // Write position: tile buffer, pair index
  logic [7:0] write_pos;
  logic [1:0] pair_pending;
  logic       ready_q;
  logic       beat;
  logic       write_done;

  assign load_ready = ready_q & !rst;

  assign beat          = load_valid & load_ready;
  assign write_done    = bank_wr_req & bank_wr_ack;

  // ============================================================================
  // Beat registers
  // ============================================================================

  // Two pair registers, each with an even and an odd half, take load_data straight from the port
  logic [1:0][1:0][LANES*28-1:0] half_value;

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic                half_enable;
      logic                half_clk;
      logic [LANES*28-1:0] value;

      assign half_enable = rst | (beat & (fill_pos[1] == 1'(pair)) & (fill_pos[0] == 1'(half)));

      rns_clock_gate u_gate (
        .clk         (clk),
        .enable      (half_enable),
        .test_enable (scan_en),
        .gated_clk   (half_clk)
      );

      always_ff @(posedge half_clk)
        for (int lane = 0; lane < LANES; lane++)
          value[28*lane +: 28] <= load_data[32*lane +: 28];

      assign half_value[pair][half] = value;
    end
  end

  // ============================================================================
  // Bank writes
  // ============================================================================

  // Pending pairs after this edge, without and with a beat, so that load_valid only selects
  logic [1:0] pending_idle;
  logic [1:0] pending_beat;
  logic [1:0] pending_next;

  always_comb begin
    pending_idle = pair_pending;
    if (write_done)
      pending_idle[write_pos[0]] = 1'b0;
    pending_beat = pending_idle;
    if (fill_pos[0])
      pending_beat[fill_pos[1]] = 1'b1;
  end

  assign pending_next = beat ? pending_beat : pending_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_pending <= 2'b00;
      write_pos    <= 8'd0;
    end else begin
      pair_pending <= pending_next;
      if (write_done)
        write_pos <= write_pos + 8'd1;
    end
  end

  assign bank_wr_req  = pair_pending[write_pos[0]];
  assign bank_wr_addr = write_pos;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_word
    assign bank_wr_data[64*lane +: 64] = {4'd0, half_value[write_pos[0]][1][28*lane +: 28],
                                          4'd0, half_value[write_pos[0]][0][28*lane +: 28]};
  end

  // ============================================================================
  // Tile buffers
  // ============================================================================

  logic [1:0] full_next;
  logic [8:0] fill_step;
  logic       ready_idle;
  logic       ready_beat;

  always_comb begin
    full_next = buf_full;
    if (buf_release)
      full_next[buf_release_idx] = 1'b0;
    if (write_done & (write_pos[6:0] == 7'd127))
      full_next[write_pos[7]] = 1'b1;
  end

  assign fill_step = fill_pos + 9'd1;

  // Ready for the next beat: its tile buffer is free, and an even beat finds its pair register written
  assign ready_idle = !full_next[fill_pos[8]] & !(!fill_pos[0] & pending_idle[fill_pos[1]]);
  assign ready_beat = !full_next[fill_step[8]] & !(!fill_step[0] & pending_beat[fill_step[1]]);

  always_ff @(posedge clk) begin
    if (rst) begin
      buf_full <= 2'b00;
      fill_pos <= 9'd0;
      ready_q  <= 1'b1;
    end else begin
      buf_full <= full_next;
      fill_pos <= beat ? fill_step : fill_pos;
      ready_q  <= beat ? ready_beat : ready_idle;
    end
  end

  // ============================================================================
  // Checks
  // ============================================================================

`ifndef SYNTHESIS
  // Armed by the first reset, so that a random start state is not judged
  bit checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst)
      checks_armed <= 1'b1;
    if (rst)
      assert (!(load_valid & load_ready)) else $error("load transfer while in reset");
    if (checks_armed && !rst && beat && !fill_pos[0])
      assert (!pair_pending[fill_pos[1]]) else $error("pair register overwritten before its write");
    if (checks_armed && !rst && buf_release)
      assert (buf_full[buf_release_idx]) else $error("release of a buffer that is not full");
  end
`endif

endmodule
