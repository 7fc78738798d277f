// ------------------------------------------------------------------------------
// tb_load_unpacker  Load unpacker at full rate with write stalls
// ------------------------------------------------------------------------------

`timescale 1ps/1ps

module tb_load_unpacker;

  localparam int LANES  = 6;
  localparam int PERIOD = LANES + 1;

  // ============================================================================
  // Clock, reset, device under test
  // ============================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst;

  always #471 clk = !clk;

  rns_reset_sync u_reset (.clk(clk), .rst_n_async(rst_n), .test_mode(1'b0), .rst(rst));

  logic                load_valid = 1'b0;
  logic                load_ready;
  logic [255:0]        load_data  = '0;
  logic                bank_wr_req;
  logic [7:0]          bank_wr_addr;
  logic [LANES*64-1:0] bank_wr_data;
  logic                bank_wr_ack;
  logic [1:0]          buf_full;
  logic                buf_release;
  logic                buf_release_idx;

  rns_load_unpacker #(.LANES(LANES)) u_dut (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .load_valid (load_valid), .load_ready (load_ready), .load_data (load_data),
    .bank_wr_req (bank_wr_req), .bank_wr_addr (bank_wr_addr), .bank_wr_data (bank_wr_data),
    .bank_wr_ack (bank_wr_ack), .buf_full (buf_full),
    .buf_release (buf_release), .buf_release_idx (buf_release_idx)
  );

  int errors = 0;
  int checks = 0;

  function automatic void fail(input string message);
    errors++;
    $display("FAIL %0t: %s", $time, message);
  endfunction

  // ============================================================================
  // Engine model: compute reads win the bank port, then the buffer is released
  // ============================================================================

  // 0: a read every L+1 cycles while computing, as the engine does; 1: random acknowledge
  int  ack_mode = 0;
  int  compute_gap = PERIOD;
  bit  computing = 0;
  bit  compute_buffer = 0;
  int  reads_done = 0;
  int  since_read = 0;
  bit  read_now;
  bit  random_block = 0;

  assign read_now    = computing & (since_read >= compute_gap - 1);
  assign bank_wr_ack = bank_wr_req & !read_now & !random_block;
  assign buf_release = read_now & (reads_done == 255);
  assign buf_release_idx = compute_buffer;

  always @(posedge clk) begin
    random_block <= (ack_mode == 1) ? ($urandom_range(2, 0) == 0) : 1'b0;
    if (rst) begin
      computing      <= 0;
      compute_buffer <= 0;
      reads_done     <= 0;
      since_read     <= compute_gap;
    end else if (!computing) begin
      since_read <= compute_gap;
      if (buf_full[compute_buffer])
        computing <= 1;
    end else begin
      since_read <= read_now ? 0 : since_read + 1;
      if (read_now) begin
        reads_done <= reads_done + 1;
        if (reads_done == 255) begin
          computing      <= 0;
          compute_buffer <= !compute_buffer;
          reads_done     <= 0;
        end
      end
    end
  end

  // ============================================================================
  // Source and scoreboard
  // ============================================================================

  function automatic logic [255:0] beat_value(input int index, input int salt);
    logic [255:0] value;
    for (int word = 0; word < 8; word++)
      value[32*word +: 32] = 32'(index * 32'h9E37_79B9 + word * 32'h85EB_CA6B + salt * 32'h27D4_EB2F);
    return value;
  endfunction

  int  valid_percent = 100;
  int  salt = 0;
  int  beats_sent = 0;
  int  writes_seen = 0;
  logic [255:0] sent[$];

  // Beats are driven at the falling edge
  always @(negedge clk) begin
    if ($urandom_range(99, 0) < valid_percent) begin
      load_valid <= 1'b1;
    end else
      load_valid <= 1'b0;
    load_data <= beat_value(beats_sent, salt);
  end

  always @(posedge clk) begin
    if (load_valid & load_ready) begin
      sent.push_back(load_data);
      beats_sent <= beats_sent + 1;
    end
  end

  // Every pair word, in order, at its address
  always @(posedge clk) begin
    if (bank_wr_req & bank_wr_ack) begin
      logic [LANES*64-1:0] expected;
      logic [7:0]          address;
      checks++;
      if (sent.size() < 2)
        fail("bank write before its pair was loaded");
      else begin
        logic [255:0] even;
        logic [255:0] odd;
        even = sent.pop_front();
        odd  = sent.pop_front();
        for (int lane = 0; lane < LANES; lane++)
          expected[64*lane +: 64] = {4'd0, odd[32*lane +: 28], 4'd0, even[32*lane +: 28]};
        address = 8'(writes_seen);
        if ((bank_wr_addr !== address) | (bank_wr_data !== expected))
          fail($sformatf("write %0d: address %h, expected %h, data mismatch %0d", writes_seen, bank_wr_addr,
                         address, bank_wr_data !== expected));
      end
      writes_seen <= writes_seen + 1;
    end
  end

  // A request stays up, unchanged, until acknowledged
  logic                held_req = 0;
  logic [7:0]          held_addr;
  logic [LANES*64-1:0] held_data;

  always @(posedge clk) begin
    if (held_req & !rst) begin
      checks++;
      if (!bank_wr_req | (bank_wr_addr !== held_addr) | (bank_wr_data !== held_data))
        fail("write request changed before its acknowledge");
    end
    held_req  <= bank_wr_req & !bank_wr_ack & !rst;
    held_addr <= bank_wr_addr;
    held_data <= bank_wr_data;
  end

  // The request follows the second beat of a pair by one cycle when no write is waiting
  logic odd_beat_taken = 0;
  logic writes_idle = 0;

  always @(posedge clk) begin
    if (odd_beat_taken & writes_idle & !rst) begin
      checks++;
      if (!bank_wr_req)
        fail("no write request in the cycle after a pair completed");
    end
    odd_beat_taken <= load_valid & load_ready & u_dut.fill_pos[0];
    writes_idle    <= !bank_wr_req | bank_wr_ack;
  end

  // Buffer full from the edge that writes its last pair
  always @(posedge clk) begin
    logic [1:0] full_expected;
    full_expected = buf_full;
    if (buf_release)
      full_expected[buf_release_idx] = 1'b0;
    if (bank_wr_req & bank_wr_ack & (bank_wr_addr[6:0] == 7'd127))
      full_expected[bank_wr_addr[7]] = 1'b1;
    #1;
    if (!rst) begin
      checks++;
      if (buf_full !== full_expected)
        fail($sformatf("buf_full %b, expected %b", buf_full, full_expected));
    end
  end

  // Ready is low only while the buffer being filled is full (or a pair write waits, in the random mode)
  int stalls = 0;

  always @(posedge clk) begin
    if (!rst & !load_ready) begin
      stalls++;
      if (ack_mode == 0) begin
        checks++;
        if (!buf_full[u_dut.fill_pos[8]])
          fail("load_ready low while the buffer being filled is free");
      end
    end
    if (rst & load_ready)
      fail("load_ready high in reset");
  end

  // ============================================================================
  // Sequence
  // ============================================================================

  task automatic run_beats(input int count);
    int target;
    target = beats_sent + count;
    while (beats_sent < target)
      @(posedge clk);
  endtask

  task automatic restart(input int length);
    // Reset with load_valid held, then count edges to the first beat
    int edges;
    @(negedge clk);
    #(100);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #(200);
    valid_percent = 100;
    rst_n = 1'b1;
    edges = 0;
    while (1) begin
      @(posedge clk);
      edges++;
      if (load_valid & load_ready)
        break;
    end
    checks++;
    if (edges != 3)
      fail($sformatf("first beat after reset at edge %0d", edges));
  endtask

  always @(posedge clk)
    if (rst) begin
      sent.delete();
      writes_seen <= 0;
    end

  initial begin
    int start;
    #(5000);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    // Full rate into free buffers: two tiles in 512 cycles
    start = $time;
    run_beats(512 - beats_sent);
    checks++;
    if (($time - start) / 942 > 513)
      fail($sformatf("two tiles took %0d cycles", ($time - start) / 942));

    // Full rate while compute reads take the bank port
    run_beats(256 * 6);
    $display("steady state: %0d beats, %0d writes, %0d stall cycles", beats_sent, writes_seen, stalls);

    // Random valid
    valid_percent = 60;
    run_beats(256 * 3);

    // Random acknowledge stalls
    ack_mode = 1;
    valid_percent = 100;
    run_beats(256 * 4);
    ack_mode = 0;

    // Resets in mid-traffic
    for (int k = 0; k < 20; k++) begin
      salt = k + 1;
      run_beats($urandom_range(700, 1));
      restart(3 + $urandom_range(4, 0));
      checks++;
      if (buf_full !== 2'b00)
        fail("buffers full after a reset");
    end
    run_beats(256 * 4);

    $display("beats %0d, writes %0d", beats_sent, writes_seen);
    $display("%0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
