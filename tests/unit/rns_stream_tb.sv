// ------------------------------------------------------------------------------
// rns_stream_tb  Engine with the load unpacker and result packer
// ------------------------------------------------------------------------------

module rns_stream_tb #(
  parameter int LANES = 6
);

  localparam int WORDS     = LANES + 3;
  localparam int SETS      = 64 / WORDS;
  localparam int MAX_TILES = 16;
  localparam int MAX_CMDS  = 128;

  // ============================================================================
  // Clock, reset and device
  // ============================================================================

  logic clk;
  logic rst;
  int   cycle;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  always_ff @(posedge clk)
    cycle <= cycle + 1;

  logic                  load_valid;
  logic                  load_ready;
  logic [255:0]          load_data;
  logic                  result_valid;
  logic                  result_ready;
  logic [255:0]          result_data;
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

  rns_load_unpacker #(
    .LANES (LANES)
  ) u_unpacker (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .load_valid      (load_valid),
    .load_ready      (load_ready),
    .load_data       (load_data),
    .bank_wr_req     (bank_wr_req),
    .bank_wr_addr    (bank_wr_addr),
    .bank_wr_data    (bank_wr_data),
    .bank_wr_ack     (bank_wr_ack),
    .buf_full        (buf_full),
    .buf_release     (buf_release),
    .buf_release_idx (buf_release_idx)
  );

  rns_engine #(
    .LANES (LANES)
  ) u_engine (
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

  rns_result_packer #(
    .LANES (LANES)
  ) u_packer (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .res_credit   (res_credit),
    .res_reserve  (res_reserve),
    .res_write    (res_write),
    .res_data     (res_data),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data)
  );

  // ============================================================================
  // Vectors and plan
  // ============================================================================

  logic [255:0] set_rows    [64];
  logic [255:0] tile_beats  [MAX_TILES*256];
  logic [255:0] expect_beats[MAX_TILES*256];
  logic [31:0]  meta        [3];
  logic [7:0]   tile_sets   [MAX_TILES];
  string        cases;
  string        test_name;
  int           seed;

  logic [15:0]  cmd_list [MAX_CMDS];
  int           cmd_total;
  int           tile_total;
  int           errors;

  // Bit 15: queue, bits 14:12 bank set, bits 11:8 word, bits 7:0 file set
  task automatic add_commit(input int bank_set, input int file_set);
    for (int word = 0; word < WORDS; word++) begin
      cmd_list[cmd_total] = {1'b0, 3'(bank_set), 4'(word), 8'(file_set)};
      cmd_total++;
    end
  endtask

  task automatic add_queue(input int bank_set);
    cmd_list[cmd_total] = {1'b1, 3'(bank_set), 4'd0, 8'd0};
    cmd_total++;
  endtask

  // ============================================================================
  // Command crossing stand-in
  // ============================================================================

  int cmd_index;

  always_ff @(posedge clk)
    if (rst) begin
      cmd_valid <= 1'b0;
      cmd_index <= 0;
    end else if (cmd_valid) begin
      if (cmd_done) begin
        cmd_valid <= 1'b0;
        cmd_index <= cmd_index + 1;
      end
    end else if (cmd_index < cmd_total) begin
      cmd_valid <= 1'b1;
      cmd_queue <= cmd_list[cmd_index][15];
      cmd_set   <= cmd_list[cmd_index][14:12];
      cmd_word  <= cmd_list[cmd_index][11:8];
      cmd_data  <= set_rows[int'(cmd_list[cmd_index][7:0]) * WORDS + int'(cmd_list[cmd_index][11:8])][LANES*32-1:0];
    end

  // ============================================================================
  // Load stream: beats in tile order, with gaps in the random run
  // ============================================================================

  int   beat_index;
  int   last_beat_cycle [MAX_TILES];
  logic load_enable;
  int   load_gap_percent;

  assign load_data = tile_beats[beat_index];

  always_ff @(posedge clk)
    if (rst) begin
      load_valid <= 1'b0;
      beat_index <= 0;
    end else begin
      if (load_valid && load_ready) begin
        if (beat_index % 256 == 255)
          last_beat_cycle[beat_index / 256] <= cycle;
        beat_index <= beat_index + 1;
      end
      load_valid <= load_enable && (beat_index + int'(load_valid && load_ready)) < tile_total * 256
                    && ($urandom % 100 >= load_gap_percent);
    end

  // ============================================================================
  // Result stream check
  // ============================================================================

  int   tile_order [MAX_TILES];
  int   result_index;
  int   first_result_cycle;
  int   previous_result_cycle;
  int   interval_bad;
  int   ready_percent;
  int   ready_hold;

  always_ff @(posedge clk)
    if (rst) begin
      result_ready <= 1'b0;
      ready_hold   <= 0;
    end else begin
      if (ready_hold != 0)
        ready_hold <= ready_hold - 1;
      else if (ready_percent < 100 && $urandom % 1000 < 2)
        ready_hold <= 300 + $urandom % 900;
      result_ready <= ready_hold == 0 && ($urandom % 100 < ready_percent);
    end

  always_ff @(posedge clk)
    if (rst) begin
      result_index <= 0;
      interval_bad <= 0;
    end else if (result_valid && result_ready) begin
      if (result_data != expect_beats[int'(tile_order[result_index / 256]) * 256 + result_index % 256]) begin
        if (errors < 10)
          $display("MISMATCH beat %0d: got %064x", result_index, result_data);
        errors <= errors + 1;
      end
      if (result_index == 0)
        first_result_cycle <= cycle;
      else if (cycle - previous_result_cycle != LANES + 1)
        interval_bad <= interval_bad + 1;
      previous_result_cycle <= cycle;
      result_index <= result_index + 1;
    end

  // ============================================================================
  // Run
  // ============================================================================

  initial begin
    int sets_in_file;
    int limit;

    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases/lanes6";
    if (!$value$plusargs("test=%s", test_name))
      test_name = "steady";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    $readmemh({cases, "/meta.hex"}, meta);
    $readmemh({cases, "/sets.hex"}, set_rows);
    $readmemh({cases, "/tiles.hex"}, tile_beats);
    $readmemh({cases, "/expect.hex"}, expect_beats);
    $readmemh({cases, "/tile_set.hex"}, tile_sets);
    sets_in_file = int'(meta[1]);
    tile_total   = int'(meta[2]);

    errors      = 0;
    cmd_total   = 0;
    load_enable = 1'b0;
    rst         = 1'b1;

    for (int set = 0; set < sets_in_file && set < SETS; set++)
      add_commit(set, set);
    for (int tile = 0; tile < tile_total; tile++) begin
      add_queue(int'(tile_sets[tile]));
      tile_order[tile] = tile;
    end

    case (test_name)
      "steady": begin
        load_gap_percent = 0;
        ready_percent    = 100;
      end
      "random": begin
        load_gap_percent = 30;
        ready_percent    = 70;
      end
      default: begin
        $display("FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase

    repeat (4) @(posedge clk);
    rst <= 1'b0;

    // Stream once the first tile's QUEUE is done, as the interface describes
    while (cmd_index <= sets_in_file * WORDS)
      @(posedge clk);
    load_enable = 1'b1;

    limit = tile_total * 256 * (LANES + 1) * 8 + 5000;
    while (result_index < tile_total * 256 && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    repeat (50) @(posedge clk);

    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE latency_cycles %0d", first_result_cycle - last_beat_cycle[0] - 3);

    if (result_index != tile_total * 256) begin
      $display("FAIL: %0d result beats of %0d", result_index, tile_total * 256);
      errors++;
    end
    if (test_name == "steady") begin
      if (first_result_cycle - last_beat_cycle[0] != LANES + 17) begin
        $display("FAIL: first result_valid taken %0d cycles after the last beat, expected %0d",
                 first_result_cycle - last_beat_cycle[0], LANES + 17);
        errors++;
      end
      if (interval_bad != 0) begin
        $display("FAIL: %0d result intervals differ from %0d", interval_bad, LANES + 1);
        errors++;
      end
    end
    if (engine_busy) begin
      $display("FAIL: engine still busy at the end");
      errors++;
    end

    if (errors == 0)
      $display("PASS stream %s lanes %0d: %0d beats", test_name, LANES, result_index);
    else
      $display("FAIL stream %s lanes %0d: %0d errors", test_name, LANES, errors);
    $finish;
  end

endmodule
