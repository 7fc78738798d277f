// ------------------------------------------------------------------------------
// rns_engine_tb  Unit testbench of the engine against the vectors
// ------------------------------------------------------------------------------

module rns_engine_tb #(
  parameter int LANES = 6
);

  localparam int WORDS       = LANES + 3;
  localparam int SETS        = 64 / WORDS;
  localparam int FIFO_DEPTH  = (LANES + 15 + LANES) / (LANES + 1) + 1;
  localparam int WRITE_AGE   = LANES + 14;
  localparam int MAX_TILES   = 16;
  localparam int MAX_RUNS    = 32;
  localparam int MAX_CMDS    = 256;

  // ============================================================================
  // Clock, reset and device
  // ============================================================================

  logic clk;
  logic rst;
  int   cycle;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  logic                  bank_wr_req;
  logic [7:0]            bank_wr_addr;
  logic [LANES*64-1:0]   bank_wr_data;
  logic                  bank_wr_ack;
  logic [1:0]            buf_full;
  logic                  buf_release;
  logic                  buf_release_idx;
  logic                  cmd_valid;
  logic                  cmd_queue;
  logic [2:0]            cmd_set;
  logic [3:0]            cmd_word;
  logic [LANES*32-1:0]   cmd_data;
  logic                  cmd_done;
  logic                  engine_busy;
  logic                  res_credit;
  logic                  res_reserve;
  logic                  res_write;
  logic [LANES*28-1:0]   res_data;

  rns_engine #(
    .LANES (LANES)
  ) dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .bank_wr_req     (bank_wr_req),
    .bank_wr_addr    (bank_wr_addr),
    .bank_wr_data    (bank_wr_data),
    .bank_wr_ack     (bank_wr_ack),
    .buf_full        (buf_full),
    .buf_release     (buf_release),
    .buf_release_idx (buf_release_idx),
    .cmd_valid       (cmd_valid),
    .cmd_queue       (cmd_queue),
    .cmd_set         (cmd_set),
    .cmd_word        (cmd_word),
    .cmd_data        (cmd_data),
    .cmd_done        (cmd_done),
    .engine_busy     (engine_busy),
    .res_credit      (res_credit),
    .res_reserve     (res_reserve),
    .res_write       (res_write),
    .res_data        (res_data)
  );

  // ============================================================================
  // Vectors
  // ============================================================================

  logic [255:0] set_rows    [64];
  logic [255:0] tile_beats  [MAX_TILES*256];
  logic [255:0] expect_beats[MAX_TILES*256];
  logic [31:0]  meta        [3];
  logic [7:0]   tile_sets   [MAX_TILES];
  string        cases;
  string        test_name;
  int           seed;

  // ============================================================================
  // Plan: commands, and the tiles in queue order
  // ============================================================================

  typedef struct packed {
    logic         withdraw;
    logic         queue;
    logic [2:0]   set;
    logic [3:0]   word;
    logic [7:0]   file_set;
  } command_t;

  command_t cmd_list [MAX_CMDS];
  int       cmd_total;
  int       run_tile [MAX_RUNS];
  int       run_total;
  int       errors;

  task automatic add_commit(input int bank_set, input int file_set);
    for (int word = 0; word < WORDS; word++) begin
      cmd_list[cmd_total] = '{withdraw: 1'b0, queue: 1'b0, set: 3'(bank_set), word: 4'(word), file_set: 8'(file_set)};
      cmd_total++;
    end
  endtask

  // A commit that the crossing withdraws after a while, as a fabric reset does
  task automatic add_withdrawn_commit(input int bank_set, input int word, input int file_set);
    cmd_list[cmd_total] = '{withdraw: 1'b1, queue: 1'b0, set: 3'(bank_set), word: 4'(word), file_set: 8'(file_set)};
    cmd_total++;
  endtask

  task automatic add_queue(input int bank_set, input int tile);
    cmd_list[cmd_total] = '{withdraw: 1'b0, queue: 1'b1, set: 3'(bank_set), word: 4'd0, file_set: 8'd0};
    cmd_total++;
    run_tile[run_total] = tile;
    run_total++;
  endtask

  // ============================================================================
  // Command crossing stand-in: one command at a time, held until done
  // ============================================================================

  int cmd_index;
  int cmd_gap;
  int cmd_wait;
  int commit_done_cycle [MAX_CMDS];

  always_ff @(posedge clk)
    if (rst) begin
      cmd_valid <= 1'b0;
      cmd_gap   <= 0;
      cmd_index <= 0;
    end else if (cmd_valid) begin
      cmd_wait <= cmd_wait + 1;
      if (cmd_done) begin
        assert (!cmd_list[cmd_index].withdraw) else $error("withdrawn command %0d was done", cmd_index);
        commit_done_cycle[cmd_index] <= cycle;
        cmd_valid <= 1'b0;
        cmd_index <= cmd_index + 1;
        cmd_gap   <= 1;
      end else if (cmd_list[cmd_index].withdraw && cmd_wait == 40) begin
        cmd_valid <= 1'b0;
        cmd_index <= cmd_index + 1;
        cmd_gap   <= 3;
      end
    end else if (cmd_gap != 0) begin
      cmd_gap <= cmd_gap - 1;
    end else if (cmd_index < cmd_total) begin
      cmd_valid <= 1'b1;
      cmd_wait  <= 0;
      cmd_queue <= cmd_list[cmd_index].queue;
      cmd_set   <= cmd_list[cmd_index].set;
      cmd_word  <= cmd_list[cmd_index].word;
      cmd_data  <= set_rows[int'(cmd_list[cmd_index].file_set) * WORDS + int'(cmd_list[cmd_index].word)][LANES*32-1:0];
    end

  always_ff @(posedge clk)
    if (!rst && cmd_done)
      assert (cmd_valid) else $error("cmd_done without a command");

  // ============================================================================
  // Load unpacker stand-in: one pair word every two cycles, buffers 0, 1, 0, ...
  // ============================================================================

  int  load_run;
  int  load_pair;
  logic load_buffer;
  logic load_wait;
  int  load_last_ack [MAX_RUNS];
  logic load_enable;

  assign bank_wr_addr = {load_buffer, 7'(load_pair)};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_pair
    assign bank_wr_data[64*lane +: 64] = {tile_beats[run_tile[load_run] * 256 + 2 * load_pair + 1][32*lane +: 32],
                                          tile_beats[run_tile[load_run] * 256 + 2 * load_pair][32*lane +: 32]};
  end

  always_ff @(posedge clk)
    if (rst) begin
      bank_wr_req <= 1'b0;
      buf_full    <= 2'b00;
      load_run    <= 0;
      load_pair   <= 0;
      load_buffer <= 1'b0;
      load_wait   <= 1'b0;
    end else begin
      if (buf_release) begin
        assert (buf_full[buf_release_idx]) else $error("release of buffer %0d that is not full", buf_release_idx);
        buf_full[buf_release_idx] <= 1'b0;
      end
      if (bank_wr_req && bank_wr_ack) begin
        bank_wr_req <= 1'b0;
        if (load_pair == 127) begin
          buf_full[load_buffer] <= 1'b1;
          load_last_ack[load_run] <= cycle;
          load_pair   <= 0;
          load_buffer <= ~load_buffer;
          load_run    <= load_run + 1;
        end else begin
          load_pair <= load_pair + 1;
        end
        load_wait <= 1'b1;
      end else if (load_wait) begin
        load_wait <= 1'b0;
      end else if (!bank_wr_req && load_enable && load_run < run_total && !buf_full[load_buffer]
                   && !(buf_release && buf_release_idx == load_buffer)) begin
        bank_wr_req <= 1'b1;
      end
    end

  // ============================================================================
  // Result FIFO stand-in: one credit per entry, random or held-off pops
  // ============================================================================

  int   fifo_taken;
  int   fifo_full;
  int   pop_mode;
  logic pop_now;
  int   pop_hold;
  int   pop_roll;

  always_comb begin
    pop_now = fifo_full != 0;
    if (pop_mode == 1)
      pop_now = pop_now && pop_roll < 40 && pop_hold == 0;
  end

  always_ff @(posedge clk)
    if (rst) begin
      fifo_taken <= 0;
      fifo_full  <= 0;
      res_credit <= 1'b1;
      pop_hold   <= 0;
    end else begin
      fifo_taken <= fifo_taken + int'(res_reserve) - int'(pop_now);
      fifo_full  <= fifo_full + int'(res_write) - int'(pop_now);
      res_credit <= fifo_taken + int'(res_reserve) - int'(pop_now) != FIFO_DEPTH;
      pop_roll <= int'($urandom % 100);
      if (pop_hold != 0)
        pop_hold <= pop_hold - 1;
      else if (pop_mode == 1 && $urandom % 1000 < 3)
        pop_hold <= 200 + $urandom % 1200;
      assert (!res_reserve || res_credit) else $error("bank read without credit");
      assert (fifo_taken <= FIFO_DEPTH) else $error("result FIFO overrun");
    end

  // ============================================================================
  // Result check, latency and rate
  // ============================================================================

  int result_count;
  int last_write_cycle;
  int first_read_cycle [MAX_RUNS];
  int last_result_cycle [MAX_RUNS];
  int read_count;
  int interval_min;
  int interval_max;
  int interval_bad;

  int check_errors;

  always_ff @(posedge clk)
    if (rst) begin
      read_count   <= 0;
      result_count <= 0;
      interval_bad <= 0;
      interval_min <= 1 << 30;
      interval_max <= 0;
    end else begin
      if (res_reserve) begin
        if (read_count % 256 == 0)
          first_read_cycle[read_count / 256] <= cycle;
        read_count <= read_count + 1;
      end
      if (res_write) begin
        int run;
        int coef;
        logic [255:0] expected;
        run = result_count / 256;
        coef = result_count % 256;
        expected = expect_beats[run_tile[run] * 256 + coef];
        for (int lane = 0; lane < LANES; lane++)
          if (res_data[28*lane +: 28] != expected[32*lane +: 28]) begin
            if (check_errors < 20)
              $display("MISMATCH run %0d tile %0d coef %0d lane %0d: got %07x expected %07x", run, run_tile[run],
                       coef, lane, res_data[28*lane +: 28], expected[32*lane +: 28]);
            check_errors <= check_errors + 1;
          end
        if (result_count > 0) begin
          int gap;
          gap = cycle - last_write_cycle;
          if (gap < interval_min)
            interval_min <= gap;
          if (gap > interval_max)
            interval_max <= gap;
          if (gap != LANES + 1)
            interval_bad <= interval_bad + 1;
        end
        if (coef == 255)
          last_result_cycle[run] <= cycle;
        last_write_cycle <= cycle;
        result_count <= result_count + 1;
      end
    end

  always_ff @(posedge clk)
    cycle <= cycle + 1;

  // ============================================================================
  // Tests
  // ============================================================================

  task automatic reset_device(input int length);
    rst <= 1'b1;
    repeat (length) @(posedge clk);
    rst <= 1'b0;
  endtask

  task automatic wait_results(input int count, input int limit);
    int waited;
    waited = 0;
    while (result_count < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (result_count < count) begin
      $display("TIMEOUT: %0d of %0d results after %0d cycles", result_count, count, limit);
      errors++;
    end
  endtask

  initial begin
    int sets_in_file;
    int tiles_in_file;

    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases/lanes6";
    if (!$value$plusargs("test=%s", test_name))
      test_name = "sequence";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    $readmemh({cases, "/meta.hex"}, meta);
    $readmemh({cases, "/sets.hex"}, set_rows);
    $readmemh({cases, "/tiles.hex"}, tile_beats);
    $readmemh({cases, "/expect.hex"}, expect_beats);
    $readmemh({cases, "/tile_set.hex"}, tile_sets);
    sets_in_file  = int'(meta[1]);
    tiles_in_file = int'(meta[2]);
    if (int'(meta[0]) != LANES) begin
      $display("FAIL: vectors for %0d lanes, testbench built for %0d", meta[0], LANES);
      $finish;
    end

    errors       = 0;
    cmd_total    = 0;
    run_total    = 0;
    pop_mode     = 0;
    load_enable  = 1'b0;
    rst          = 1'b1;

    for (int set = 0; set < sets_in_file && set < SETS; set++)
      add_commit(set, set);

    case (test_name)
      // every tile back to back, result_ready always high
      "sequence": begin
        for (int tile = 0; tile < tiles_in_file; tile++)
          add_queue(tile_set(tile), tile);
      end
      // the same with long and random stretches of backpressure
      "backpressure": begin
        pop_mode = 1;
        for (int tile = 0; tile < tiles_in_file; tile++)
          add_queue(tile_set(tile), tile);
      end
      // rewrite a set that a running and a queued tile use, then use it
      "busy_commit": begin
        add_queue(2, 6);
        add_queue(3, 7);
        add_queue(2, 9);
        add_commit(2, 4);
        add_queue(2, 8);
        add_queue(0, 0);
      end
      // a commit to a busy set is withdrawn and must leave the set as it was
      "withdraw": begin
        add_queue(2, 6);
        add_withdrawn_commit(2, 3, 4);
        add_queue(2, 9);
        add_queue(1, 1);
      end
      // core reset in the middle of the second tile, then two more tiles
      "reset": begin
        add_queue(tile_set(0), 0);
        add_queue(tile_set(1), 1);
        add_queue(tile_set(2), 2);
      end
      default: begin
        $display("FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase

    reset_device(4);

    // Load only once the first QUEUE is done, so the first read shows the c + 2 timing
    while (cmd_index <= sets_in_file * WORDS)
      @(posedge clk);
    load_enable = 1'b1;

    if (test_name == "reset") begin
      wait_results(300, 20000);
      rst <= 1'b1;
      @(posedge clk);
      load_enable = 1'b0;
      cmd_total = 0;
      run_total = 0;
      add_queue(tile_set(3), 3);
      add_queue(tile_set(4), 4);
      repeat (5) @(posedge clk);
      rst <= 1'b0;
      @(posedge clk);
      assert (!res_write) else $error("result write after reset");
      while (cmd_index == 0)
        @(posedge clk);
      load_enable = 1'b1;
    end

    wait_results(run_total * 256, run_total * 256 * (LANES + 1) * (pop_mode == 1 ? 8 : 2) + 5000);
    repeat (WRITE_AGE + 10) @(posedge clk);
    if (result_count != run_total * 256) begin
      $display("FAIL: %0d results, expected %0d", result_count, run_total * 256);
      errors++;
    end

    // Figures
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE first_read_after_last_pair %0d", first_read_cycle[0] - load_last_ack[0]);
    $display("FIGURE result_interval_min %0d", interval_min);
    $display("FIGURE result_interval_max %0d", interval_max);

    if (test_name == "sequence") begin
      if (first_read_cycle[0] - load_last_ack[0] != 1) begin
        $display("FAIL: first bank read %0d cycles after the last pair write", first_read_cycle[0] - load_last_ack[0]);
        errors++;
      end
      if (interval_bad != 0 || interval_max != LANES + 1) begin
        $display("FAIL: %0d result intervals differ from %0d", interval_bad, LANES + 1);
        errors++;
      end
    end

    if (test_name == "busy_commit") begin
      int first_busy_commit;
      first_busy_commit = sets_in_file * WORDS + 3;
      $display("FIGURE busy_commit_done_after_last_result %0d", commit_done_cycle[first_busy_commit] - last_result_cycle[2]);
      if (commit_done_cycle[first_busy_commit] <= last_result_cycle[2]) begin
        $display("FAIL: commit to a busy set done in cycle %0d, before the last result of its queued tile in cycle %0d",
                 commit_done_cycle[first_busy_commit], last_result_cycle[2]);
        errors++;
      end
    end

    errors += check_errors;
    if (errors == 0)
      $display("PASS %s lanes %0d: %0d results", test_name, LANES, result_count);
    else
      $display("FAIL %s lanes %0d: %0d errors", test_name, LANES, errors);
    $finish;
  end

  function automatic int tile_set(input int tile);
    return int'(tile_sets[tile]);
  endfunction

endmodule
