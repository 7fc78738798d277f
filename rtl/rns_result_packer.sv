// ------------------------------------------------------------------------------
// rns_result_packer  Result FIFO and result stream
// ------------------------------------------------------------------------------

module rns_result_packer #(
  parameter int LANES = 6
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 rst_fabric,
  input  logic                 scan_en,

  output logic                 res_credit,
  input  logic                 res_reserve,
  input  logic                 res_write,
  input  logic [LANES*28-1:0]  res_data,

  output logic                 result_valid,
  input  logic                 result_ready,
  output logic [255:0]         result_data,

  input  logic                 stall_toggle,
  output logic                 result_stall
);

  // ============================================================================
  // Sizes
  // ============================================================================

  // Entries in all, the head register included
  localparam int DEPTH = (2 * LANES + 15) / (LANES + 1) + 1;
  // Entries behind the head
  localparam int SPARE = DEPTH - 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int POINTER_BITS = $clog2(SPARE);

  localparam logic [COUNT_BITS-1:0]   DEPTH_COUNT = COUNT_BITS'(DEPTH);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(SPARE - 1);

  // ============================================================================
  // Head and store control
  // ============================================================================

  logic                    head_valid;
  logic [COUNT_BITS-1:0]   store_count;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0]   taken_count;
  logic                    credit_q;

  logic pop;
  logic head_free;
  logic store_empty;
  logic head_load;
  logic store_push;
  logic store_pop;

  assign result_valid = head_valid & !rst;
  assign res_credit   = credit_q;

  assign pop         = result_valid & result_ready;
  assign head_free   = !head_valid | pop;
  assign store_empty = store_count == '0;

  // A write goes straight to the head when nothing waits ahead of it
  assign head_load  = head_free & (!store_empty | res_write);
  assign store_pop  = head_load & !store_empty;
  assign store_push = res_write & !(head_free & store_empty);

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == LAST_ENTRY) ? '0 : pointer + 1'b1;
  endfunction

  // Each count moves by one at most, so result_ready and the engine's strobes only select
  logic [COUNT_BITS-1:0] store_more;
  logic [COUNT_BITS-1:0] store_less;
  logic [COUNT_BITS-1:0] store_next;
  logic [COUNT_BITS-1:0] taken_more;
  logic [COUNT_BITS-1:0] taken_less;
  logic [COUNT_BITS-1:0] taken_next;
  logic                  credit_next;

  assign store_more = store_count + 1'b1;
  assign store_less = store_count - 1'b1;
  assign taken_more = taken_count + 1'b1;
  assign taken_less = taken_count - 1'b1;

  always_comb begin
    case ({store_push, store_pop})
      2'b10:   store_next = store_more;
      2'b01:   store_next = store_less;
      default: store_next = store_count;
    endcase
  end

  // Entries reserved or full, and the credit for the next reservation
  always_comb begin
    case ({res_reserve, pop})
      2'b10: begin
        taken_next  = taken_more;
        credit_next = taken_more != DEPTH_COUNT;
      end
      2'b01: begin
        taken_next  = taken_less;
        credit_next = 1'b1;
      end
      default: begin
        taken_next  = taken_count;
        credit_next = taken_count != DEPTH_COUNT;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid    <= 1'b0;
      store_count   <= '0;
      read_pointer  <= '0;
      write_pointer <= '0;
      taken_count   <= '0;
      credit_q      <= 1'b1;
    end else begin
      head_valid    <= head_load | (head_valid & !pop);
      store_count   <= store_next;
      taken_count   <= taken_next;
      credit_q      <= credit_next;
      if (store_pop)
        read_pointer <= advance(read_pointer);
      if (store_push)
        write_pointer <= advance(write_pointer);
    end
  end

  // ============================================================================
  // Storage
  // ============================================================================

  logic [SPARE-1:0][LANES*28-1:0] store_value;

  for (genvar entry = 0; entry < SPARE; entry++) begin : g_entry
    logic                entry_enable;
    logic                entry_clk;
    logic [LANES*28-1:0] value;

    assign entry_enable = rst | (store_push & (write_pointer == POINTER_BITS'(entry)));

    rns_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      value <= res_data;

    assign store_value[entry] = value;
  end

  // Head register drives result_data
  logic                head_enable;
  logic                head_clk;
  logic [LANES*28-1:0] head_value;

  assign head_enable = rst | head_load;

  rns_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_enable),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  logic [LANES*28-1:0] oldest_value;

  always_comb begin
    oldest_value = store_value[0];
    for (int entry = 1; entry < SPARE; entry++)
      if (read_pointer == POINTER_BITS'(entry))
        oldest_value = store_value[entry];
  end

  // res_data arrives late from the final subtraction, so it passes one AND-OR level with early selects
  logic take_new;
  logic take_oldest;

  assign take_new    = store_empty & !rst;
  assign take_oldest = !store_empty & !rst;

  always_ff @(posedge head_clk)
    head_value <= (res_data & {LANES*28{take_new}}) | (oldest_value & {LANES*28{take_oldest}});

  always_comb begin
    result_data = '0;
    for (int lane = 0; lane < LANES; lane++)
      result_data[32*lane +: 28] = head_value[28*lane +: 28];
  end

  // ============================================================================
  // Stall flag
  // ============================================================================

  logic clear_seen;
  logic clear_last;
  logic stall_clear;
  logic result_stall_q;

  rns_sync_2ff #(
    .WIDTH (1)
  ) u_sync_stall_clear (
    .clk (clk),
    .d   (stall_toggle),
    .q   (clear_seen)
  );

  // Held at the toggle's reset value while the fabric reset copy is asserted. The toggle's fall can reach clear_seen
  // in the last cycle of that copy, and without the hold its edge would act once the mask is gone.
  always_ff @(posedge clk)
    clear_last <= clear_seen & !rst_fabric;

  // A fabric reset returns the toggle to 0, which would look like a clear, so its copy masks the edge
  assign stall_clear = (clear_seen ^ clear_last) & !rst_fabric;

  // A stall in the cycle of a clear keeps the flag set
  always_ff @(posedge clk) begin
    if (rst)
      result_stall_q <= 1'b0;
    else if (result_valid & !result_ready)
      result_stall_q <= 1'b1;
    else if (stall_clear)
      result_stall_q <= 1'b0;
  end

  assign result_stall = result_stall_q;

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
      assert (!(result_valid & result_ready)) else $error("result transfer while in reset");
    if (checks_armed && !rst) begin
      assert (!(res_reserve & !res_credit)) else $error("reservation without credit");
      assert (!(store_push & (store_count == COUNT_BITS'(SPARE)) & !store_pop)) else $error("result FIFO overflow");
      assert (!(res_write & (taken_count == COUNT_BITS'(head_valid) + store_count))) else $error("result write without reservation");
    end
  end
`endif

endmodule
