// ------------------------------------------------------------------------------
// rns_engine  Core sequencer, constant bank, lanes and exchange
// ------------------------------------------------------------------------------

module rns_engine #(
  parameter int LANES = 6
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  bank_wr_req,
  input  logic [7:0]            bank_wr_addr,
  input  logic [LANES*64-1:0]   bank_wr_data,
  output logic                  bank_wr_ack,
  input  logic [1:0]            buf_full,
  output logic                  buf_release,
  output logic                  buf_release_idx,
  input  logic                  cmd_valid,
  input  logic                  cmd_queue,
  input  logic [2:0]            cmd_set,
  input  logic [3:0]            cmd_word,
  input  logic [LANES*32-1:0]   cmd_data,
  output logic                  cmd_done,
  output logic                  engine_busy,
  input  logic                  res_credit,
  output logic                  res_reserve,
  output logic                  res_write,
  output logic [LANES*28-1:0]   res_data
);

  import rns_pkg::*;

  localparam int WORDS       = LANES + 3;
  localparam int ALPHA_BITS  = ceil_log2(LANES + 1);
  localparam int QUEUE_DEPTH = 4;
  localparam int WRITE_AGE   = LANES + 14;
  localparam int REUSE_GAP   = LANES + 7;
  localparam int P_COPY_AGE  = LANES + 9;
  localparam int SINCE_BITS  = ceil_log2(REUSE_GAP + 1);
  localparam int DRAIN_BITS  = ceil_log2(WRITE_AGE + 1);

  // Age, counted from the bank read, at which diagonal d enters the multiplier.
  // The L + 1 slots from age 8 hold the L diagonals and, at slot L - 5, the scaling
  // multiply of the next coefficient (before the slots at L = 4).
  function automatic int product_age(input int diagonal);
    if (LANES >= 5 && diagonal >= LANES - 5)
      return 9 + diagonal;
    return 8 + diagonal;
  endfunction

  // ============================================================================
  // Read issue
  // ============================================================================

  // The schedule is fixed relative to each coefficient's read. A read either
  // follows the previous one by exactly L + 1 cycles, so its scaling multiply
  // lands in the free slot, or waits until the multiplier is clear at L + 7.

  logic [7:0]                       coef_index;
  logic                             run_parity;
  logic [SINCE_BITS-1:0]            since_read;
  logic [2:0]                       queue_count;
  logic [QUEUE_DEPTH-1:0][2:0]      queue_set;
  logic [1:0]                       copy_ready;
  logic                             slot_open;
  logic                             tile_ready;
  logic                             read_now;
  logic                             last_read;

  assign slot_open  = (since_read == SINCE_BITS'(LANES + 1)) || (since_read == SINCE_BITS'(REUSE_GAP));
  assign tile_ready = (queue_count != 3'd0) && copy_ready[run_parity] && buf_full[run_parity];
  assign read_now   = tile_ready && slot_open && res_credit;
  assign last_read  = read_now && (coef_index == 8'd255);

  assign res_reserve = read_now;

  always_ff @(posedge clk)
    if (rst) begin
      since_read <= SINCE_BITS'(REUSE_GAP);
      coef_index <= '0;
      run_parity <= 1'b0;
    end else begin
      if (read_now)
        since_read <= SINCE_BITS'(1);
      else if (since_read != SINCE_BITS'(REUSE_GAP))
        since_read <= since_read + SINCE_BITS'(1);
      if (read_now)
        coef_index <= coef_index + 8'd1;
      if (last_read)
        run_parity <= ~run_parity;
    end

  // ============================================================================
  // Data bank port
  // ============================================================================

  logic       bank_ce;
  logic       bank_we;
  logic [7:0] bank_addr;

  assign bank_wr_ack = bank_wr_req && !read_now;
  assign bank_ce     = read_now || bank_wr_ack;
  assign bank_we     = bank_wr_ack;
  assign bank_addr   = read_now ? {run_parity, coef_index[7:1]} : bank_wr_addr;

  always_ff @(posedge clk)
    if (rst) begin
      buf_release     <= 1'b0;
      buf_release_idx <= 1'b0;
    end else begin
      buf_release <= last_read;
      if (last_read)
        buf_release_idx <= run_parity;
    end

  // ============================================================================
  // Commands and tile queue
  // ============================================================================

  logic       cmd_taken;
  logic       cmd_live;
  logic       push;
  logic       commit_write;
  logic       set_busy;
  logic       drain_valid;
  logic [2:0] drain_set;

  assign cmd_live = cmd_valid && !cmd_taken;
  assign push     = cmd_live && cmd_queue && (queue_count != 3'(QUEUE_DEPTH));

  // Busy while a tile queued before this command has not written its last result
  always_comb begin
    set_busy = drain_valid && (drain_set == cmd_set);
    for (int entry = 0; entry < QUEUE_DEPTH; entry++)
      if (3'(entry) < queue_count && queue_set[entry] == cmd_set)
        set_busy = 1'b1;
  end

  always_ff @(posedge clk)
    if (rst) begin
      queue_count <= '0;
      queue_set   <= '0;
      cmd_taken   <= 1'b0;
      cmd_done    <= 1'b0;
    end else begin
      if (last_read)
        for (int entry = 0; entry < QUEUE_DEPTH - 1; entry++)
          queue_set[entry] <= queue_set[entry+1];
      if (push)
        queue_set[queue_count - 3'(last_read)] <= cmd_set;
      queue_count <= queue_count + 3'(push) - 3'(last_read);

      if (push || commit_write)
        cmd_taken <= 1'b1;
      else if (!cmd_valid)
        cmd_taken <= 1'b0;
      cmd_done <= push || commit_write;
    end

  // ============================================================================
  // Draining tile and engine state
  // ============================================================================

  logic                  drain_parity;
  logic [DRAIN_BITS-1:0] drain_count;
  logic                  drain_done;

  // The last coefficient's result write is WRITE_AGE cycles after its read
  assign drain_done = drain_valid && (drain_count == DRAIN_BITS'(1));

  always_ff @(posedge clk)
    if (rst) begin
      drain_valid  <= 1'b0;
      drain_set    <= '0;
      drain_parity <= 1'b0;
      drain_count  <= '0;
      engine_busy  <= 1'b0;
    end else begin
      if (last_read) begin
        drain_valid  <= 1'b1;
        drain_set    <= queue_set[0];
        drain_parity <= run_parity;
        drain_count  <= DRAIN_BITS'(WRITE_AGE);
      end else if (drain_valid) begin
        drain_valid <= !drain_done;
        drain_count <= drain_count - DRAIN_BITS'(1);
      end
      engine_busy <= (queue_count != 3'd0) || drain_valid;
    end

  // ============================================================================
  // Shadow copy prefetch
  // ============================================================================

  // Tile k uses buffer and copy k mod 2. A copy is loaded for the next tile of its
  // parity once the tile before has left R4.

  logic [1:0]      target_valid;
  logic [1:0][2:0] target_set;
  logic [1:0]      wanted;
  logic            prefetch_start;
  logic            start_copy;
  logic            prefetch_active;
  logic            prefetch_copy;
  logic [1:0]      prefetch_issued;
  logic [1:0][2:0] copy_set;
  logic            prefetch_last_load;

  for (genvar copy = 0; copy < 2; copy++) begin : g_target
    assign target_valid[copy] = (run_parity == copy[0]) ? (queue_count >= 3'd1) : (queue_count >= 3'd2);
    assign target_set[copy]   = (run_parity == copy[0]) ? queue_set[0] : queue_set[1];
    assign wanted[copy]       = target_valid[copy] && !copy_ready[copy];
  end

  assign prefetch_start = !prefetch_active && (wanted != 2'b00);
  assign start_copy     = wanted[run_parity] ? run_parity : !run_parity;

  always_ff @(posedge clk)
    if (rst) begin
      prefetch_active <= 1'b0;
      prefetch_copy   <= 1'b0;
      copy_set        <= '0;
      copy_ready      <= 2'b00;
    end else begin
      if (prefetch_start) begin
        prefetch_active      <= 1'b1;
        prefetch_copy        <= start_copy;
        copy_set[start_copy] <= target_set[start_copy];
      end
      if (prefetch_last_load) begin
        prefetch_active           <= 1'b0;
        copy_ready[prefetch_copy]   <= 1'b1;
      end
      if (drain_done)
        copy_ready[drain_parity] <= 1'b0;
    end

  // ============================================================================
  // Constant bank port, planned one cycle ahead
  // ============================================================================

  // Diagonal reads take L cycles of each period. The free cycle serves the
  // prefetch first, then a commit.

  logic [WRITE_AGE:1]      valid_age;
  logic [P_COPY_AGE:1]     copy_age;
  logic [LANES-1:0]        diagonal_next;
  logic                    diagonal_any;
  logic [5:0]              diagonal_number;
  logic [5:0]              diagonal_row;
  logic                    prefetch_next;
  logic                    commit_next;
  logic [5:0]              commit_row;
  logic                    const_diagonal;
  logic                    const_prefetch;
  logic [1:0]              const_word;
  logic                    const_commit;
  logic [5:0]              const_addr;
  logic                    const_ce;
  logic [255:0]            const_rdata;
  logic [1:0]              load_moduli;
  logic [1:0]              load_scale;
  logic [1:0]              load_correction;

  always_comb begin
    diagonal_number = '0;
    for (int diagonal = 0; diagonal < LANES; diagonal++) begin
      diagonal_next[diagonal] = valid_age[product_age(diagonal) - 3];
      if (diagonal_next[diagonal])
        diagonal_number = diagonal_number | 6'(diagonal);
    end
  end

  assign diagonal_any  = diagonal_next != '0;
  assign diagonal_row  = 6'(copy_set[copy_age[5]] * WORDS) + 6'd3 + diagonal_number;
  assign prefetch_next = prefetch_active && (prefetch_issued != 2'd3) && !diagonal_any;
  assign commit_next   = cmd_live && !cmd_queue && !set_busy && !diagonal_any && !prefetch_next && !const_commit;
  assign commit_row    = 6'(cmd_set * WORDS) + 6'(cmd_word);

  // A commit is dropped here if the crossing withdraws the command
  assign commit_write = const_commit && cmd_valid && !rst;
  assign const_ce     = const_diagonal || const_prefetch || commit_write;

  always_ff @(posedge clk)
    if (rst) begin
      const_diagonal  <= 1'b0;
      const_prefetch  <= 1'b0;
      const_word      <= '0;
      const_commit    <= 1'b0;
      const_addr      <= '0;
      prefetch_issued <= '0;
      load_moduli     <= '0;
      load_scale      <= '0;
      load_correction <= '0;
    end else begin
      const_diagonal <= diagonal_any;
      const_prefetch <= prefetch_next;
      const_word     <= prefetch_issued;
      const_commit   <= commit_next;
      if (diagonal_any)
        const_addr <= diagonal_row;
      else if (prefetch_next)
        const_addr <= 6'(copy_set[prefetch_copy] * WORDS) + 6'(prefetch_issued);
      else
        const_addr <= commit_row;

      if (prefetch_start)
        prefetch_issued <= '0;
      else if (prefetch_next)
        prefetch_issued <= prefetch_issued + 2'd1;

      // Shadow words are taken from the read data in the cycle after their read
      load_moduli     <= '0;
      load_scale      <= '0;
      load_correction <= '0;
      if (const_prefetch)
        case (const_word)
          2'd0:    load_moduli[prefetch_copy]     <= 1'b1;
          2'd1:    load_scale[prefetch_copy]      <= 1'b1;
          default: load_correction[prefetch_copy] <= 1'b1;
        endcase
    end

  assign prefetch_last_load = |load_correction;

  rns_const_bank u_const (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (const_ce),
    .we          (commit_write),
    .addr        (const_addr),
    .wdata       (256'(cmd_data)),
    .rdata       (const_rdata)
  );

`ifndef SYNTHESIS
  assert property (@(posedge u_const.bank_clk) const_ce !== 1'b0 || scan_en !== 1'b0)
    else $error("constant bank clock edge outside a select and shift");
`endif

  // ============================================================================
  // Coefficient tags by age
  // ============================================================================

  // copy_age[a] holds the copy bit of the last read at least a cycles ago, which is
  // the right one for ages a to a + L of that coefficient.

  logic odd_half;
  logic pipe_active;
  logic acc_load;

  always_ff @(posedge clk)
    if (rst) begin
      valid_age   <= '0;
      copy_age    <= '0;
      odd_half    <= 1'b0;
      pipe_active <= 1'b0;
      acc_load    <= 1'b0;
    end else begin
      valid_age <= {valid_age[WRITE_AGE-1:1], read_now};
      copy_age  <= {copy_age[P_COPY_AGE-1:1], read_now ? run_parity : copy_age[1]};
      odd_half  <= coef_index[0];

      // Lane clocks run from the cycle after a read to the last lane register load
      pipe_active <= read_now || (valid_age[WRITE_AGE-2:1] != '0);

      acc_load <= 1'b0;
      for (int diagonal = 0; diagonal < LANES; diagonal++)
        if (valid_age[product_age(diagonal) + 1])
          acc_load <= 1'b1;
    end

  assign res_write = valid_age[WRITE_AGE];

  // ============================================================================
  // Lanes, crossbar and correction unit
  // ============================================================================

  logic [LANES-1:0]                    select_diagonal;
  logic [LANES-1:0][LANES-1:0]         select_next;
  logic [LANES-1:0][LANES-1:0]         select;
  logic [LANES-1:0][27:0]              exchange;
  logic [LANES-1:0][27:0]              operand_next;
  logic [LANES-1:0][11:0]              recip;
  logic [LANES-1:0][11:0]              top;
  logic [ALPHA_BITS-1:0]               alpha;

  // Lane j takes diagonal d from lane (j + d) mod L
  always_comb
    for (int diagonal = 0; diagonal < LANES; diagonal++) begin
      select_diagonal[diagonal] = valid_age[product_age(diagonal) - 2];
      for (int lane = 0; lane < LANES; lane++)
        select_next[lane][(lane + diagonal) % LANES] = select_diagonal[diagonal];
    end

  // Stages with one value per coefficient load at a fixed age: the scaling
  // reduction at ages 3 to 5 and the result path in the four cycles before
  // the result write.
  rns_lane #(
    .LANES      (LANES),
    .ALPHA_BITS (ALPHA_BITS)
  ) u_lane [LANES-1:0] (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .enable          (pipe_active),
    .bank_ce         (bank_ce),
    .bank_we         (bank_we),
    .bank_addr       (bank_addr),
    .bank_wdata      (bank_wr_data),
    .odd_half        (odd_half),
    .const_slot      (const_rdata[LANES*32-1:0]),
    .load_moduli     (load_moduli),
    .load_scale      (load_scale),
    .load_correction (load_correction),
    .copy_scale      (copy_age[1]),
    .copy_q_next     (copy_age[2]),
    .copy_p_next     (copy_age[P_COPY_AGE]),
    .coef_scale      (valid_age[1]),
    .mul_scale_next  (valid_age[1]),
    .input_load      (valid_age[1]),
    .scale_load      (valid_age[5:3]),
    .exchange_load   (valid_age[6]),
    .exchange        (exchange),
    .recip           (recip),
    .select_next     (select_next),
    .select          (select),
    .operand_next    (operand_next),
    .acc_load        (acc_load),
    .acc_init_next   (valid_age[product_age(0) + 1]),
    .alpha           (alpha),
    .result_load     (valid_age[WRITE_AGE-1:WRITE_AGE-4]),
    .result          (res_data)
  );

  rns_crossbar #(
    .LANES (LANES)
  ) u_crossbar (
    .exchange (exchange),
    .select   (select),
    .operand  (operand_next)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_top
    assign top[lane] = exchange[lane][27:16];
  end

  rns_correction #(
    .LANES      (LANES),
    .ALPHA_BITS (ALPHA_BITS)
  ) u_correction (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .enable       (valid_age[8] | valid_age[9]),
    .product_load (valid_age[7]),
    .load         (valid_age[9]),
    .top          (top),
    .recip        (recip),
    .alpha        (alpha)
  );

`ifndef SYNTHESIS
  // The unit's own checks read the scan_en that it is given, so these read
  // the engine's, which shows a unit held open through its test enable.
  assert property (@(posedge u_correction.unit_clk) valid_age[8] !== 1'b0 || valid_age[9] !== 1'b0 || rst !== 1'b0
                   || scan_en !== 1'b0)
    else $error("correction clock edge outside an enable and shift");

  assert property (@(posedge u_correction.product_clk) valid_age[7] !== 1'b0 || rst !== 1'b0 || scan_en !== 1'b0)
    else $error("product stage clock edge outside a load and shift");
`endif

  // ============================================================================
  // Latency check
  // ============================================================================

  // Read times wait in a small queue that only the assertions use. Every result
  // write must come exactly WRITE_AGE cycles after its read, in order.

  logic [15:0]       check_cycle;
  logic [3:0][15:0]  check_times;
  logic [1:0]        check_head;
  logic [1:0]        check_tail;
  logic [2:0]        check_count;
  logic [15:0]       check_age;

  assign check_age = check_cycle - check_times[check_head];

  always_ff @(posedge clk)
    if (rst) begin
      check_cycle <= '0;
      check_times <= '0;
      check_head  <= '0;
      check_tail  <= '0;
      check_count <= '0;
    end else begin
      check_cycle <= check_cycle + 16'd1;
      if (res_reserve) begin
        check_times[check_tail] <= check_cycle;
        check_tail              <= check_tail + 2'd1;
      end
      if (res_write)
        check_head <= check_head + 2'd1;
      check_count <= check_count + 3'(res_reserve) - 3'(res_write);
    end

`ifndef SYNTHESIS
  // Armed by the first reset, so that a random start state is not judged
  bit checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst)
      checks_armed <= 1'b1;
    if (checks_armed && !rst && res_write)
      assert (check_count != 3'd0 && check_age == 16'(WRITE_AGE))
        else $error("result write %0d cycles after its bank read, expected %0d", check_age, WRITE_AGE);
    if (checks_armed && !rst && check_count != 3'd0)
      assert (check_age <= 16'(WRITE_AGE))
        else $error("coefficient older than %0d cycles without a result write", WRITE_AGE);
  end
`endif

endmodule
