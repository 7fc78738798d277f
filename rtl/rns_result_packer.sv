// ------------------------------------------------------------------------------
// rns_result_packer  Result FIFO and result stream
// ------------------------------------------------------------------------------

module rns_result_packer #(
  parameter int LANES = 6
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  output logic                 res_credit,
  input  logic                 res_reserve,
  input  logic                 res_write,
  input  logic [LANES*28-1:0]  res_data,

  output logic                 result_valid,
  input  logic                 result_ready,
  output logic [255:0]         result_data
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

  // Entries reserved or full, and the credit for the next reservation
  logic [COUNT_BITS-1:0] taken_next;

  assign taken_next = taken_count + COUNT_BITS'(res_reserve) - COUNT_BITS'(pop);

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
      store_count   <= store_count + COUNT_BITS'(store_push) - COUNT_BITS'(store_pop);
      taken_count   <= taken_next;
      credit_q      <= taken_next != DEPTH_COUNT;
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

  always_ff @(posedge head_clk) begin
    if (rst)
      head_value <= '0;
    else if (!store_empty)
      head_value <= store_value[read_pointer];
    else
      head_value <= res_data;
  end

  always_comb begin
    result_data = '0;
    for (int lane = 0; lane < LANES; lane++)
      result_data[32*lane +: 28] = head_value[28*lane +: 28];
  end

  // ============================================================================
  // Checks
  // ============================================================================

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (rst)
      assert (!(result_valid & result_ready)) else $error("result transfer while in reset");
    if (!rst) begin
      assert (!(res_reserve & !res_credit)) else $error("reservation without credit");
      assert (!(store_push & (store_count == COUNT_BITS'(SPARE)) & !store_pop)) else $error("result FIFO overflow");
      assert (!(res_write & (taken_count == COUNT_BITS'(head_valid) + store_count))) else $error("result write without reservation");
    end
  end
`endif

endmodule
