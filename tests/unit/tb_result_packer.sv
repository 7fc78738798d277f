// ------------------------------------------------------------------------------
// tb_result_packer  Result FIFO credit and backpressure
// ------------------------------------------------------------------------------

`timescale 1ps/1ps

module tb_result_packer;

  localparam int LANES   = 6;
  localparam int PERIOD  = LANES + 1;
  localparam int LATENCY = LANES + 14;
  localparam int DEPTH   = (2 * LANES + 15) / (LANES + 1) + 1;

  // ============================================================================
  // Clock, reset, device under test
  // ============================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst;

  always #471 clk = !clk;

  rns_reset_sync u_reset (.clk(clk), .rst_n_async(rst_n), .test_mode(1'b0), .rst(rst));

  logic                res_credit;
  logic                res_reserve;
  logic                res_write;
  logic [LANES*28-1:0] res_data;
  logic                result_valid;
  logic                result_ready = 1'b1;
  logic [255:0]        result_data;

  rns_result_packer #(.LANES(LANES)) u_dut (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .res_credit (res_credit), .res_reserve (res_reserve), .res_write (res_write), .res_data (res_data),
    .result_valid (result_valid), .result_ready (result_ready), .result_data (result_data)
  );

  int errors = 0;
  int checks = 0;

  function automatic void fail(input string message);
    errors++;
    $display("FAIL %0t: %s", $time, message);
  endfunction

  // ============================================================================
  // Engine model: a read every L+1 cycles when an entry can be reserved
  // ============================================================================

  int  read_percent = 100;
  int  since_read = PERIOD;
  int  issued = 0;
  int  blocked = 0;
  bit  wants_read;
  logic [LATENCY-1:0] pipe_valid = '0;
  int  pipe_index [LATENCY];

  function automatic logic [LANES*28-1:0] value_of(input int index);
    logic [LANES*28-1:0] value;
    for (int lane = 0; lane < LANES; lane++)
      value[28*lane +: 28] = 28'(index * 28'h9E3_779B + lane * 28'h5EB_CA6B);
    return value;
  endfunction

  assign wants_read  = !rst & (since_read >= PERIOD - 1);
  bit read_draw = 1;

  always @(negedge clk)
    read_draw <= $urandom_range(99, 0) < read_percent;

  assign res_reserve = wants_read & res_credit & read_draw;
  assign res_write   = pipe_valid[LATENCY-1];
  assign res_data    = value_of(pipe_index[LATENCY-1]);

  always @(posedge clk) begin
    if (rst) begin
      since_read <= PERIOD;
      pipe_valid <= '0;
    end else begin
      since_read <= res_reserve ? 0 : since_read + 1;
      if (wants_read & !res_credit)
        blocked <= blocked + 1;
      pipe_valid <= {pipe_valid[LATENCY-2:0], res_reserve};
      for (int stage = LATENCY - 1; stage > 0; stage--)
        pipe_index[stage] <= pipe_index[stage - 1];
      pipe_index[0] <= issued;
      if (res_reserve)
        issued <= issued + 1;
    end
  end

  // ============================================================================
  // Scoreboard
  // ============================================================================

  int taken = 0;
  int last_take = 0;
  int cycle = 0;
  int intervals [int];

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge clk) begin
    if (result_valid & result_ready) begin
      logic [255:0] expected;
      expected = '0;
      for (int lane = 0; lane < LANES; lane++)
        expected[32*lane +: 28] = value_of(taken)[28*lane +: 28];
      checks++;
      if (result_data !== expected)
        fail($sformatf("result %0d: %h, expected %h", taken, result_data, expected));
      if (taken > 0)
        intervals[cycle - last_take]++;
      last_take <= cycle;
      taken <= taken + 1;
    end
  end

  // Shown the cycle after its write when nothing waits ahead
  logic write_into_empty = 0;

  always @(posedge clk) begin
    if (write_into_empty & !rst) begin
      checks++;
      if (!result_valid)
        fail("result not shown in the cycle after its write");
    end
    write_into_empty <= res_write & (!result_valid | result_ready) & (u_dut.store_count == 0);
  end

  // Valid and data held until taken
  logic         shown = 0;
  logic [255:0] shown_data;

  always @(posedge clk) begin
    if (shown & !rst) begin
      checks++;
      if (!result_valid | (result_data !== shown_data))
        fail("result withdrawn or changed before it was taken");
    end
    shown      <= result_valid & !result_ready & !rst;
    shown_data <= result_data;
    if (rst & result_valid)
      fail("result_valid high in reset");
  end

  // ============================================================================
  // Sequence
  // ============================================================================

  task automatic wait_taken(input int count);
    int target;
    target = taken + count;
    while (taken < target)
      @(posedge clk);
  endtask

  initial begin
    #(5000);
    rst_n = 1'b1;

    // Full rate: one result every L+1 cycles, no read ever waits
    wait_taken(300);
    checks++;
    if ((intervals.num() != 1) | !intervals.exists(PERIOD) | (blocked != 0))
      fail($sformatf("full rate: %0d interval values, %0d reads blocked", intervals.num(), blocked));

    // Ready held low: exactly DEPTH entries are reserved, then the credit stays low
    @(negedge clk);
    result_ready = 1'b0;
    begin
      int reserved_before;
      reserved_before = issued - taken;
      repeat (600) @(posedge clk);
      checks++;
      if ((issued - taken) != DEPTH)
        fail($sformatf("%0d coefficients held with ready low, expected %0d", issued - taken, DEPTH));
      if (res_credit)
        fail("credit left with the FIFO full");
    end

    // Full rate resumes at once
    @(negedge clk);
    result_ready = 1'b1;
    wait_taken(3 * DEPTH);
    intervals.delete();
    blocked = 0;
    wait_taken(100);
    checks++;
    if ((intervals.num() != 1) | !intervals.exists(PERIOD) | (blocked != 0))
      fail($sformatf("rate after backpressure: %0d interval values, %0d reads blocked", intervals.num(), blocked));

    // Random backpressure and random reads
    for (int k = 0; k < 2000; k++) begin
      @(negedge clk);
      result_ready = $urandom_range(2, 0) != 0;
      read_percent = (k % 500 < 250) ? 100 : 50;
    end
    result_ready = 1'b1;
    read_percent = 100;
    wait_taken(50);

    // Resets in mid-traffic
    for (int k = 0; k < 20; k++) begin
      repeat ($urandom_range(200, 1)) begin
        @(negedge clk);
        result_ready = $urandom_range(3, 0) != 0;
      end
      rst_n = 1'b0;
      repeat (3 + $urandom_range(4, 0)) @(posedge clk);
      #(300);
      rst_n = 1'b1;
      result_ready = 1'b1;
      wait (!rst);
      checks++;
      if (result_valid | (u_dut.store_count != 0) | (u_dut.taken_count != 0))
        fail("result FIFO not empty after a reset");
      issued = 0;
      taken = 0;
      wait_taken(10);
    end

    $display("%0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
