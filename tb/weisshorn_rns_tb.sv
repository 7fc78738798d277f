// ============================================================================
// weisshorn_rns_tb.sv  Self-checking testbench of weisshorn_rns
// ============================================================================

`timescale 1ns/1ps

module weisshorn_rns_tb;
  import rns_bench_pkg::*;

  // ==========================================================================
  // Design ports
  // ==========================================================================

  logic         clk_core        = 1'b0;
  logic         clk_fabric      = 1'b0;
  logic         rst_core_n      = 1'b0;
  logic         rst_fabric_n    = 1'b0;
  logic         load_valid      = 1'b0;
  logic         load_ready;
  logic [255:0] load_data       = '0;
  logic         result_valid;
  logic         result_ready    = 1'b0;
  logic [255:0] result_data;
  logic         s_axil_awvalid  = 1'b0;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr   = '0;
  logic [2:0]   s_axil_awprot   = '0;
  logic         s_axil_wvalid   = 1'b0;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata    = '0;
  logic [3:0]   s_axil_wstrb    = '0;
  logic         s_axil_bvalid;
  logic         s_axil_bready   = 1'b0;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid  = 1'b0;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr   = '0;
  logic [2:0]   s_axil_arprot   = '0;
  logic         s_axil_rvalid;
  logic         s_axil_rready   = 1'b0;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         scan_en         = 1'b0;
  logic         test_mode       = 1'b0;
  logic [7:0]   scan_in         = '0;
  logic [7:0]   scan_out;

  weisshorn_rns dut (
    .clk_core       (clk_core),
    .clk_fabric     (clk_fabric),
    .rst_core_n     (rst_core_n),
    .rst_fabric_n   (rst_fabric_n),
    .load_valid     (load_valid),
    .load_ready     (load_ready),
    .load_data      (load_data),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_data    (result_data),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Constants of the register map
  // ==========================================================================

  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_COMMIT = 12'h010;
  localparam logic [11:0] ADDR_QUEUE  = 12'h014;
  localparam logic [11:0] ADDR_STAGE  = 12'h020;

  localparam logic [1:0]  OKAY   = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  localparam int STATUS_CMD_BUSY    = 0;
  localparam int STATUS_CORE_RESET  = 1;
  localparam int STATUS_DROP_CORE   = 2;
  localparam int STATUS_DROP_FABRIC = 3;
  localparam int STATUS_ENGINE_BUSY = 4;
  localparam int STATUS_RESULT_STALL = 5;

  localparam real FABRIC_PERIOD_NS    = 1.887;
  localparam int  QUEUE_DEPTH         = 4;
  localparam int  CUT_SWEEP_CYCLES    = 15;
  localparam int  MAX_ERRORS_SHOWN    = 12;

  // ==========================================================================
  // Run options and bookkeeping
  // ==========================================================================

  string   test_name        = "directed";
  int      seed             = 1;
  real     core_period_ns   = 0.943;
  real     fabric_phase_ns  = 0.5;
  Random   rng;

  int      lanes            = 0;
  int      sets             = 0;
  int      words            = 0;

  int      error_count      = 0;
  string   first_error      = "";
  string   phase_name       = "start";
  real     slowdown         = 1.0;
  real     reset_min_ns     = 6.7;
  real     reset_floor_ns   = 5.7;
  int      tiles_checked    = 0;
  int      beats_checked    = 0;
  bit      judging          = 1'b1;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  int      core_edges       = 0;
  int      fabric_edges     = 0;
  realtime core_rise_ns     = 0.0;
  realtime fabric_rise_ns   = 0.0;

  // Times of the last core edges. The simulator rounds each half period to
  // its time step, so an edge's time is kept rather than computed.
  localparam int CORE_EDGES_KEPT = 1024;
  realtime core_edge_ns[CORE_EDGES_KEPT];

  task automatic run_core_clock();
    int  total_ps = int'(core_period_ns * 1000.0 + 0.5);
    real high_ns  = real'(total_ps / 2) / 1000.0;
    real low_ns   = real'(total_ps - total_ps / 2) / 1000.0;
    #(low_ns);
    forever begin
      core_edges   = core_edges + 1;
      core_rise_ns = $realtime;
      core_edge_ns[core_edges % CORE_EDGES_KEPT] = $realtime;
      clk_core     = 1'b1;
      #(high_ns);
      clk_core     = 1'b0;
      #(low_ns);
    end
  endtask

  task automatic run_fabric_clock();
    int  total_ps = int'(FABRIC_PERIOD_NS * 1000.0 + 0.5);
    real high_ns  = real'(total_ps / 2) / 1000.0;
    real low_ns   = real'(total_ps - total_ps / 2) / 1000.0;
    #(fabric_phase_ns);
    forever begin
      fabric_edges   = fabric_edges + 1;
      fabric_rise_ns = $realtime;
      clk_fabric     = 1'b1;
      #(high_ns);
      clk_fabric     = 1'b0;
      #(low_ns);
    end
  endtask

  // ==========================================================================
  // Reset synchronizers as the specification describes them
  // ==========================================================================

  // Two flops on the pin level in each domain. Bit 1 is the level that the
  // domain acts on at the next edge.
  logic [1:0] core_rst_in_core     = 2'b00;
  logic [1:0] fabric_rst_in_core   = 2'b00;
  logic [1:0] core_rst_in_fabric   = 2'b00;
  logic [1:0] fabric_rst_in_fabric = 2'b00;

  always @(posedge clk_core) begin
    core_rst_in_core   <= {core_rst_in_core[0], rst_core_n};
    fabric_rst_in_core <= {fabric_rst_in_core[0], rst_fabric_n};
  end

  always @(posedge clk_fabric) begin
    core_rst_in_fabric   <= {core_rst_in_fabric[0], rst_core_n};
    fabric_rst_in_fabric <= {fabric_rst_in_fabric[0], rst_fabric_n};
  end

  // ==========================================================================
  // Errors and verdict
  // ==========================================================================

  function automatic void fail(string message);
    error_count++;
    if (first_error == "")
      first_error = message;
    if (error_count <= MAX_ERRORS_SHOWN)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    $display("tiles checked %0d, result beats checked %0d, errors %0d", tiles_checked, beats_checked, error_count);
    if (error_count != 0) begin
      $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
      $error("%s", first_error);
    end
    else
      $display("BENCH PASS");
    $finish;
  endtask

  function automatic void phase(string name);
    phase_name = name;
    $display("%0.3f us: %s", $realtime / 1000.0, name);
  endfunction

  task automatic stop_on_errors();
    if (error_count > MAX_ERRORS_SHOWN) begin
      $display("stopped after %0d errors", error_count);
      finish_run();
    end
  endtask

  // ==========================================================================
  // Reference vectors
  // ==========================================================================

  localparam int MAX_FILE_ROWS  = 16 * MAX_WORDS;
  localparam int MAX_FILE_TILES = 32;

  logic [31:0] file_meta  [0:2];
  beat_t       file_rows  [0:MAX_FILE_ROWS-1];
  beat_t       file_beats [0:MAX_FILE_TILES*COEFFS-1];
  beat_t       file_expect[0:MAX_FILE_TILES*COEFFS-1];
  logic [7:0]  file_set_of[0:MAX_FILE_TILES-1];
  int          file_sets  = 0;
  int          file_tiles = 0;
  int          prime_k[$];

  // ==========================================================================
  // Tiles, jobs and the constant bank as the bench expects them
  // ==========================================================================

  class Tile;
    string name;
    beat_t beats[COEFFS];
    int    file_index = -1;
    int    loaded_edge = 0;
    bit    has_truth  = 0;
    beat_t truth[COEFFS];
  endclass

  class Job;
    int    number;
    int    set;
    beat_t rows[MAX_WORDS];
    beat_t options[MAX_WORDS][$];
    int    option_row[MAX_WORDS];
    Tile   tile;
    bit    paired      = 0;
    bit    deferred    = 0;
    beat_t expected[COEFFS];
    beat_t received[COEFFS];
    int    count       = 0;
    int    last_edge   = 0;
    realtime last_ns   = 0.0;
  endclass

  beat_t bank[BANK_ROWS];
  beat_t bank_options[BANK_ROWS][$];
  bit    bank_known[BANK_ROWS];
  logic [31:0] stage[8];

  Job    jobs[$];
  Job    finished_jobs[$];
  Tile   loaded_tiles[$];
  int    jobs_queued      = 0;
  int    tiles_made       = 0;

  function automatic void clear_bank_model();
    for (int row = 0; row < BANK_ROWS; row++) begin
      bank[row] = '0;
      bank_options[row].delete();
      bank_known[row] = 0;
    end
  endfunction

  function automatic void clear_stage_model();
    for (int slot = 0; slot < 8; slot++)
      stage[slot] = '0;
  endfunction

  function automatic beat_t stage_beat();
    beat_t value = '0;
    for (int slot = 0; slot < lanes; slot++)
      value[32*slot +: 32] = stage[slot];
    return value;
  endfunction

  function automatic bit set_known(int set);
    for (int w = 0; w < words; w++)
      if (!bank_known[set * words + w])
        return 0;
    return 1;
  endfunction

  function automatic Job new_job(int set);
    Job job = new();
    job.number = jobs_queued++;
    job.set = set;
    for (int w = 0; w < MAX_WORDS; w++) begin
      job.rows[w] = '0;
      job.option_row[w] = -1;
      if (w < words) begin
        job.rows[w] = bank[set * words + w];
        job.option_row[w] = set * words + w;
        for (int n = 0; n < bank_options[set * words + w].size(); n++)
          job.options[w].push_back(bank_options[set * words + w][n]);
        if (job.options[w].size() != 0)
          job.deferred = 1;
        foreach (suspect_rows[n])
          if (suspect_rows[n] == set * words + w)
            job.deferred = 1;
      end
    end
    return job;
  endfunction

  // Expected results of a tile on one choice of rows
  function automatic void compute_expected(Job job, beat_t rows[MAX_WORDS]);
    int alpha;
    bit from_file = 0;
    if (job.tile.file_index >= 0) begin
      from_file = 1;
      for (int w = 0; w < words; w++)
        if (rows[w] !== file_rows[int'(file_set_of[job.tile.file_index]) * words + w])
          from_file = 0;
    end
    for (int n = 0; n < COEFFS; n++) begin
      if (from_file)
        job.expected[n] = file_expect[job.tile.file_index * COEFFS + n];
      else
        job.expected[n] = extend(lanes, rows, job.tile.beats[n], alpha);
    end
  endfunction

  function automatic string job_name(Job job);
    return $sformatf("tile %s (queue write %0d, set %0d)", job.paired ? job.tile.name : "?", job.number, job.set);
  endfunction

  // One result beat against one expected beat, lane by lane
  function automatic int compare_beat(Job job, int n, beat_t expected, beat_t got, bit report);
    int wrong = 0;
    for (int slot = 0; slot < 8; slot++)
      if (got[32*slot +: 32] !== expected[32*slot +: 32]) begin
        wrong++;
        if (report)
          fail($sformatf("%s coefficient %0d lane %0d: expected %08h got %08h", job_name(job), n, slot,
                         expected[32*slot +: 32], got[32*slot +: 32]));
      end
    return wrong;
  endfunction

  // Rows whose other value would mean that a cut commit was handled against
  // its flags, kept to name the fault when a probe tile shows one
  int    suspect_rows[$];
  beat_t suspect_values[$];
  string suspect_notes[$];

  function automatic void forget_suspects(int row);
    for (int n = suspect_rows.size() - 1; n >= 0; n--)
      if (suspect_rows[n] == row) begin
        suspect_rows.delete(n);
        suspect_values.delete(n);
        suspect_notes.delete(n);
      end
  endfunction

  // The choice of rows that explains every beat of a job, or -1
  function automatic int search_rows(Job job, output beat_t found[MAX_WORDS], output int combos);
    int open[$];
    int code;
    bit good;

    combos = 1;
    for (int w = 0; w < words; w++)
      if (job.options[w].size() != 0) begin
        open.push_back(w);
        combos = combos * (job.options[w].size() + 1);
      end

    for (int combo = 0; combo < combos; combo++) begin
      code = combo;
      found = job.rows;
      foreach (open[n]) begin
        int pick = code % (job.options[open[n]].size() + 1);
        code = code / (job.options[open[n]].size() + 1);
        if (pick != 0)
          found[open[n]] = job.options[open[n]][pick - 1];
      end
      compute_expected(job, found);
      good = 1;
      for (int n = 0; n < COEFFS && good; n++)
        if (job.received[n] !== job.expected[n])
          good = 0;
      if (good)
        return combo;
    end
    return -1;
  endfunction

  // A job with uncertain rows is judged once all its beats are in: the
  // choice of rows that explains every beat is taken and written back.
  function automatic void settle_deferred(Job job);
    beat_t rows[MAX_WORDS];
    int    combos;
    int    matched;
    int    row;

    matched = search_rows(job, rows, combos);
    if (matched >= 0)
      $display("%s settled its uncertain rows on choice %0d of %0d", job_name(job), matched, combos);
    else begin
      fail($sformatf("%s: no choice among %0d row contents explains its results (old or newly committed rows)",
                     job_name(job), combos));
      foreach (suspect_rows[n])
        if (suspect_rows[n] / words == job.set)
          job.options[suspect_rows[n] % words].push_back(suspect_values[n]);
      matched = search_rows(job, rows, combos);
      if (matched >= 0) begin
        foreach (suspect_rows[n])
          if (suspect_rows[n] / words == job.set && rows[suspect_rows[n] % words] === suspect_values[n])
            fail($sformatf("%s: row %0d shows that a %s", job_name(job), suspect_rows[n], suspect_notes[n]));
      end
      else begin
        compute_expected(job, job.rows);
        for (int n = 0; n < COEFFS; n++)
          if (compare_beat(job, n, job.expected[n], job.received[n], 0) != 0) begin
            void'(compare_beat(job, n, job.expected[n], job.received[n], 1));
            break;
          end
        return;
      end
    end

    for (int w = 0; w < words; w++)
      if (job.options[w].size() != 0) begin
        row = job.option_row[w];
        bank[row] = rows[w];
        bank_options[row].delete();
      end
    for (int n = suspect_rows.size() - 1; n >= 0; n--)
      if (suspect_rows[n] / words == job.set) begin
        suspect_rows.delete(n);
        suspect_values.delete(n);
        suspect_notes.delete(n);
      end
  endfunction

  // ==========================================================================
  // Load stream
  // ==========================================================================

  Tile  load_plan[$];
  Tile  load_tile       = null;
  bit   load_active     = 0;
  int   load_index      = 0;
  int   load_gap_pct    = 0;
  bit   load_pause      = 0;
  int   first_load_edge_after_reset = 0;
  int   buffers_held    = 0;

  always @(posedge clk_core) begin
    // load_ready may be low outside reset only while both buffers hold
    // tiles; a tile whose last result has left was read out before that
    if (judging && core_edges > 2 && core_rst_in_core[1] && !load_ready && buffers_held < 2)
      fail($sformatf("load_ready low with %0d buffers holding tiles", buffers_held));

    if (load_valid && load_ready) begin
      if (first_load_edge_after_reset == 0)
        first_load_edge_after_reset = core_edges;
      load_index++;
      if (load_index == COEFFS) begin
        load_tile.loaded_edge = core_edges;
        loaded_tiles.push_back(load_tile);
        buffers_held++;
        load_active = 0;
        load_index = 0;
      end
    end

    // a core reset drops the partial tile and every full buffer
    if (!core_rst_in_core[1] && core_edges > 2) begin
      load_index = 0;
      loaded_tiles.delete();
      buffers_held = 0;
    end

    if (!load_active && load_plan.size() != 0 && !load_pause) begin
      load_tile = load_plan.pop_front();
      load_active = 1;
      load_index = 0;
    end

    // a beat offered stays offered until taken
    if (load_active && ((load_valid && !load_ready) || (!load_pause && !(load_gap_pct != 0 && rng.chance(load_gap_pct))))) begin
      load_valid <= 1'b1;
      load_data  <= load_tile.beats[load_index];
    end
    else begin
      load_valid <= 1'b0;
      load_data  <= rng.beat();
    end
  end

  // ==========================================================================
  // RESULT_STALL as the specification describes it
  // ==========================================================================

  // The clear toggle of the fabric domain, its two-flop copy and edge
  // detector in the core domain, and the flag. The bench also runs in
  // two-state simulation, so each value carries a known bit, cleared while
  // the bench is not judging and set by the reset that defines the value.
  bit      clear_toggle_model  = 0;
  bit      clear_toggle_known  = 0;
  bit      clear_seen_model    = 0;
  bit      clear_seen_known    = 0;
  bit      clear_first_model   = 0;
  bit      clear_first_known   = 0;
  bit      clear_last_model    = 0;
  bit      clear_last_known    = 0;
  bit      stall_model         = 0;
  bit      stall_known         = 0;
  bit      clear_pulse_now;
  bit      clear_pulse_next;
  bit      clear_pulse_known;

  // acting at this core edge, and at the next one
  assign clear_pulse_now   = (clear_seen_model ^ clear_last_model) && fabric_rst_in_core[1];
  assign clear_pulse_known = (clear_seen_known && clear_last_known) || !fabric_rst_in_core[1];
  assign clear_pulse_next  = clear_first_model ^ (clear_seen_model && fabric_rst_in_core[1]);

  // Writes of STATUS with bit 5 set, seen on the port. A STATUS write is
  // never held, so it takes effect at the edge that completes it.
  logic [11:0] snoop_address;
  logic [31:0] snoop_data;
  bit          snoop_address_held = 0;
  bit          snoop_data_held    = 0;
  int          stall_clears       = 0;
  int          stall_clear_edge   = 0;

  always @(posedge clk_fabric) begin
    if (s_axil_awvalid && s_axil_awready) begin
      snoop_address = s_axil_awaddr;
      snoop_address_held = 1;
    end
    if (s_axil_wvalid && s_axil_wready) begin
      snoop_data = s_axil_wdata;
      snoop_data_held = 1;
    end
    if (fabric_edges > 2 && !fabric_rst_in_fabric[1]) begin
      snoop_address_held = 0;
      snoop_data_held = 0;
      clear_toggle_model <= 1'b0;
      clear_toggle_known <= 1'b1;
    end
    else if (snoop_address_held && snoop_data_held) begin
      if (snoop_address[11:2] == ADDR_STATUS[11:2] && snoop_data[STATUS_RESULT_STALL]) begin
        clear_toggle_model <= !clear_toggle_model;
        stall_clears++;
        stall_clear_edge = fabric_edges;
      end
      snoop_address_held = 0;
      snoop_data_held = 0;
    end
    if (!judging)
      clear_toggle_known <= 1'b0;
  end

  // Changes of the flag, kept for the reads that follow
  localparam int STALL_HISTORY = 64;
  realtime stall_history_ns[$] = '{0.0};
  bit      stall_history[$]    = '{1'b0};
  bit      stall_history_known[$] = '{1'b0};

  always @(posedge clk_core) begin
    bit next_value;
    bit next_known;

    clear_first_model <= clear_toggle_model;
    clear_first_known <= clear_toggle_known;
    clear_seen_model  <= clear_first_model;
    clear_seen_known  <= clear_first_known;
    clear_last_model  <= clear_seen_model && fabric_rst_in_core[1];
    clear_last_known  <= clear_seen_known || !fabric_rst_in_core[1];

    // a stall in the cycle of a clear wins
    next_value = stall_model;
    next_known = stall_known;
    if (!core_rst_in_core[1]) begin
      next_value = 1'b0;
      next_known = 1'b1;
    end
    else if (result_valid === 1'b1 && result_ready === 1'b0) begin
      next_value = 1'b1;
      next_known = 1'b1;
    end
    else if (!clear_pulse_known) begin
      next_known = stall_known && !stall_model;
    end
    else if (clear_pulse_now)
      next_value = 1'b0;
    if (!judging || core_edges <= 2)
      next_known = 1'b0;

    if (next_value != stall_model || next_known != stall_known) begin
      stall_history_ns.push_back($realtime);
      stall_history.push_back(next_value);
      stall_history_known.push_back(next_known);
      if (stall_history.size() > STALL_HISTORY) begin
        void'(stall_history_ns.pop_front());
        void'(stall_history.pop_front());
        void'(stall_history_known.pop_front());
      end
    end
    stall_model <= next_value;
    stall_known <= next_known;
  end

  // A STATUS read returns the flag as it was two to three fabric cycles
  // before its AR transfer, and 0 in bits 31:6.
  function automatic void check_status_read(logic [31:0] status, realtime ar_ns);
    realtime earliest = ar_ns - 3.0 * FABRIC_PERIOD_NS;
    realtime latest   = ar_ns - 2.0 * FABRIC_PERIOD_NS;
    bit      known = 0;
    bit      may_be[2] = '{0, 0};

    if (status[31:6] !== '0)
      fail($sformatf("STATUS reads %08h, bits 31:6 are not 0", status));
    if (stall_history_ns.size() == 0 || stall_history_ns[0] > earliest)
      return;
    foreach (stall_history_ns[n])
      if (stall_history_ns[n] <= earliest) begin
        known = stall_history_known[n];
        may_be = '{0, 0};
        may_be[stall_history[n]] = 1;
      end
      else if (stall_history_ns[n] <= latest) begin
        known = known && stall_history_known[n];
        may_be[stall_history[n]] = 1;
      end
    if (known && status[STATUS_RESULT_STALL] !== 1'bx && !may_be[status[STATUS_RESULT_STALL]])
      fail($sformatf("STATUS read taken at %0.3f ns shows RESULT_STALL %b, but the flag was %0d from %0.3f to %0.3f ns",
                     ar_ns, status[STATUS_RESULT_STALL], may_be[1], earliest, latest));
  endfunction

  // Fabric edges from the edge that takes a write of 1 to the AR transfer
  // of the first read that must show the clear: three core edges, a fabric
  // edge after them, and two more through the synchronizer
  function automatic int clear_read_edges();
    return int'($floor((3.0 * core_period_ns + 0.01) / FABRIC_PERIOD_NS)) + 3;
  endfunction

  // ==========================================================================
  // Result stream
  // ==========================================================================

  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_LOW, READY_ONE_STALL} ready_mode_t;

  ready_mode_t ready_mode      = READY_ALWAYS;
  int          ready_pct       = 50;
  int          result_edges[$];
  int          first_valid_edge = 0;
  logic        last_result_valid = 1'b0;
  beat_t       last_result_data  = '0;
  bit          last_result_taken = 1'b1;
  bit          last_core_running = 1'b0;

  // One stalled cycle (READY_ONE_STALL), or result_ready raised at the core
  // edge before a clear of RESULT_STALL acts (1) or at that edge (2)
  realtime     stall_edge_ns     = 0.0;
  int          release_on_clear  = 0;
  bit          stall_at_clear    = 0;

  always @(posedge clk_core) begin
    Job job;
    int n;

    if (judging && core_edges > 2 && core_rst_in_core[1] && result_valid && first_valid_edge == 0)
      first_valid_edge = core_edges;

    // held valid and stable data until taken
    if (judging && core_rst_in_core[1] && last_core_running && last_result_valid && !last_result_taken) begin
      if (!result_valid)
        fail("result_valid fell before the beat was taken");
      else if (result_data !== last_result_data)
        fail("result_data changed while result_valid waited for result_ready");
    end
    last_result_valid <= result_valid;
    last_result_data  <= result_data;
    last_result_taken <= result_ready;
    last_core_running <= core_edges > 2 && core_rst_in_core[1];

    if (judging && result_valid && result_ready && core_edges > 2) begin
      result_edges.push_back(core_edges);
      beats_checked++;
      if (jobs.size() == 0)
        fail($sformatf("result beat %064h with no tile queued", result_data));
      else begin
        job = jobs[0];
        if (!job.paired) begin
          if (loaded_tiles.size() == 0) begin
            fail($sformatf("%s: results before its tile buffer was loaded", job_name(job)));
            job.tile = new();
            job.tile.name = "missing";
          end
          else
            job.tile = loaded_tiles.pop_front();
          job.paired = 1;
          if (!job.deferred)
            compute_expected(job, job.rows);
        end
        n = job.count;
        job.received[n] = result_data;
        if (!job.deferred) begin
          if (compare_beat(job, n, job.expected[n], result_data, 1) == 0 && job.tile.has_truth)
            if (result_data !== job.tile.truth[n])
              fail($sformatf("%s coefficient %0d: result %064h is not x mod p (%064h)", job_name(job), n,
                             result_data, job.tile.truth[n]));
        end
        job.count++;
        if (job.count == COEFFS) begin
          job.last_edge = core_edges;
          job.last_ns = $realtime;
          if (job.deferred)
            settle_deferred(job);
          tiles_checked++;
          buffers_held--;
          finished_jobs.push_back(job);
          void'(jobs.pop_front());
        end
      end
    end

    // a core reset drops every queued tile and every result in flight
    if (!core_rst_in_core[1] && core_edges > 2)
      jobs.delete();
    stop_on_errors();

    if (ready_mode == READY_ONE_STALL && result_valid && !result_ready && core_rst_in_core[1]) begin
      stall_edge_ns = $realtime;
      ready_mode = READY_ALWAYS;
    end
    if ((release_on_clear == 1 && clear_pulse_next) || (release_on_clear == 2 && clear_pulse_now)) begin
      stall_at_clear = result_valid && !result_ready;
      release_on_clear = 0;
      ready_mode = READY_ALWAYS;
    end

    case (ready_mode)
      READY_ALWAYS: result_ready <= 1'b1;
      READY_RANDOM: result_ready <= rng.chance(ready_pct);
      default:      result_ready <= 1'b0;
    endcase
  end

  // ==========================================================================
  // Ports while a domain is in reset
  // ==========================================================================

  // unused result bits are driven 0 in every cycle
  function automatic beat_t unused_result_bits();
    beat_t mask = '1;
    for (int slot = 0; slot < lanes; slot++)
      mask[32*slot +: 28] = '0;
    return mask;
  endfunction

  always @(posedge clk_core) begin
    if (judging && core_edges > 2 && lanes != 0 && (result_data & unused_result_bits()) !== '0)
      fail($sformatf("result_data %064h has bits set outside the residues of the %0d lanes", result_data, lanes));
    if (judging && core_edges > 2 && !core_rst_in_core[1]) begin
      if (load_ready !== 1'b0)
        fail("load_ready is not low while the core domain is in reset");
      if (result_valid !== 1'b0)
        fail("result_valid is not low while the core domain is in reset");
    end
  end

  logic       last_bvalid = 1'b0;
  logic [1:0] last_bresp  = '0;
  logic       last_bready = 1'b0;
  logic       last_rvalid = 1'b0;
  logic [31:0] last_rdata = '0;
  logic [1:0] last_rresp  = '0;
  logic       last_rready = 1'b0;
  bit         last_fabric_running = 1'b0;

  always @(posedge clk_fabric) begin
    if (judging && fabric_edges > 2 && !fabric_rst_in_fabric[1]) begin
      if ({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, s_axil_bresp, s_axil_rresp,
           s_axil_rdata} !== '0)
        fail("an AXI4-Lite output is not low while the fabric domain is in reset");
    end
    else if (judging && fabric_edges > 2 && !core_rst_in_fabric[1]) begin
      if ({s_axil_awready, s_axil_wready, s_axil_arready} !== 3'b0)
        fail("AWREADY, WREADY or ARREADY is not low while the core domain is in reset");
    end

    // responses stay valid and stable until taken
    if (judging && fabric_edges > 3 && fabric_rst_in_fabric[1] && last_fabric_running) begin
      if (last_bvalid && !last_bready && (!s_axil_bvalid || s_axil_bresp !== last_bresp))
        fail("BVALID fell or BRESP changed before the response was taken");
      if (last_rvalid && !last_rready && (!s_axil_rvalid || s_axil_rdata !== last_rdata || s_axil_rresp !== last_rresp))
        fail("RVALID fell or RDATA changed before the response was taken");
    end
    last_bvalid <= s_axil_bvalid;
    last_bresp  <= s_axil_bresp;
    last_bready <= s_axil_bready;
    last_rvalid <= s_axil_rvalid;
    last_rdata  <= s_axil_rdata;
    last_rresp  <= s_axil_rresp;
    last_rready <= s_axil_rready;
    last_fabric_running <= fabric_edges > 2 && fabric_rst_in_fabric[1];

    // staging registers are cleared by a fabric reset
    if (fabric_edges > 2 && !fabric_rst_in_fabric[1])
      clear_stage_model();
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  bit  axi_skew       = 0;
  int  aw_delay       = -1;
  int  w_delay        = -1;
  bit  axi_hold_in_reset = 0;
  bit  write_accepted = 0;
  int  write_accept_edge = 0;
  realtime write_accept_ns = 0.0;
  int  write_aw_edge  = 0;
  int  write_w_edge   = 0;
  realtime write_b_ns = 0.0;
  int  read_ar_edge   = 0;
  realtime read_ar_ns = 0.0;
  int  axi_timeout    = 10000;

  // Model of a write that the design answered OKAY. Commands take effect in
  // the order of their writes, and a held write is answered only once it
  // has taken effect, so the model applies each write at its response.
  function automatic void write_taken(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [11:0] register = {address[11:2], 2'b00};
    int          slot;
    int          set;
    int          word;
    if (register >= ADDR_STAGE && register < ADDR_STAGE + 32) begin
      slot = int'((register - ADDR_STAGE) >> 2);
      if (slot < lanes)
        for (int b = 0; b < 4; b++)
          if (strobe[b])
            stage[slot][8*b +: 8] = data[8*b +: 8];
    end
    else if (register == ADDR_COMMIT) begin
      word = int'(data[3:0]);
      set = int'(data[10:8]);
      if (word < words && set < sets) begin
        bank[set * words + word] = stage_beat();
        bank_options[set * words + word].delete();
        forget_suspects(set * words + word);
        bank_known[set * words + word] = 1;
      end
    end
    else if (register == ADDR_QUEUE) begin
      set = int'(data[2:0]);
      if (set < sets)
        jobs.push_back(new_job(set));
    end
  endfunction

  // The master drives its outputs a little after each rising edge of
  // clk_fabric and samples at the edge. A simulator may let a process woken
  // by an edge update signals before the design samples them, so a drive at
  // the edge itself would race.
  localparam real DRIVE_NS = 0.2;

  // The master belongs to the fabric domain, so a fabric reset pulse ends
  // its transfer, and it starts none while the pin is low, unless a test
  // holds it to see the port wake up.
  int fabric_resets = 0;

  always @(negedge rst_fabric_n)
    fabric_resets++;

  function automatic bit master_reset(int resets_at_start);
    return fabric_resets != resets_at_start && !axi_hold_in_reset;
  endfunction

  task automatic write_transfer(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                output logic [1:0] response, output bit aborted);
    int  aw_wait = 0;
    int  w_wait  = 0;
    int  b_wait  = 0;
    int  resets_at_start;
    bit  aw_done = 0;
    bit  w_done  = 0;
    int  cycle   = 0;

    if (axi_skew) begin
      aw_wait = rng.chance(50) ? 0 : rng.range(0, 3);
      w_wait  = rng.chance(50) ? 0 : rng.range(0, 3);
      b_wait  = rng.chance(60) ? 0 : rng.range(1, 4);
    end
    if (aw_delay >= 0)
      aw_wait = aw_delay;
    if (w_delay >= 0)
      w_wait = w_delay;
    response = 2'bxx;
    aborted = 0;
    write_accepted = 0;
    if (!rst_fabric_n && !axi_hold_in_reset) begin
      aborted = 1;
      return;
    end
    resets_at_start = fabric_resets;
    @(posedge clk_fabric);
    #(DRIVE_NS);

    while (!(aw_done && w_done)) begin
      if (!aw_done && cycle == aw_wait) begin
        s_axil_awvalid = 1'b1;
        s_axil_awaddr  = address;
        s_axil_awprot  = 3'(rng.range(0, 7));
      end
      if (!w_done && cycle == w_wait) begin
        s_axil_wvalid = 1'b1;
        s_axil_wdata  = data;
        s_axil_wstrb  = strobe;
      end
      @(posedge clk_fabric);
      if (s_axil_awvalid && s_axil_awready) begin
        aw_done = 1;
        write_aw_edge = fabric_edges;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        w_done = 1;
        write_w_edge = fabric_edges;
      end
      if (aw_done && w_done) begin
        write_accept_edge = fabric_edges;
        write_accept_ns = $realtime;
        write_accepted = 1;
      end
      #(DRIVE_NS);
      if (aw_done)
        s_axil_awvalid = 1'b0;
      if (w_done)
        s_axil_wvalid = 1'b0;
      if (!(aw_done && w_done) && master_reset(resets_at_start)) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid  = 1'b0;
        aborted = 1;
        return;
      end
      cycle++;
      if (cycle > axi_timeout) begin
        fail($sformatf("write to %03h not taken after %0d fabric cycles", address, axi_timeout));
        finish_run();
      end
    end

    cycle = 0;
    forever begin
      if (cycle == b_wait)
        s_axil_bready = 1'b1;
      @(posedge clk_fabric);
      if (s_axil_bvalid && s_axil_bready) begin
        response = s_axil_bresp;
        write_b_ns = $realtime;
        if (response === OKAY)
          write_taken(address, data, strobe);
        #(DRIVE_NS);
        s_axil_bready = 1'b0;
        return;
      end
      #(DRIVE_NS);
      if (master_reset(resets_at_start)) begin
        s_axil_bready = 1'b0;
        aborted = 1;
        return;
      end
      cycle++;
      if (cycle > axi_timeout) begin
        fail($sformatf("no write response from %03h after %0d fabric cycles", address, cycle));
        finish_run();
      end
    end
  endtask

  task automatic read_transfer(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                               output bit aborted);
    int  ar_wait = 0;
    int  r_wait  = 0;
    int  cycle   = 0;
    int  resets_at_start = fabric_resets;

    if (axi_skew) begin
      ar_wait = rng.chance(60) ? 0 : rng.range(1, 3);
      r_wait  = rng.chance(60) ? 0 : rng.range(1, 4);
    end
    data = 'x;
    response = 2'bxx;
    aborted = 0;
    if (!rst_fabric_n && !axi_hold_in_reset) begin
      aborted = 1;
      return;
    end
    @(posedge clk_fabric);
    #(DRIVE_NS);

    forever begin
      if (cycle == ar_wait) begin
        s_axil_arvalid = 1'b1;
        s_axil_araddr  = address;
        s_axil_arprot  = 3'(rng.range(0, 7));
      end
      @(posedge clk_fabric);
      if (s_axil_arvalid && s_axil_arready) begin
        read_ar_edge = fabric_edges;
        read_ar_ns = $realtime;
        #(DRIVE_NS);
        s_axil_arvalid = 1'b0;
        break;
      end
      #(DRIVE_NS);
      if (master_reset(resets_at_start)) begin
        s_axil_arvalid = 1'b0;
        aborted = 1;
        return;
      end
      cycle++;
      if (cycle > axi_timeout) begin
        fail($sformatf("read of %03h not taken after %0d fabric cycles", address, axi_timeout));
        finish_run();
      end
    end

    cycle = 0;
    forever begin
      if (cycle == r_wait)
        s_axil_rready = 1'b1;
      @(posedge clk_fabric);
      if (s_axil_rvalid && s_axil_rready) begin
        data = s_axil_rdata;
        response = s_axil_rresp;
        if (address[11:2] == ADDR_STATUS[11:2] && response === OKAY)
          check_status_read(data, read_ar_ns);
        #(DRIVE_NS);
        s_axil_rready = 1'b0;
        return;
      end
      #(DRIVE_NS);
      if (master_reset(resets_at_start)) begin
        s_axil_rready = 1'b0;
        aborted = 1;
        return;
      end
      cycle++;
      if (cycle > axi_timeout) begin
        fail($sformatf("no read data from %03h after %0d fabric cycles", address, cycle));
        finish_run();
      end
    end
  endtask

  // One process each drives the write and the read channels. Callers hand
  // them a request and wait, which keeps the transfer code in one place.
  logic [11:0] write_address  = '0;
  logic [31:0] write_data     = '0;
  logic [3:0]  write_strobe   = '0;
  logic [1:0]  write_response = '0;
  bit          write_aborted  = 0;
  bit          write_pending  = 0;
  logic [11:0] read_address   = '0;
  logic [31:0] read_data      = '0;
  logic [1:0]  read_response  = '0;
  bit          read_aborted   = 0;
  bit          read_pending   = 0;

  initial begin : write_channel
    forever begin
      wait (write_pending);
      write_transfer(write_address, write_data, write_strobe, write_response, write_aborted);
      write_pending = 0;
    end
  end

  initial begin : read_channel
    forever begin
      wait (read_pending);
      read_transfer(read_address, read_data, read_response, read_aborted);
      read_pending = 0;
    end
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit aborted);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_pending = 1;
    wait (!write_pending);
    response = write_response;
    aborted = write_aborted;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit aborted);
    read_address = address;
    read_pending = 1;
    wait (!read_pending);
    data = read_data;
    response = read_response;
    aborted = read_aborted;
  endtask

  // ==========================================================================
  // Register access with checks
  // ==========================================================================

  task automatic write_expect(logic [11:0] address, logic [31:0] data, logic [1:0] expected);
    logic [1:0] response;
    bit         aborted;
    axi_write(address, data, 4'hF, response, aborted);
    if (aborted)
      fail($sformatf("write to %03h lost without a fabric reset", address));
    else if (response !== expected)
      fail($sformatf("write %08h to %03h: response %0d, expected %0d", data, address, response, expected));
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] expected, logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0]  response;
    bit          aborted;
    axi_read(address, data, response, aborted);
    if (aborted)
      fail($sformatf("read of %03h lost without a fabric reset", address));
    else if (data !== expected || response !== expected_response)
      fail($sformatf("read of %03h: %08h response %0d, expected %08h response %0d", address, data, response,
                     expected, expected_response));
  endtask

  task automatic read_status(output logic [31:0] status);
    logic [1:0] response;
    bit         aborted;
    axi_read(ADDR_STATUS, status, response, aborted);
    if (aborted || response !== OKAY)
      fail($sformatf("STATUS read failed (response %0d)", response));
  endtask

  task automatic stage_write(int slot, logic [31:0] value);
    write_expect(ADDR_STAGE + 12'(4 * slot), value, OKAY);
  endtask

  // COMMIT and QUEUE ignore the strobes and the unused bits
  task automatic command_write(logic [11:0] address, logic [31:0] data);
    logic [1:0] response;
    bit         aborted;
    logic [3:0] strobe = axi_skew ? 4'(rng.range(0, 15)) : 4'hF;
    axi_write(address, data, strobe, response, aborted);
    if (aborted || response !== OKAY)
      fail($sformatf("command %08h to %03h: response %0d", data, address, response));
  endtask

  task automatic commit(int set, int word);
    logic [31:0] junk = axi_skew ? rng.bits32() & 32'hFFFF_F8F0 : 32'h0;
    command_write(ADDR_COMMIT, junk | {21'd0, 3'(set), 4'd0, 4'(word)});
  endtask

  task automatic queue_tile(int set);
    if (!set_known(set))
      fail($sformatf("bench fault: tile queued on set %0d before all its rows were committed", set));
    command_write(ADDR_QUEUE, (axi_skew ? rng.bits32() & 32'hFFFF_FFF8 : 32'h0) | 32'(set));
  endtask

  // Stage and commit every row of a set; slots that already hold the
  // value are not written again.
  task automatic install_rows(int set, beat_t rows[MAX_WORDS]);
    for (int w = 0; w < words; w++) begin
      for (int slot = 0; slot < lanes; slot++)
        if (stage[slot] !== rows[w][32*slot +: 32])
          stage_write(slot, rows[w][32*slot +: 32]);
      commit(set, w);
    end
  endtask

  task automatic install_file_set(int file_set, int set);
    beat_t rows[MAX_WORDS];
    for (int w = 0; w < MAX_WORDS; w++)
      rows[w] = w < words ? file_rows[file_set * words + w] : '0;
    install_rows(set, rows);
  endtask

  task automatic install_random_set(int set, output ConstantSet made);
    made = random_set(lanes, prime_k, rng);
    install_rows(set, made.rows);
  endtask

  task automatic wait_status_clear(int bit_index, int limit);
    logic [31:0] status;
    for (int tries = 0; tries < limit; tries++) begin
      read_status(status);
      if (!status[bit_index])
        return;
    end
    fail($sformatf("STATUS bit %0d still set after %0d reads", bit_index, limit));
  endtask

  // ==========================================================================
  // Tiles made by the bench
  // ==========================================================================

  function automatic Tile file_tile(int index);
    Tile tile = new();
    tile.name = $sformatf("file %0d", index);
    tile.file_index = index;
    for (int n = 0; n < COEFFS; n++)
      tile.beats[n] = file_beats[index * COEFFS + n];
    return tile;
  endfunction

  // random 28-bit residues, with junk in the ignored bits and slots
  function automatic Tile random_tile();
    Tile tile = new();
    beat_t junk;
    tile.name = $sformatf("random %0d", tiles_made++);
    for (int n = 0; n < COEFFS; n++) begin
      junk = rng.beat();
      tile.beats[n] = rng.beat();
      for (int slot = 0; slot < lanes; slot++)
        if (rng.chance(50))
          tile.beats[n][32*slot + 28 +: 4] = 4'h0;
      for (int slot = lanes; slot < 8; slot++)
        if (rng.chance(50))
          tile.beats[n][32*slot +: 32] = 32'h0;
      if (n % 17 == 0)
        tile.beats[n] = junk;
    end
    return tile;
  endfunction

  // Numbers x with a known result: below Q/2 the result is x mod p_j, and
  // at Q - s above the band it is -s mod p_j.
  function automatic Tile truth_tile(ConstantSet set, bit near_top);
    Tile tile = new();
    int  digits[$];
    int  count;
    beat_t minus;
    tile.name = $sformatf("%s %0d", near_top ? "near Q" : "exact range", tiles_made++);
    tile.has_truth = 1;
    for (int n = 0; n < COEFFS; n++) begin
      digits.delete();
      count = near_top ? rng.range(1, 5) : rng.range(1, (27 * lanes - 1) / 16);
      for (int d = 0; d < count; d++)
        digits.push_back(rng.range(0, 65535));
      if (near_top) begin
        minus = set.residues(digits);
        tile.beats[n] = '0;
        for (int slot = 0; slot < lanes; slot++)
          tile.beats[n][32*slot +: 32] = 32'((set.q[slot] - word_t'(minus[32*slot +: 32])) % set.q[slot]);
        minus = set.residues_p(digits);
        tile.truth[n] = '0;
        for (int slot = 0; slot < lanes; slot++)
          tile.truth[n][32*slot +: 32] = 32'((set.p[slot] - word_t'(minus[32*slot +: 32])) % set.p[slot]);
      end
      else begin
        tile.beats[n] = set.residues(digits);
        tile.truth[n] = set.residues_p(digits);
        // the same residue plus q where it still fits in 28 bits
        for (int slot = 0; slot < lanes; slot++)
          if (rng.chance(30) && word_t'(tile.beats[n][32*slot +: 32]) + set.q[slot] < (word_t'(1) << 28))
            tile.beats[n][32*slot +: 32] = 32'(word_t'(tile.beats[n][32*slot +: 32]) + set.q[slot]);
      end
    end
    return tile;
  endfunction

  // A valid set has bit 11 of every r_j set. These sets carry r_j below 2^11
  // instead, in two alternating patterns, so that over both sets every bit of
  // every lane's r_j is seen at 0 and at 1.
  function automatic void set_edge_reciprocals(ConstantSet made, int pattern);
    for (int i = 0; i < lanes; i++)
      made.rows[0][32*i +: 12] = (i + pattern) % 2 == 0 ? 12'h555 : 12'h2AA;
  endfunction

  // A beat whose estimate sum plus offset lies one below a step of alpha
  // (on_step 0) or exactly on it (on_step 1). Any single r_j bit then moves
  // alpha: a 0 forced to 1 in the first case, a 1 forced to 0 in the second.
  // Lanes 0 and 1 are solved for the exact sum, the other lanes are random.
  function automatic beat_t edge_beat(ConstantSet made, bit on_step, output int alpha_expected);
    word_t recip[MAX_LANES];
    word_t top[MAX_LANES];
    word_t limit[MAX_LANES];
    word_t unit = word_t'(1) << 23;
    word_t offset = word_t'(1) << 22;
    word_t others;
    word_t steps;
    word_t target;
    word_t rest;
    word_t scaled;
    int    first;
    bit    solved = 0;
    beat_t value = '0;

    for (int i = 0; i < lanes; i++) begin
      recip[i] = word_t'(made.rows[0][32*i +: 12]);
      limit[i] = ((made.q[i] - 1) >> 16) - 1;
    end

    for (int tries = 0; tries < 20000 && !solved; tries++) begin
      others = 0;
      for (int i = 2; i < lanes; i++) begin
        top[i] = word_t'(rng.range(1, int'(limit[i] >> rng.range(0, 3))));
        others += top[i] * recip[i];
      end
      steps = (others + recip[0] + recip[1] + offset + 1 - word_t'(on_step) + unit - 1) / unit;
      if (steps == 0)
        steps = 1;
      target = steps * unit - offset - 1 + word_t'(on_step);
      rest = target - others;

      // r_0 and r_1 are coprime, so r_1 consecutive t_0 hold one solution
      first = rng.range(1, int'(limit[0] - recip[1]));
      for (int t0 = first; t0 < first + int'(recip[1]) && !solved; t0++)
        if (rest > word_t'(t0) * recip[0] && (rest - word_t'(t0) * recip[0]) % recip[1] == 0 &&
            (rest - word_t'(t0) * recip[0]) / recip[1] <= limit[1]) begin
          top[0] = word_t'(t0);
          top[1] = (rest - word_t'(t0) * recip[0]) / recip[1];
          solved = 1;
        end
      alpha_expected = int'(steps) - 1 + int'(on_step);
    end
    if (!solved)
      fail("bench fault: no beat found on an alpha step");

    for (int i = 0; i < lanes; i++) begin
      scaled = (top[i] << 16) | word_t'(rng.range(0, 65535));
      value[32*i +: 32] = 32'(mulmod(scaled, made.product_mod(i, made.q[i]), made.q[i]));
    end
    return value;
  endfunction

  // Beats on the steps of alpha, with random beats among them. Each edge
  // beat is checked here to change its result for every r_j bit it covers.
  function automatic Tile edge_tile(ConstantSet made);
    Tile   tile = new();
    beat_t expected;
    beat_t changed[MAX_WORDS];
    int    alpha;
    int    alpha_expected;
    int    missed = 0;

    tile.name = $sformatf("alpha steps %0d", tiles_made++);
    for (int n = 0; n < COEFFS; n++) begin
      if (n % 8 == 7) begin
        tile.beats[n] = rng.beat();
        continue;
      end
      tile.beats[n] = edge_beat(made, n % 2, alpha_expected);
      expected = extend(lanes, made.rows, tile.beats[n], alpha);
      if (alpha != alpha_expected)
        fail($sformatf("bench fault: edge beat %0d has alpha %0d, meant %0d", n, alpha, alpha_expected));
      for (int i = 0; i < lanes; i++)
        for (int b = 0; b < 12; b++)
          if (made.rows[0][32*i + b] == (n % 2)) begin
            changed = made.rows;
            changed[0][32*i + b] = !made.rows[0][32*i + b];
            if (extend(lanes, changed, tile.beats[n], alpha) === expected)
              missed++;
          end
    end
    if (missed != 0)
      fail($sformatf("bench fault: %0d changes of one r bit leave an edge beat's result unchanged", missed));
    return tile;
  endfunction

  // ==========================================================================
  // Waiting
  // ==========================================================================

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic fabric_cycles(int count);
    repeat (count) @(posedge clk_fabric);
  endtask

  task automatic wait_jobs_done(int limit_cycles);
    int start = core_edges;
    while (jobs.size() != 0) begin
      @(posedge clk_core);
      if (core_edges - start > limit_cycles) begin
        fail($sformatf("%0d tiles still queued after %0d core cycles, %0d of %s received", jobs.size(), limit_cycles,
                       jobs[0].count, job_name(jobs[0])));
        finish_run();
      end
    end
  endtask

  task automatic wait_loading(Tile tile, int beats, int limit_cycles);
    int start = core_edges;
    while (!(load_active && load_tile.name == tile.name && load_index > beats)) begin
      @(posedge clk_core);
      if (core_edges - start > limit_cycles) begin
        fail($sformatf("tile %s not %0d beats into its load after %0d core cycles", tile.name, beats, limit_cycles));
        finish_run();
      end
    end
  endtask

  task automatic wait_running(int set, int beats, int limit_cycles);
    int start = core_edges;
    while (!(jobs.size() != 0 && jobs[0].set == set && jobs[0].count > beats)) begin
      @(posedge clk_core);
      if (core_edges - start > limit_cycles) begin
        fail($sformatf("no tile on set %0d past %0d results after %0d core cycles", set, beats, limit_cycles));
        finish_run();
      end
    end
  endtask

  // Long enough for a command and the flags to cross both ways
  task automatic settle();
    fabric_cycles(30);
    core_cycles(40);
  endtask

  task automatic wait_loaded(int count, int limit_cycles);
    int start = core_edges;
    while (loaded_tiles.size() < count) begin
      @(posedge clk_core);
      if (core_edges - start > limit_cycles) begin
        fail($sformatf("tile loads stalled: %0d full buffers after %0d core cycles", loaded_tiles.size(), limit_cycles));
        finish_run();
      end
    end
  endtask

  task automatic wait_load_plan_empty(int limit_cycles);
    int start = core_edges;
    while (load_plan.size() != 0 || load_active) begin
      @(posedge clk_core);
      if (core_edges - start > limit_cycles) begin
        fail($sformatf("tile loads stalled after %0d core cycles (%0d beats into a tile)", limit_cycles, load_index));
        finish_run();
      end
    end
  endtask

  // A pin edge is kept away from both clocks' rising edges, so that the
  // synchronizer model and the design see the same sample.
  task automatic to_quiet_time();
    realtime now;
    forever begin
      now = $realtime;
      if (now - core_rise_ns > 0.03 && core_rise_ns + core_period_ns - now > 0.03 &&
          now - fabric_rise_ns > 0.03 && fabric_rise_ns + FABRIC_PERIOD_NS - now > 0.03)
        return;
      #0.011;
    end
  endtask

  task automatic wait_out_of_reset();
    while (!(core_rst_in_core == 2'b11 && fabric_rst_in_core == 2'b11 && core_rst_in_fabric == 2'b11 &&
             fabric_rst_in_fabric == 2'b11))
      @(posedge clk_fabric);
    fabric_cycles(1);
    core_cycles(1);
  endtask

  int core_pin_rise_fabric = 0;

  // Last changes of the modelled copies: the first core cycle without the
  // core copy, the first core cycle with the fabric copy, and the first
  // fabric edge at which the fabric copy acts in its own domain
  int      core_copy_release_edge  = 0;
  int      fabric_copy_core_edge   = 0;
  int      fabric_copy_fabric_edge = 0;
  realtime fabric_copy_clear_ns    = 0.0;

  always @(posedge core_rst_in_core[1])
    core_copy_release_edge = core_edges;

  always @(negedge fabric_rst_in_core[1])
    fabric_copy_core_edge = core_edges;

  always @(negedge fabric_rst_in_fabric[1])
    fabric_copy_fabric_edge = fabric_edges;

  always @(posedge clk_fabric)
    if (fabric_edges == fabric_copy_fabric_edge + 1)
      fabric_copy_clear_ns = $realtime;

  realtime fabric_pin_fall_ns = 0.0;
  realtime fabric_pin_rise_ns = 0.0;

  always @(negedge rst_fabric_n)
    fabric_pin_fall_ns = $realtime;

  always @(posedge rst_fabric_n)
    fabric_pin_rise_ns = $realtime;

  // Pulse one or both resets low for length_ns, each edge at a quiet time
  task automatic pulse_reset(bit core, bit fabric, real length_ns);
    realtime start;
    to_quiet_time();
    start = $realtime;
    if (core)
      rst_core_n = 1'b0;
    if (fabric)
      rst_fabric_n = 1'b0;
    #(length_ns);
    to_quiet_time();
    if (core)
      rst_core_n = 1'b1;
    if (fabric)
      rst_fabric_n = 1'b1;
    if (core)
      core_pin_rise_fabric = fabric_edges;
    if ($realtime - start < reset_floor_ns - 0.001)
      fail("bench fault: reset pulse shorter than three cycles of the slower clock");
  endtask

  // ==========================================================================
  // Start of every run
  // ==========================================================================

  task automatic read_lanes();
    logic [31:0] id;
    logic [1:0]  response;
    bit          aborted;
    axi_read(ADDR_ID, id, response, aborted);
    if (aborted || response !== OKAY || id[31:16] !== 16'h5752) begin
      fail($sformatf("ID reads %08h with response %0d", id, response));
      finish_run();
    end
    lanes = int'(id[7:0]);
    words = lanes + 3;
    sets = 64 / words > 8 ? 8 : 64 / words;
    if (lanes < 4 || lanes > 8 || int'(id[15:8]) != sets) begin
      fail($sformatf("ID %08h: lanes or sets out of range", id));
      finish_run();
    end
  endtask

  // The bench's own model is held to the reference vectors before use.
  task automatic read_vectors();
    string folder = $sformatf("tests/cases/lanes%0d", lanes);
    int    alpha;
    int    wrong = 0;
    beat_t rows[MAX_WORDS];
    ConstantSet check;

    file_meta[0] = '0;
    file_meta[1] = '0;
    file_meta[2] = '0;
    $readmemh({folder, "/meta.hex"}, file_meta);
    if (int'(file_meta[0]) != lanes || file_meta[1] == 0 || int'(file_meta[1]) * words > MAX_FILE_ROWS ||
        file_meta[2] == 0 || int'(file_meta[2]) > MAX_FILE_TILES) begin
      fail($sformatf("%s/meta.hex does not describe %0d lanes: %0d %0d %0d", folder, lanes, file_meta[0], file_meta[1],
                     file_meta[2]));
      finish_run();
    end
    file_sets = int'(file_meta[1]);
    file_tiles = int'(file_meta[2]);
    $readmemh({folder, "/sets.hex"}, file_rows, 0, file_sets * words - 1);
    $readmemh({folder, "/tiles.hex"}, file_beats, 0, file_tiles * COEFFS - 1);
    $readmemh({folder, "/expect.hex"}, file_expect, 0, file_tiles * COEFFS - 1);
    $readmemh({folder, "/tile_set.hex"}, file_set_of, 0, file_tiles - 1);

    prime_ks(prime_k);
    for (int f = 0; f < file_sets; f++) begin
      check = new(lanes);
      for (int i = 0; i < lanes; i++) begin
        check.k_q[i] = int'(file_rows[f * words][32*i + 22 +: 10]);
        check.k_p[i] = int'(file_rows[f * words][32*i + 12 +: 10]);
      end
      check.build();
      for (int w = 0; w < words; w++)
        if (check.rows[w] !== file_rows[f * words + w])
          wrong++;
    end
    for (int t = 0; t < file_tiles; t++) begin
      for (int w = 0; w < MAX_WORDS; w++)
        rows[w] = w < words ? file_rows[int'(file_set_of[t]) * words + w] : '0;
      for (int n = 0; n < COEFFS; n++)
        if (extend(lanes, rows, file_beats[t * COEFFS + n], alpha) !== file_expect[t * COEFFS + n])
          wrong++;
    end
    if (wrong != 0) begin
      fail($sformatf("bench model disagrees with %s in %0d rows or results", folder, wrong));
      finish_run();
    end
    $display("%s: %0d sets, %0d tiles; the bench model agrees with every row and result", folder, file_sets, file_tiles);
  endtask

  task automatic start_run();
    clear_bank_model();
    clear_stage_model();
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    #(20.0);
    pulse_reset(1, 1, 20.0);
    wait_out_of_reset();
    read_lanes();
    read_vectors();
    read_expect(ADDR_STATUS, 32'h0, OKAY);
  endtask

  task automatic finish_traffic(int limit_cycles);
    wait_load_plan_empty(limit_cycles);
    wait_jobs_done(limit_cycles);
    core_cycles(40);
    if (jobs.size() != 0)
      fail("tiles left in the queue at the end of the run");
  endtask

  // ==========================================================================
  // Result stall flag
  // ==========================================================================

  // Exactly one stalled core cycle, on the next result beat
  task automatic one_stall();
    stall_edge_ns = 0.0;
    ready_mode = READY_ONE_STALL;
    for (int n = 0; n < 50 * (lanes + 1) && ready_mode == READY_ONE_STALL; n++)
      @(posedge clk_core);
    if (ready_mode == READY_ONE_STALL) begin
      fail("bench fault: no result beat came to be stalled");
      ready_mode = READY_ALWAYS;
    end
  endtask

  task automatic expect_stall(bit expected, string when);
    logic [31:0] status;
    read_status(status);
    if (status[STATUS_RESULT_STALL] !== expected)
      fail($sformatf("RESULT_STALL reads %b %s, expected %0d", status[STATUS_RESULT_STALL], when, expected));
  endtask

  task automatic clear_stall();
    write_expect(ADDR_STATUS, 32'h1 << STATUS_RESULT_STALL, OKAY);
  endtask

  // Reads one to five fabric cycles after a single stalled cycle. From
  // three fabric cycles on the flag must show, and within two it cannot.
  task automatic check_set_lag();
    logic [31:0] status;
    real         lag;
    real         first;

    for (int round = 0; round < 3; round++) begin
      clear_stall();
      fabric_cycles(clear_read_edges());
      expect_stall(0, "after a clear with no stall since");
      one_stall();
      fabric_cycles(round);
      first = -1.0;
      for (int n = 0; n < 3; n++) begin
        read_status(status);
        lag = (read_ar_ns - stall_edge_ns) / FABRIC_PERIOD_NS;
        if (lag >= 3.0 && !status[STATUS_RESULT_STALL])
          fail($sformatf("RESULT_STALL not shown by a read taken %0.2f fabric cycles after the stalled cycle", lag));
        if (lag <= 2.0 && status[STATUS_RESULT_STALL])
          fail($sformatf("RESULT_STALL shown by a read taken %0.2f fabric cycles after the stalled cycle", lag));
        if (status[STATUS_RESULT_STALL] && first < 0.0)
          first = lag;
      end
      $display("RESULT_STALL set: first read to show it taken %0.2f fabric cycles after the stalled cycle", first);
    end
  endtask

  // Reads from the second fabric edge after the one that takes a write of 1.
  // The flag still shows at the second, and is clear from clear_read_edges()
  // on, since no stall follows.
  task automatic check_clear_lag();
    logic [31:0] status;
    int          clears;
    int          after;
    int          first;
    int          bound = clear_read_edges();

    for (int round = 0; round < 3; round++) begin
      one_stall();
      fabric_cycles(4);
      expect_stall(1, "after one stalled cycle");
      clears = stall_clears;
      first = -1;
      fork
        clear_stall();
        begin
          wait (stall_clears != clears);
          fabric_cycles(round);
          for (int n = 0; n < 3; n++) begin
            read_status(status);
            after = read_ar_edge - stall_clear_edge;
            if (after <= 2 && !status[STATUS_RESULT_STALL])
              fail($sformatf("RESULT_STALL clear for a read taken %0d fabric edges after the write of 1", after));
            if (after >= bound && status[STATUS_RESULT_STALL])
              fail($sformatf("RESULT_STALL still set for a read taken %0d fabric edges after the write of 1, bound %0d",
                             after, bound));
            if (!status[STATUS_RESULT_STALL] && first < 0)
              first = after;
          end
        end
      join
      $display("RESULT_STALL clear: first read to show it taken %0d fabric edges after the write, bound %0d", first, bound);
    end
  endtask

  // A stall in the core cycle in which a clear acts keeps the flag set.
  // With result_ready raised one cycle earlier, the same clear takes effect.
  task automatic check_clear_cycle();
    for (int variant = 2; variant >= 1; variant--) begin
      ready_mode = READY_LOW;
      core_cycles(2 * (lanes + 1));
      if (result_valid !== 1'b1)
        fail("bench fault: no result beat waits for result_ready");
      stall_at_clear = 0;
      release_on_clear = variant;
      clear_stall();
      for (int n = 0; n < 100 && release_on_clear != 0; n++)
        @(posedge clk_core);
      if (release_on_clear != 0) begin
        fail("bench fault: the clear of RESULT_STALL never reached the core domain");
        release_on_clear = 0;
        ready_mode = READY_ALWAYS;
      end
      if (variant == 2 && !stall_at_clear)
        fail("bench fault: no stall in the core cycle of the clear");
      fabric_cycles(4);
      if (variant == 2)
        expect_stall(1, "after a clear that met a stall in its core cycle");
      else
        expect_stall(0, "after a clear one core cycle after the last stall");
    end
  endtask

  // Set, lag, write of 0, clear and its lag, and the clear against a stall,
  // on two tiles that supply the result beats
  task automatic check_result_stall(int set);
    load_plan.push_back(random_tile());
    load_plan.push_back(random_tile());
    queue_tile(set);
    queue_tile(set);
    wait_running(set, 2, 4 * COEFFS * (lanes + 1));

    check_set_lag();
    write_expect(ADDR_STATUS, ~(32'h1 << STATUS_RESULT_STALL), OKAY);
    fabric_cycles(clear_read_edges() + 2);
    expect_stall(1, "after a write of 0 to bit 5");

    // bit 5 written to other registers
    write_expect(ADDR_ID, 32'hFFFF_FFFF, OKAY);
    write_expect(12'h008, 32'h1 << STATUS_RESULT_STALL, SLVERR);
    stage_write(0, stage[0] | (32'h1 << STATUS_RESULT_STALL));
    fabric_cycles(clear_read_edges() + 2);
    expect_stall(1, "after writes of 1 to bit 5 of other registers");
    check_clear_lag();
    check_clear_cycle();

    finish_traffic(4 * COEFFS * (lanes + 1));
    clear_stall();
    fabric_cycles(clear_read_edges());
    expect_stall(0, "after a clear with no result beat left");
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // --------------------------------------------------------------------------
  // directed: every tile of the reference vectors on its own set, then
  // tiles on the steps of alpha
  // --------------------------------------------------------------------------

  task automatic run_directed();
    ConstantSet made;

    start_run();
    for (int f = 0; f < file_sets; f++)
      install_file_set(f, f);
    for (int t = 0; t < file_tiles; t++)
      load_plan.push_back(file_tile(t));
    for (int t = 0; t < file_tiles; t++)
      queue_tile(int'(file_set_of[t]));

    // the overflow estimate on each step of alpha, from r_j fields below 2^11
    for (int pattern = 0; pattern < 2; pattern++) begin
      made = random_set(lanes, prime_k, rng);
      set_edge_reciprocals(made, pattern);
      install_rows(sets - 1 - pattern, made.rows);
      load_plan.push_back(edge_tile(made));
      queue_tile(sets - 1 - pattern);
    end
    finish_traffic(8 * COEFFS * (lanes + 1));
    expect_stall(0, "after tiles with result_ready always high");

    // result_ready low with no beat offered is no stall
    ready_mode = READY_LOW;
    core_cycles(50);
    ready_mode = READY_ALWAYS;
    fabric_cycles(4);
    expect_stall(0, "after result_ready was low with no result beat offered");

    check_result_stall(0);
  endtask

  // --------------------------------------------------------------------------
  // random: bench-made tiles on bench-made sets, sets replaced as tiles run
  // --------------------------------------------------------------------------

  task automatic run_random();
    ConstantSet made[8];
    int         slot_of_set[3];
    int         file_index;
    int         file_slot;
    int         pick;
    int         kind;
    Tile        tile;

    start_run();
    axi_skew = 1;
    load_gap_pct = rng.range(0, 15);

    for (int n = 0; n < 3; n++) begin
      slot_of_set[n] = (n * 2 + seed) % sets;
      install_random_set(slot_of_set[n], made[slot_of_set[n]]);
    end

    // one tile of the reference vectors among them, on its own set
    file_index = rng.range(0, file_tiles - 1);
    file_slot = (1 + seed) % sets;
    install_file_set(int'(file_set_of[file_index]), file_slot);

    for (int t = 0; t < 7; t++) begin
      pick = slot_of_set[rng.range(0, 2)];
      kind = rng.range(0, 2);
      tile = kind == 0 ? random_tile() : truth_tile(made[pick], kind == 2);
      if (rng.chance(50)) begin
        load_plan.push_back(tile);
        queue_tile(pick);
      end
      else begin
        queue_tile(pick);
        fabric_cycles(rng.range(0, 200));
        load_plan.push_back(tile);
      end

      if (t == 3) begin
        load_plan.push_back(file_tile(file_index));
        queue_tile(file_slot);
      end

      // replace one set while tiles run on it or wait for it
      if (t == 2 || t == 4) begin
        pick = slot_of_set[rng.range(0, 2)];
        install_random_set(pick, made[pick]);
      end
    end
    finish_traffic(8 * COEFFS * (lanes + 1));
    expect_stall(0, "after tiles with result_ready always high");
  endtask

  // --------------------------------------------------------------------------
  // workload: back-to-back tiles on alternating sets at full rate
  // --------------------------------------------------------------------------

  task automatic run_workload();
    ConstantSet made[2];
    Tile        tiles[6];
    int         latency;
    int         interval;
    int         worst = 0;
    int         steady_beats;
    real        per_coefficient;
    logic [31:0] status;

    start_run();
    install_random_set(0, made[0]);
    install_random_set(1, made[1]);
    for (int t = 0; t < 6; t++)
      tiles[t] = t % 3 == 2 ? truth_tile(made[t % 2], 0) : random_tile();
    core_cycles(20);

    // first tile on an idle engine, queued before it is loaded
    first_valid_edge = 0;
    result_edges.delete();
    queue_tile(0);
    wait_status_clear(STATUS_CMD_BUSY, 50);
    load_plan.push_back(tiles[0]);
    for (int t = 1; t < 6; t++)
      load_plan.push_back(tiles[t]);
    for (int t = 1; t < 6; t++)
      queue_tile(t % 2);

    while (jobs.size() != 0) begin
      read_status(status);
      if (!status[STATUS_ENGINE_BUSY] && (jobs.size() > 1 || (jobs.size() == 1 && jobs[0].count < COEFFS - 40)))
        fail("ENGINE_BUSY is low while tiles are queued");
      fabric_cycles(200);
    end
    finish_traffic(2000);

    latency = first_valid_edge - tiles[0].loaded_edge - 3;
    steady_beats = result_edges.size();
    for (int n = 1; n < steady_beats; n++) begin
      interval = result_edges[n] - result_edges[n - 1];
      if (interval > worst)
        worst = interval;
      if (interval != lanes + 1 && error_count < MAX_ERRORS_SHOWN)
        fail($sformatf("result beats %0d and %0d are %0d cycles apart, not %0d", n - 1, n, interval, lanes + 1));
    end
    if (steady_beats != 6 * COEFFS)
      fail($sformatf("%0d result beats, expected %0d", steady_beats, 6 * COEFFS));
    per_coefficient = real'(result_edges[steady_beats - 1] - result_edges[0]) / real'(steady_beats - 1);

    $display("first tile: last load beat in cycle %0d, first result_valid in cycle %0d", tiles[0].loaded_edge,
             first_valid_edge);
    $display("longest interval between result beats %0d cycles", worst);
    $display("FIGURE cycles_per_coefficient %0.3f", per_coefficient);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE latency_cycles %0d", latency);
    if (per_coefficient != real'(lanes + 1))
      fail($sformatf("sustained %0.3f cycles per coefficient, expected %0d", per_coefficient, lanes + 1));
    // the pipeline is one stage shorter at four lanes
    if (latency != lanes + 14)
      fail($sformatf("latency %0d cycles, expected %0d", latency, lanes + 14));
    expect_stall(0, "after the workload, which never holds result_ready low");
  endtask

  // --------------------------------------------------------------------------
  // backpressure: result_ready low past a whole tile, then random stalls
  // --------------------------------------------------------------------------

  task automatic run_backpressure();
    ConstantSet made[2];
    int         mode;

    start_run();
    axi_skew = 1;
    install_random_set(2, made[0]);
    install_random_set(sets - 1, made[1]);

    // result_ready low from the start of a tile for longer than a tile
    ready_mode = READY_LOW;
    load_plan.push_back(random_tile());
    load_plan.push_back(truth_tile(made[1], 1));
    queue_tile(2);
    queue_tile(sets - 1);
    wait_loaded(1, 4000);
    core_cycles(COEFFS * (lanes + 1) + 500);
    if (beats_checked != 0)
      fail("result beats taken while result_ready was low");
    expect_stall(1, "while result_ready is held low");
    ready_mode = READY_ALWAYS;
    wait_jobs_done(4 * COEFFS * (lanes + 1));
    clear_stall();
    fabric_cycles(clear_read_edges());
    expect_stall(0, "after a clear with result_ready high again");

    // random stalls on both streams
    load_gap_pct = rng.range(20, 60);
    ready_pct = rng.range(30, 70);
    ready_mode = READY_RANDOM;
    for (int t = 0; t < 4; t++) begin
      load_plan.push_back(t % 2 == 0 ? random_tile() : truth_tile(made[t % 2], t == 3));
      queue_tile(t % 2 == 0 ? 2 : sets - 1);
    end
    fork
      begin
        while (jobs.size() != 0 || load_plan.size() != 0) begin
          mode = rng.range(0, 9);
          ready_mode = mode < 6 ? READY_RANDOM : mode < 8 ? READY_LOW : READY_ALWAYS;
          ready_pct = rng.range(10, 90);
          core_cycles(rng.range(20, 600));
        end
      end
    join
    ready_mode = READY_ALWAYS;
    finish_traffic(4 * COEFFS * (lanes + 1));
    expect_stall(1, "after random stalls of the result stream");
    clear_stall();
    fabric_cycles(clear_read_edges());
    expect_stall(0, "after a clear at the end of the traffic");
  endtask

  // --------------------------------------------------------------------------
  // commits: register map, commits against busy sets, command order
  // --------------------------------------------------------------------------

  task automatic write_strobed(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, logic [1:0] expected);
    logic [1:0] response;
    bit         aborted;
    axi_write(address, data, strobe, response, aborted);
    if (aborted || response !== expected)
      fail($sformatf("write %08h strobe %b to %03h: response %0d, expected %0d", data, strobe, address, response, expected));
  endtask

  task automatic check_registers();
    logic [11:0] unmapped[10] = '{12'h008, 12'h00C, 12'h018, 12'h01C, 12'h040, 12'h044, 12'h07C, 12'h100, 12'h804, 12'hFFC};
    logic [3:0]  strobes[7]   = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0110, 4'b1001, 4'b0000};

    read_expect(ADDR_ID, {16'h5752, 8'(sets), 8'(lanes)}, OKAY);
    read_expect(ADDR_STATUS, 32'h0, OKAY);
    read_expect(ADDR_COMMIT, 32'h0, OKAY);
    read_expect(ADDR_QUEUE, 32'h0, OKAY);

    // staging slots, whole and by byte
    for (int slot = 0; slot < 8; slot++) begin
      stage_write(slot, rng.bits32());
      read_expect(ADDR_STAGE + 12'(4 * slot), slot < lanes ? stage[slot] : 32'h0, OKAY);
    end
    for (int slot = 0; slot < 8; slot++)
      foreach (strobes[n]) begin
        write_strobed(ADDR_STAGE + 12'(4 * slot), rng.bits32(), strobes[n], OKAY);
        read_expect(ADDR_STAGE + 12'(4 * slot), slot < lanes ? stage[slot] : 32'h0, OKAY);
      end

    // addresses outside the map
    foreach (unmapped[n]) begin
      read_expect(unmapped[n], 32'h0, SLVERR);
      write_strobed(unmapped[n], rng.bits32(), 4'hF, SLVERR);
    end
    for (int slot = 0; slot < 8; slot++)
      read_expect(ADDR_STAGE + 12'(4 * slot), slot < lanes ? stage[slot] : 32'h0, OKAY);

    // ID ignores writes, STATUS clears only bit 2 on a 1
    write_strobed(ADDR_ID, rng.bits32(), 4'hF, OKAY);
    read_expect(ADDR_ID, {16'h5752, 8'(sets), 8'(lanes)}, OKAY);
    write_strobed(ADDR_STATUS, 32'hFFFF_FFFF, 4'(rng.range(0, 15)), OKAY);
    read_expect(ADDR_STATUS, 32'h0, OKAY);

    // address bits 1:0 are ignored
    read_expect(ADDR_ID | 12'(rng.range(1, 3)), {16'h5752, 8'(sets), 8'(lanes)}, OKAY);
    write_strobed(ADDR_STAGE + 12'h1, rng.bits32(), 4'b0011, OKAY);
    read_expect(ADDR_STAGE + 12'h3, stage[0], OKAY);
  endtask

  // A write and a read of one register offered in the same cycle: the
  // read returns the value from before the write.
  task automatic check_same_cycle();
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [1:0]  read_response;
    logic [1:0]  write_response;
    bit          read_aborted;
    bit          write_aborted;
    bit          skew = axi_skew;
    int          together = 0;

    axi_skew = 0;
    for (int round = 0; round < 6; round++) begin
      old_value = stage[round % lanes];
      new_value = rng.bits32();
      @(posedge clk_fabric);
      fork
        axi_write(ADDR_STAGE + 12'(4 * (round % lanes)), new_value, 4'hF, write_response, write_aborted);
        axi_read(ADDR_STAGE + 12'(4 * (round % lanes)), data, read_response, read_aborted);
      join
      if (read_ar_edge == write_accept_edge)
        together++;
      $display("same-cycle access %0d: read taken in fabric cycle %0d, write in %0d", round, read_ar_edge, write_accept_edge);
      if (read_aborted || write_aborted || read_response !== OKAY || write_response !== OKAY)
        fail("STAGE write and read offered together not answered OKAY");
      else if (read_ar_edge <= write_accept_edge && data !== old_value)
        fail($sformatf("STAGE[%0d] read in the cycle of a write to it returned %08h, expected the old %08h (new %08h)",
                       round % lanes, data, old_value, new_value));
      else if (read_ar_edge > write_accept_edge && data !== new_value)
        fail($sformatf("STAGE[%0d] read after a write to it returned %08h, expected %08h", round % lanes, data, new_value));
      read_expect(ADDR_STAGE + 12'(4 * (round % lanes)), new_value, OKAY);
    end
    if (together == 0)
      fail("a read and a write offered together were never taken in the same cycle");
    axi_skew = skew;
  endtask

  // A second write offered while the first one's response is held back:
  // the first response stays OKAY until taken, and the second write, to an
  // address outside the map, is answered SLVERR after it.
  task automatic check_write_behind_response();
    logic [31:0] value = rng.bits32();
    logic [1:0]  responses[2];
    int          answered = 0;
    bit          aw_done = 0;
    bit          w_done = 0;

    @(posedge clk_fabric);
    #(DRIVE_NS);
    s_axil_awaddr = ADDR_STAGE;
    s_axil_wdata = value;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    for (int cycle = 0; cycle < 400 && answered < 2; cycle++) begin
      @(posedge clk_fabric);
      if (s_axil_awvalid && s_axil_awready)
        aw_done = 1;
      if (s_axil_wvalid && s_axil_wready)
        w_done = 1;
      if (s_axil_bvalid && s_axil_bready)
        responses[answered++] = s_axil_bresp;
      #(DRIVE_NS);
      if (aw_done)
        s_axil_awvalid = 1'b0;
      if (w_done)
        s_axil_wvalid = 1'b0;
      if (aw_done && w_done && answered == 0 && s_axil_awaddr == ADDR_STAGE) begin
        aw_done = 0;
        w_done = 0;
        s_axil_awaddr = 12'h008;
        s_axil_wdata = ~value;
        s_axil_awvalid = 1'b1;
        s_axil_wvalid = 1'b1;
      end
      s_axil_bready = cycle >= 12;
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;

    if (answered != 2 || responses[0] !== OKAY || responses[1] !== SLVERR)
      fail($sformatf("two writes, the second offered behind a held response: %0d responses, %0d and %0d, expected OKAY then SLVERR",
                     answered, responses[0], responses[1]));
    write_taken(ADDR_STAGE, value, 4'hF);
    read_expect(ADDR_STAGE, value, OKAY);
  endtask

  // Out-of-range commands answer SLVERR and change nothing. The staged junk
  // would land on set 1 (WORD past the set) or wrap onto set 0 (SET 7).
  task automatic check_out_of_range();
    for (int slot = 0; slot < lanes; slot++)
      stage_write(slot, rng.bits32());
    write_expect(ADDR_COMMIT, {21'd0, 3'd0, 4'd0, 4'(words)}, SLVERR);
    write_expect(ADDR_COMMIT, {21'd0, 3'd0, 4'd0, 4'hF}, SLVERR);
    for (int set = sets; set < 8; set++) begin
      write_expect(ADDR_COMMIT, {21'd0, 3'(set), 4'd0, 4'd0}, SLVERR);
      write_expect(ADDR_COMMIT, {21'd0, 3'(set), 4'd0, 4'd1}, SLVERR);
      write_expect(ADDR_QUEUE, 32'(set), SLVERR);
    end
    read_expect(ADDR_STATUS, 32'h0, OKAY);
  endtask

  // Stage one new row for a set: diagonal or correction words, each below
  // its modulus, so that the arithmetic stays in range.
  task automatic stage_new_row(ConstantSet constants);
    for (int slot = 0; slot < lanes; slot++)
      stage_write(slot, 32'(word_t'(rng.bits32()) % constants.p[slot]));
  endtask

  // The commit's end is seen as the response to the STAGE write behind it,
  // which is held while the commit waits.
  task automatic commit_behind(int set, int word, output realtime done_ns, output bit saw_busy);
    logic [31:0] status;
    bit          writer_done = 0;
    saw_busy = 0;
    commit(set, word);
    fork
      begin
        stage_write(0, stage[0] ^ 32'h0000_0001);
        done_ns = write_b_ns;
        writer_done = 1;
      end
      begin
        while (!writer_done) begin
          read_status(status);
          if (!writer_done && status[STATUS_CMD_BUSY])
            saw_busy = 1;
          fabric_cycles(20);
        end
      end
    join
    read_status(status);
    if (status[STATUS_CMD_BUSY])
      fail("CMD_BUSY still set after the write behind a commit was answered");
  endtask

  task automatic run_commits();
    ConstantSet made[8];
    Tile        tiles[6];
    realtime    done_ns;
    bit         saw_busy;
    logic [31:0] status;
    int         a;
    int         b;
    int         c;

    start_run();
    axi_skew = 1;
    check_registers();
    check_same_cycle();
    check_write_behind_response();

    a = 1;
    b = 2;
    c = 3;
    install_file_set(0, 0);
    install_file_set(1, 1);
    install_random_set(b, made[b]);
    install_random_set(c, made[c]);
    made[a] = new(lanes);
    for (int i = 0; i < lanes; i++) begin
      made[a].k_q[i] = int'(file_rows[words][32*i + 22 +: 10]);
      made[a].k_p[i] = int'(file_rows[words][32*i + 12 +: 10]);
    end
    made[a].build();
    check_out_of_range();

    // the file sets are untouched by the rejected commits
    load_plan.push_back(file_tile(0));
    load_plan.push_back(file_tile(1));
    queue_tile(int'(file_set_of[0]));
    queue_tile(int'(file_set_of[1]));

    // commit to a queued set: waits for the tile queued on it
    tiles[0] = random_tile();
    tiles[1] = truth_tile(made[b], 0);
    load_plan.push_back(tiles[0]);
    load_plan.push_back(tiles[1]);
    queue_tile(a);
    queue_tile(b);
    stage_new_row(made[b]);
    commit_behind(b, 3 + rng.range(0, lanes - 1), done_ns, saw_busy);
    if (!saw_busy)
      fail("CMD_BUSY never seen while a commit waited on a queued set");
    if (finished_jobs.size() < 4 || done_ns <= finished_jobs[3].last_ns)
      fail("a commit to a queued set finished before the tile on that set had left");

    // a tile queued after the commit runs on the new row
    tiles[2] = random_tile();
    load_plan.push_back(tiles[2]);
    queue_tile(b);

    // commit to the running set
    tiles[3] = truth_tile(made[c], 1);
    load_plan.push_back(tiles[3]);
    queue_tile(c);
    wait_running(c, 10, 4 * COEFFS * (lanes + 1));
    stage_new_row(made[c]);
    commit_behind(c, 2, done_ns, saw_busy);
    if (!saw_busy)
      fail("CMD_BUSY never seen while a commit waited on the running set");
    if (done_ns <= finished_jobs[finished_jobs.size() - 1].last_ns || finished_jobs[finished_jobs.size() - 1].set != c)
      fail("a commit to the running set finished before the tile on that set had left");
    tiles[4] = random_tile();
    load_plan.push_back(tiles[4]);
    queue_tile(c);

    // commit to an idle set while another set runs: no wait for the tile
    wait_running(c, 10, 4 * COEFFS * (lanes + 1));
    stage_new_row(made[a]);
    commit_behind(a, 3 + rng.range(0, lanes - 1), done_ns, saw_busy);
    if (jobs.size() == 0)
      fail("a commit to an idle set waited for the running tile");
    tiles[5] = random_tile();
    load_plan.push_back(tiles[5]);
    queue_tile(a);

    finish_traffic(6 * COEFFS * (lanes + 1));
    read_status(status);
    if (status[5:0] !== 6'b0)
      fail($sformatf("STATUS %08h after all tiles, expected 0", status));
  endtask

  // --------------------------------------------------------------------------
  // resets
  // --------------------------------------------------------------------------


  // A load beat, an AXI4-Lite write and a read are offered while a reset is
  // on and stay offered. Each is taken exactly at the third rising edge of
  // its clock after the pin rises.
  task automatic reset_with_access(bit core, bit fabric, real length_ns);
    int          core_release;
    int          fabric_release;
    logic [31:0] value = rng.bits32();
    logic [31:0] data;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    bit          write_aborted;
    bit          read_aborted;
    int          slot = rng.range(0, lanes - 1);
    bit          loading = 0;
    bit          skew = axi_skew;

    first_load_edge_after_reset = -1;
    axi_hold_in_reset = 1;
    axi_skew = 0;
    fork
      begin
        pulse_reset(core, fabric, length_ns);
        core_release = core_edges;
        fabric_release = fabric_edges;
        loading = load_active && !load_pause;
        first_load_edge_after_reset = 0;
      end
      begin
        if (fabric)
          wait (!fabric_rst_in_fabric[1]);
        else
          wait (!core_rst_in_fabric[1]);
        @(posedge clk_fabric);
        fork
          axi_write(ADDR_STAGE + 12'(4 * slot), value, 4'hF, write_response, write_aborted);
          axi_read(ADDR_ID, data, read_response, read_aborted);
        join
      end
    join
    axi_hold_in_reset = 0;
    axi_skew = skew;

    if (write_aborted || read_aborted || write_response !== OKAY || read_response !== OKAY ||
        data !== {16'h5752, 8'(sets), 8'(lanes)})
      fail($sformatf("access across a reset end: write response %0d, ID %08h response %0d", write_response, data,
                     read_response));
    if (write_aw_edge != fabric_release + 3 || write_w_edge != fabric_release + 3 || read_ar_edge != fabric_release + 3)
      fail($sformatf("AW, W and AR offered through a reset taken at fabric edges %0d, %0d, %0d after the pin rose, expected 3",
                     write_aw_edge - fabric_release, write_w_edge - fabric_release, read_ar_edge - fabric_release));
    if (core && loading) begin
      wait (first_load_edge_after_reset != 0);
      if (first_load_edge_after_reset != core_release + 3)
        fail($sformatf("load beat offered through a core reset taken at core edge %0d after the pin rose, expected 3",
                       first_load_edge_after_reset - core_release));
    end
    read_expect(ADDR_STAGE + 12'(4 * slot), value, OKAY);
  endtask

  task automatic expect_status(logic [5:0] expected, string when);
    logic [31:0] status;
    read_status(status);
    if (status !== {26'd0, expected})
      fail($sformatf("STATUS %08h %s, expected %08h", status, when, {26'd0, expected}));
  endtask

  task automatic clear_drop_flags();
    logic [31:0] status;
    read_status(status);
    if (status[STATUS_DROP_CORE]) begin
      write_expect(ADDR_STATUS, 32'h1 << STATUS_DROP_CORE, OKAY);
      read_status(status);
      if (status[STATUS_DROP_CORE])
        fail("DROP_CORE did not clear on a write of 1");
    end
    // DROP_FABRIC clears when the core takes the next command, here a
    // commit of the value that the row already holds
    if (status[STATUS_DROP_FABRIC]) begin
      for (int slot = 0; slot < lanes; slot++)
        if (stage[slot] !== bank[(sets - 1) * words][32*slot +: 32])
          stage_write(slot, bank[(sets - 1) * words][32*slot +: 32]);
      commit(sets - 1, 0);
      settle();
      read_status(status);
      if (status[STATUS_DROP_FABRIC])
        fail("DROP_FABRIC still set after the core took a command");
    end
  endtask

  // Free places in the tile queue, counted by QUEUE commands that finish.
  // The first one that waits is then dropped by a core reset.
  task automatic count_queue_room(output int room);
    logic [31:0] status;
    room = 0;
    forever begin
      command_write(ADDR_QUEUE, 32'(sets - 1));
      settle();
      read_status(status);
      $display("  queue room probe: %0d QUEUE commands done, STATUS %02h", room, status[7:0]);
      if (status[STATUS_CMD_BUSY])
        break;
      room++;
      if (room > QUEUE_DEPTH) begin
        fail("the tile queue took more tiles than it holds");
        break;
      end
    end
    pulse_reset(1, 0, reset_min_ns);
    wait_out_of_reset();
    settle();
    expect_status(5'b00100, "after a core reset dropped a QUEUE command waiting on a full queue");
    clear_drop_flags();
  endtask

  // One command crossing cut by the core reset (which 0), the fabric reset
  // (1) or both (2). The write is handed to the master write_lead_ns after
  // a fabric edge, and the pin falls delay_ns after the same edge.
  task automatic cut_command(bit is_queue, int which, real write_lead_ns, real delay_ns, int row, output string outcome);
    string       kind = which == 0 ? "core" : which == 1 ? "fabric" : "both";
    bit          core = which == 0;
    logic [31:0] status;
    logic [1:0]  response;
    bit          aborted;
    beat_t       old_row;
    beat_t       new_row;
    beat_t       old_options[$];
    bit          executed;
    bit          after_reset;
    int          room;
    int          rise_edge;

    wait_status_clear(STATUS_CMD_BUSY, 50);
    if (!is_queue) begin
      for (int slot = 0; slot < lanes; slot++)
        stage_write(slot, rng.bits32() & 32'h0FFF_FFFF);
      old_row = bank[row];
      old_options = bank_options[row];
      new_row = stage_beat();
    end

    @(posedge clk_fabric);
    fork
      begin
        #(write_lead_ns);
        if (is_queue)
          axi_write(ADDR_QUEUE, 32'(sets - 1), 4'hF, response, aborted);
        else
          axi_write(ADDR_COMMIT, {21'd0, 3'(row / words), 4'd0, 4'(row % words)}, 4'hF, response, aborted);
      end
      begin
        #(delay_ns);
        pulse_reset(which != 1, which != 0, reset_min_ns);
        rise_edge = fabric_edges;
      end
    join
    wait_out_of_reset();
    settle();
    read_status(status);
    $display("  cut %s by %s reset at +%0.3f ns: write %s in fabric edge %0d (pin rose after edge %0d), response %0d%s, STATUS %02h",
             is_queue ? "QUEUE" : "COMMIT", kind, delay_ns, write_accepted ? "taken" : "not taken",
             write_accept_edge, rise_edge, response, aborted ? " (lost)" : "", status[7:0]);

    if (core) begin
      // a write taken after the reset runs as usual; one taken before is
      // either done or dropped and flagged
      after_reset = write_accepted && write_accept_edge >= rise_edge + 3;
      if (aborted || response !== OKAY)
        fail($sformatf("a command write cut by a core reset: response %0d", response));
      if (after_reset && status[STATUS_DROP_CORE])
        fail("DROP_CORE set for a command written after the core reset");
      executed = after_reset || !status[STATUS_DROP_CORE];
      outcome = after_reset ? "taken after the reset" : status[STATUS_DROP_CORE] ? "dropped" : "done";
      if (is_queue && status[STATUS_ENGINE_BUSY] != after_reset)
        fail($sformatf("ENGINE_BUSY %0d after a QUEUE command cut by a core reset (%s)", status[STATUS_ENGINE_BUSY], outcome));
    end
    else if (which == 2) begin
      // both resets clear both flags and the queue; a commit taken before
      // may already be in the bank
      if (status !== 32'h0)
        fail($sformatf("STATUS %08h after both resets cut a command, expected 0", status));
      executed = 0;
      outcome = write_accepted ? "dropped" : "not taken";
    end
    else begin
      // a command taken before a fabric reset is executed, or dropped and
      // flagged
      if (status[STATUS_DROP_CORE])
        fail("DROP_CORE set after a fabric reset");
      if (!aborted && response !== OKAY)
        fail($sformatf("a command write answered %0d before a fabric reset", response));
      if (!write_accepted) begin
        executed = 0;
        outcome = "not taken";
        if (status[STATUS_DROP_FABRIC])
          fail("DROP_FABRIC set for a write that was never taken");
      end
      else begin
        executed = !status[STATUS_DROP_FABRIC];
        outcome = executed ? "executed" : "dropped";
      end
      if (is_queue && status[STATUS_ENGINE_BUSY] != executed)
        fail($sformatf("QUEUE command cut by a fabric reset %0.3f ns after the write was handed over (write %s): ENGINE_BUSY %0d but DROP_FABRIC %0d",
                       delay_ns - write_lead_ns, write_accepted ? "taken" : "not taken", status[STATUS_ENGINE_BUSY], status[STATUS_DROP_FABRIC]));
    end

    if (is_queue) begin
      if (status[STATUS_ENGINE_BUSY]) begin
        count_queue_room(room);
        if (room != QUEUE_DEPTH - 1)
          fail($sformatf("after a cut QUEUE command (%s) the queue had room for %0d, expected %0d", outcome, room,
                         QUEUE_DEPTH - 1));
        outcome = {outcome, ", executed once"};
      end
    end
    else begin
      // a commit dropped by a core reset may already be in the bank
      bank_options[row] = old_options;
      bank[row] = old_row;
      if (which != 1 && outcome == "dropped")
        bank_options[row].push_back(new_row);
      else if (which == 1 && outcome == "dropped") begin
        suspect_rows.push_back(row);
        suspect_values.push_back(new_row);
        suspect_notes.push_back($sformatf("COMMIT flagged DROP_FABRIC was written (fabric reset %0.3f ns after the write was handed over)",
                                          delay_ns - write_lead_ns));
      end
      else if (executed) begin
        bank[row] = new_row;
        bank_options[row].delete();
        forget_suspects(row);
        if (outcome != "taken after the reset") begin
          suspect_rows.push_back(row);
          suspect_values.push_back(old_row);
          suspect_notes.push_back($sformatf("COMMIT with no drop flag was not written (%s reset %0.3f ns after the write was handed over)",
                                            kind, delay_ns - write_lead_ns));
        end
      end
    end

    // leave no tile queued and no flag set
    read_status(status);
    if (status[STATUS_ENGINE_BUSY]) begin
      pulse_reset(1, 0, reset_min_ns);
      wait_out_of_reset();
    end
    jobs.delete();
    clear_drop_flags();
    expect_status(5'b0, "after a cut command and its clean-up");
  endtask

  // The fabric reset alone, at the minimum length, in each quarter core
  // cycle of a QUEUE and a COMMIT crossing. The write is handed over just
  // ahead of a fabric edge, so the first pins fall before the write starts
  // and the last ones after its command has run.
  task automatic cut_in_quarters(int probe_sets[2], int rows[$]);
    real   lead_ns = FABRIC_PERIOD_NS - 0.1;
    real   delay_ns;
    int    row;
    int    commits_cut = 0;
    string outcome;
    string kind_name;
    int    outcomes[string];
    bit    skew = axi_skew;

    axi_skew = 0;
    for (int step = 0; step < 48; step++) begin
      for (int kind = 0; kind < 2; kind++) begin
        kind_name = kind == 0 ? "QUEUE" : "COMMIT";
        row = rows[commits_cut % rows.size()];
        delay_ns = real'(step) * core_period_ns / 4.0;
        cut_command(kind == 0, 1, lead_ns, delay_ns, row, outcome);
        $display("%s crossing cut by the fabric reset %0.3f ns after the write was handed over: %s", kind_name,
                 delay_ns - lead_ns, outcome);
        if (outcome == "executed, executed once")
          outcome = "executed";
        outcomes[{kind_name, " ", outcome}]++;
        if (kind == 1)
          commits_cut++;
        stop_on_errors();
      end

      if (commits_cut % rows.size() == 0) begin
        load_plan.push_back(random_tile());
        load_plan.push_back(random_tile());
        queue_tile(probe_sets[0]);
        queue_tile(probe_sets[1]);
        wait_jobs_done(4 * COEFFS * (lanes + 1));
      end
    end
    axi_skew = skew;

    // a sweep that misses part of the crossing says nothing about the drops there
    foreach (outcomes[name])
      $display("%-20s %0d cuts", name, outcomes[name]);
    for (int kind = 0; kind < 2; kind++) begin
      kind_name = kind == 0 ? "QUEUE" : "COMMIT";
      if (!outcomes.exists({kind_name, " not taken"}) || !outcomes.exists({kind_name, " dropped"}) ||
          !outcomes.exists({kind_name, " executed"}))
        fail($sformatf("bench fault: the %s cuts do not span the crossing (not taken, dropped and executed each needed)",
                       kind_name));
    end
  endtask

  // RESULT_STALL across fabric resets. The fabric reset returns the clear
  // toggle to 0, and the core copy of the reset masks the edge that this
  // makes. The phase sweep below gives pulses of three fabric cycles, the
  // bound without path delays and a core cycle short of the minimum, so
  // that after an odd number of clears the toggle's fall reaches the core
  // domain in the last cycle of that copy in some phases. A fabric reset
  // never clears the flag.
  task automatic stall_across_resets(int set);
    logic [31:0] status;
    logic [1:0]  response;
    bit          aborted;
    bit          kept;
    bit          masked;
    bit          late_fall;
    real         offset_ns;
    int          counts[string];

    for (int t = 0; t < 3; t++) begin
      load_plan.push_back(random_tile());
      queue_tile(set);
    end
    wait_status_clear(STATUS_CMD_BUSY, 50);
    wait_running(set, 2, 4 * COEFFS * (lanes + 1));

    // no clear since the last fabric reset
    for (int round = 0; round < 4; round++) begin
      one_stall();
      fabric_cycles(4);
      #(real'(rng.range(0, 1886)) / 1000.0);
      pulse_reset(0, 1, reset_min_ns);
      wait_out_of_reset();
      fabric_cycles(2);
      expect_stall(1, "after a fabric reset with no clear since the previous one");
    end

    // one clear since the last fabric reset, the pin falling in each
    // sixteenth of a fabric cycle after an edge
    for (int step = 0; step < 32; step++) begin
      clear_stall();
      fabric_cycles(clear_read_edges());
      one_stall();
      fabric_cycles(4);
      offset_ns = real'(step % 16) * FABRIC_PERIOD_NS / 16.0;
      @(posedge clk_fabric);
      #(offset_ns);
      pulse_reset(0, 1, reset_floor_ns);
      wait_out_of_reset();
      fabric_cycles(2);
      read_status(status);
      kept = status[STATUS_RESULT_STALL];
      late_fall = core_edge_after(fabric_copy_clear_ns) >= core_edge_after(fabric_pin_rise_ns);
      $display("  fabric reset with one clear behind it: pin rose %0.3f ns after the toggle returned to 0, RESULT_STALL %s",
               fabric_pin_rise_ns - fabric_copy_clear_ns, kept ? "kept" : "cleared");
      if (!kept)
        fail($sformatf("RESULT_STALL cleared by a fabric reset whose pin rose %0.3f ns after the toggle returned to 0, %s",
                       fabric_pin_rise_ns - fabric_copy_clear_ns,
                       late_fall ? "in the same core cycle" : "a core edge after it"));
      counts[late_fall ? "fall in the last cycle of the copy" : "fall before the last cycle of the copy"]++;
      stop_on_errors();
    end
    foreach (counts[name])
      $display("RESULT_STALL kept by %0d fabric resets with one clear behind them, toggle's %s", counts[name], name);
    if (counts.size() != 2)
      fail("bench fault: the fabric resets after a clear do not reach both sides of the core edge");

    // a write of 1 as the fabric pin falls, in each quarter core cycle from
    // about a fabric cycle before the write is taken. The clear is lost
    // exactly when the pin falls before the first core edge behind the write.
    counts.delete();
    for (int step = 0; step < 20; step++) begin
      one_stall();
      fabric_cycles(4);
      @(posedge clk_fabric);
      fork
        axi_write(ADDR_STATUS, 32'h1 << STATUS_RESULT_STALL, 4'hF, response, aborted);
        begin
          fabric_cycles(1);
          #(real'(step) * core_period_ns / 4.0);
          pulse_reset(0, 1, reset_min_ns);
        end
      join
      wait_out_of_reset();
      fabric_cycles(2);
      read_status(status);
      kept = status[STATUS_RESULT_STALL];
      masked = core_edge_after(fabric_pin_fall_ns) <= core_edge_after(write_accept_ns);
      if (write_accepted)
        $display("  fabric pin fell %0.3f ns after a write of 1 was taken, %s: RESULT_STALL %s",
                 fabric_pin_fall_ns - write_accept_ns, aborted ? "no response" : "answered", kept ? "kept" : "cleared");
      if (write_accepted && !masked && kept)
        fail($sformatf("RESULT_STALL kept although the fabric pin fell %0.3f ns after a write of 1, past a core edge",
                       fabric_pin_fall_ns - write_accept_ns));
      if (write_accepted && masked && !kept)
        fail($sformatf("RESULT_STALL cleared although the fabric pin fell %0.3f ns after a write of 1, before a core edge",
                       fabric_pin_fall_ns - write_accept_ns));
      counts[!write_accepted ? "not taken" : kept ? "lost" : "cleared"]++;
      stop_on_errors();
    end
    foreach (counts[name])
      $display("write of 1 near a fabric reset %s: %0d", name, counts[name]);

    // a core reset, then both resets, with the flag set
    wait_load_plan_empty(4 * COEFFS * (lanes + 1));
    one_stall();
    fabric_cycles(4);
    expect_stall(1, "after one stalled cycle");
    pulse_reset(1, 0, reset_min_ns);
    wait_out_of_reset();
    settle();
    expect_status(6'b0, "after a core reset with RESULT_STALL set");

    load_plan.push_back(random_tile());
    queue_tile(set);
    wait_status_clear(STATUS_CMD_BUSY, 50);
    wait_load_plan_empty(4 * COEFFS * (lanes + 1));
    wait_running(set, 2, 4 * COEFFS * (lanes + 1));
    one_stall();
    fabric_cycles(4);
    expect_stall(1, "after one stalled cycle");
    pulse_reset(1, 1, reset_min_ns);
    wait_out_of_reset();
    settle();
    expect_status(6'b0, "after both resets with RESULT_STALL set");
  endtask

  task automatic run_resets();
    ConstantSet made[8];
    Tile        tiles[12];
    logic [31:0] status;
    logic [31:0] old_value;
    logic [31:0] value_before;
    logic [1:0] response;
    bit         aborted;
    bit         answered;
    int         rows[$];
    int         probe_sets[2];
    int         row;
    string      outcome;

    // from whatever state the design wakes in: both resets at the minimum
    phase("both resets at the minimum length from the power-up state");
    judging = 0;
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    clear_bank_model();
    clear_stage_model();
    #(30.0);
    pulse_reset(1, 1, reset_min_ns);
    judging = 1;
    wait_out_of_reset();
    read_lanes();
    read_vectors();
    expect_status(5'b0, "after power-up");
    axi_skew = 1;

    install_file_set(0, 0);
    install_file_set(1, 1);
    install_random_set(2, made[2]);
    for (int t = 0; t < 12; t++)
      tiles[t] = t < 2 ? file_tile(t) : random_tile();

    phase("RESULT_STALL across fabric, core and both resets at the minimum length");
    stall_across_resets(2);

    phase("core reset alone in mid-traffic, with accesses across its end");
    load_plan.push_back(tiles[0]);
    load_plan.push_back(tiles[1]);
    load_plan.push_back(tiles[2]);
    queue_tile(int'(file_set_of[0]));
    queue_tile(int'(file_set_of[1]));
    wait_loading(tiles[2], 20, 3 * COEFFS * (lanes + 1));
    reset_with_access(1, 0, reset_min_ns + real'(rng.range(0, 8000)) / 1000.0);
    expect_status(5'b0, "after a core reset in mid-traffic");
    if (jobs.size() != 0)
      fail("bench fault: tiles left in the model after a core reset");

    phase("constants survive the core reset; tile 2 loads again from beat 0");
    queue_tile(2);
    tiles[3] = file_tile(0);
    tiles[3].name = "file 0 again";
    load_plan.push_back(tiles[3]);
    queue_tile(int'(file_set_of[0]));
    wait_loaded(1, 4000);

    phase("fabric reset alone in mid-traffic: queued tiles and full and part-full buffers survive");
    load_plan.push_back(tiles[4]);
    load_plan.push_back(tiles[5]);
    queue_tile(1);
    wait_loading(tiles[5], 30, 4 * COEFFS * (lanes + 1));
    load_pause = 1;
    reset_with_access(0, 1, reset_min_ns + real'(rng.range(0, 8000)) / 1000.0);
    load_pause = 0;
    for (int slot = 0; slot < 8; slot++)
      read_expect(ADDR_STAGE + 12'(4 * slot), slot < lanes ? stage[slot] : 32'h0, OKAY);
    expect_status(5'b10000, "after a fabric reset with tiles queued");
    queue_tile(2);
    load_plan.push_back(tiles[6]);
    queue_tile(0);
    wait_jobs_done(6 * COEFFS * (lanes + 1));

    phase("both resets in mid-traffic, then each and both at the minimum length");
    for (int round = 0; round < 4; round++) begin
      load_plan.push_back(tiles[7 + round]);
      queue_tile(round % 3);
      core_cycles(rng.range(50, 1200));
      case (round)
        0: reset_with_access(1, 1, reset_min_ns + real'(rng.range(0, 8000)) / 1000.0);
        1: reset_with_access(1, 0, reset_min_ns);
        2: reset_with_access(0, 1, reset_min_ns);
        default: reset_with_access(1, 1, reset_min_ns);
      endcase
      settle();
      read_status(status);
      if (status[3:0] !== 4'b0 || (round != 2 && status[STATUS_ENGINE_BUSY]))
        fail($sformatf("STATUS %08h after reset round %0d", status, round));
      // after a core reset, queue once more for the tile still to load
      if (round != 2) begin
        if (!load_active && load_plan.size() == 0)
          load_plan.push_back(random_tile());
        queue_tile((round + 1) % 3);
      end
      wait_jobs_done(4 * COEFFS * (lanes + 1));
    end
    wait_load_plan_empty(4000);
    if (loaded_tiles.size() != 0) begin
      pulse_reset(1, 0, reset_min_ns);
      wait_out_of_reset();
    end

    phase("waiting QUEUE and held STAGE write cut by a core reset; DROP_CORE kept");
    for (int n = 0; n < QUEUE_DEPTH + 1; n++)
      queue_tile(0);
    settle();
    expect_status(5'b10001, "with a QUEUE command waiting on a full queue");
    old_value = stage[1];
    answered = 0;
    fork
      begin
        axi_write(ADDR_STAGE + 12'h4, ~old_value, 4'hF, response, aborted);
        answered = 1;
      end
    join_none
    settle();
    if (answered)
      fail("a STAGE write behind a waiting command was answered");
    pulse_reset(1, 0, reset_min_ns);
    wait (answered);
    wait_out_of_reset();
    if (aborted || response !== SLVERR)
      fail($sformatf("a held STAGE write answered %0d across a core reset, expected SLVERR", response));
    read_expect(ADDR_STAGE + 12'h4, old_value, OKAY);
    expect_status(5'b00100, "after a core reset dropped a waiting command");
    pulse_reset(1, 0, reset_min_ns);
    wait_out_of_reset();
    expect_status(5'b00100, "after a second core reset");
    clear_drop_flags();

    phase("waiting QUEUE cut by a fabric reset; DROP_FABRIC kept; queued tiles run");
    for (int n = 0; n < QUEUE_DEPTH + 1; n++)
      queue_tile(n % 3);
    settle();
    pulse_reset(0, 1, reset_min_ns);
    wait_out_of_reset();
    settle();
    void'(jobs.pop_back());
    expect_status(5'b11000, "after a fabric reset dropped a waiting command");
    pulse_reset(0, 1, reset_min_ns);
    wait_out_of_reset();
    settle();
    expect_status(5'b11000, "after a second fabric reset");
    for (int n = 0; n < QUEUE_DEPTH; n++)
      load_plan.push_back(random_tile());
    wait_jobs_done(6 * COEFFS * (lanes + 1));
    clear_drop_flags();

    phase("a write with only AW or only W taken before a core reset completes after it");
    for (int half = 0; half < 2; half++) begin
      logic [31:0] value = rng.bits32();
      aw_delay = half == 0 ? 0 : 8;
      w_delay = half == 0 ? 8 : 0;
      fork
        write_expect(ADDR_STAGE + 12'h8, value, OKAY);
        begin
          fabric_cycles(4);
          pulse_reset(1, 0, reset_min_ns);
        end
      join
      aw_delay = -1;
      w_delay = -1;
      read_expect(ADDR_STAGE + 12'h8, value, OKAY);
      if ((half == 0 ? write_aw_edge : write_w_edge) >= core_pin_rise_fabric)
        fail("bench fault: the first half of the write was not taken before the core reset");
    end
    settle();
    expect_status(5'b0, "after writes split by a core reset");

    phase("test mode: the reset pins reach no logic");
    value_before = rng.bits32();
    stage_write(2, value_before);
    // the synchronizer model does not apply while test_mode holds the copies
    judging = 0;
    to_quiet_time();
    test_mode = 1'b1;
    fabric_cycles(2);
    for (int which = 0; which < 2; which++) begin
      to_quiet_time();
      if (which == 0)
        rst_core_n = 1'b0;
      else
        rst_fabric_n = 1'b0;
      for (int edge_count = 0; edge_count < 8; edge_count++) begin
        @(posedge clk_fabric);
        if (load_ready !== 1'b1 || s_axil_awready !== 1'b1 || s_axil_wready !== 1'b1 || s_axil_arready !== 1'b1)
          fail($sformatf("with test_mode 1, %s low changed a ready (load %b aw %b w %b ar %b)",
                         which == 0 ? "rst_core_n" : "rst_fabric_n", load_ready, s_axil_awready, s_axil_wready,
                         s_axil_arready));
      end
      to_quiet_time();
      rst_core_n = 1'b1;
      rst_fabric_n = 1'b1;
      fabric_cycles(4);
    end
    to_quiet_time();
    test_mode = 1'b0;
    wait_out_of_reset();
    judging = 1;
    settle();
    read_expect(ADDR_STAGE + 12'h8, value_before, OKAY);
    expect_status(5'b0, "after reset pulses in test mode");

    phase("each reset in each cycle of a QUEUE and a COMMIT crossing");
    probe_sets[0] = sets - 2;
    probe_sets[1] = sets - 1;
    install_random_set(probe_sets[0], made[probe_sets[0]]);
    install_random_set(probe_sets[1], made[probe_sets[1]]);
    for (int s = 0; s < 2; s++)
      for (int w = 1; w < words; w++)
        rows.push_back(probe_sets[s] * words + w);
    for (int offset = 0; offset < 24; offset++) begin
      for (int kind = 0; kind < 6; kind++) begin
        row = rows[(offset * 6 + kind) % rows.size()];
        cut_command(kind < 3, kind % 3, 0.0, real'(offset) * core_period_ns + 0.1, row, outcome);
        $display("%s crossing cut by %s reset %0d core cycles after the write: %s", kind < 3 ? "QUEUE" : "COMMIT",
                 kind % 3 == 0 ? "the core" : kind % 3 == 1 ? "the fabric" : "each", offset, outcome);
        stop_on_errors();
      end

      // the probe sets hold the old or the new row of every cut commit
      if (offset % 4 == 3) begin
        load_plan.push_back(random_tile());
        load_plan.push_back(random_tile());
        queue_tile(probe_sets[0]);
        queue_tile(probe_sets[1]);
        wait_jobs_done(4 * COEFFS * (lanes + 1));
      end
    end

    phase("fabric reset in each quarter core cycle of a QUEUE and a COMMIT crossing");
    cut_in_quarters(probe_sets, rows);

    phase("fabric reset in each of the first fifteen core cycles after a core reset");
    cut_after_core_resets();
    finish_traffic(4 * COEFFS * (lanes + 1));
  endtask

  // --------------------------------------------------------------------------
  // fabric reset soon after a core reset
  // --------------------------------------------------------------------------

  // Index of the first core edge after the past time t
  function automatic int core_edge_after(realtime t);
    int edge_index = core_edges;
    while (edge_index > core_edges - CORE_EDGES_KEPT + 1 && edge_index > 1 &&
           core_edge_ns[(edge_index - 1) % CORE_EDGES_KEPT] > t + 0.0005)
      edge_index--;
    if (edge_index == core_edges - CORE_EDGES_KEPT + 1)
      fail("bench fault: core edge history too short");
    return edge_index;
  endfunction

  // Cuts by the core cycle, counted from the first one after the core copy
  // of rst_core_n ends, in which the core copy of rst_fabric_n asserts
  int cut_copy_cycles[2][int];
  int cut_drops_in_window[2];

  // A QUEUE write and a fabric reset after a core reset, both pins at the
  // minimum length and never low together. A fabric reset that comes after
  // the core reset has ended is a reset of the fabric alone (interface
  // description, section 9.2): a QUEUE command whose write was taken and
  // that the core has not executed is dropped with DROP_FABRIC, one that it
  // has executed stays in effect with no flag, and a write that was never
  // taken leaves STATUS at 0.
  //
  // In the first kind of cut the write is handed to the master while the
  // core reset is on (write_cycles < 0), so that it is taken at the first
  // fabric edge that the interface allows, or write_cycles core periods
  // after the core pin rises, and the fabric pin falls delay_cycles core
  // periods after the hand-over, or after the core pin rise for a write
  // offered in the reset. In the second kind (late_ns >= 0) the write is
  // taken at a fabric edge about delay_cycles core periods after the core
  // pin rises, and the fabric pin falls late_ns after that edge.
  task automatic cut_after_core_reset(real write_cycles, real delay_cycles, real late_ns, output string outcome);
    logic [31:0] status;
    logic [1:0]  response;
    bit          aborted;
    bit          handed_over = 0;
    bit          late_cut = late_ns >= 0.0;
    int          take_edge = 0;
    int          copy_cycle;
    int          request_first;
    int          request_last;
    int          held_first;
    int          held_last;
    int          room;

    wait_status_clear(STATUS_CMD_BUSY, 50);
    fork
      begin
        pulse_reset(1, 0, reset_min_ns);
        if (late_cut) begin
          #(delay_cycles * core_period_ns);
          @(posedge clk_fabric);
          #(0.1);
          take_edge = fabric_edges + 2;
          handed_over = 1;
          wait (fabric_edges == take_edge);
          #(late_ns);
        end else begin
          if (write_cycles >= 0.0) begin
            #(write_cycles * core_period_ns);
            handed_over = 1;
          end
          #(delay_cycles * core_period_ns);
        end
        pulse_reset(0, 1, reset_min_ns);
      end
      begin
        if (!late_cut && write_cycles < 0.0)
          wait (!core_rst_in_fabric[1]);
        else
          wait (handed_over);
        axi_write(ADDR_QUEUE, 32'(sets - 1), 4'hF, response, aborted);
      end
    join
    wait_out_of_reset();
    settle();
    read_status(status);

    // Core cycles, counted from the first one after the core copy ends, in
    // which the fabric copy asserts and in which the core holds the command
    // while that copy is asserted. The request rises at the edge that takes
    // the write and falls at the third fabric edge after the fabric pin
    // falls, and each crosses in two core edges.
    copy_cycle = fabric_copy_core_edge - core_copy_release_edge;
    request_first = write_accepted ? core_edge_after(write_accept_ns) + 1 : fabric_copy_core_edge;
    request_last = core_edge_after(fabric_copy_clear_ns);
    held_first = request_first >= fabric_copy_core_edge ? request_first : fabric_copy_core_edge;
    held_last = request_first >= fabric_copy_core_edge ? request_last : fabric_copy_core_edge;
    if (held_last < held_first)
      held_last = held_first;
    held_first -= core_copy_release_edge;
    held_last -= core_copy_release_edge;

    if (!write_accepted)
      outcome = "not taken";
    else if (status[STATUS_ENGINE_BUSY])
      outcome = "executed";
    else if (status[STATUS_DROP_FABRIC])
      outcome = "dropped, DROP_FABRIC";
    else
      outcome = "dropped, no flag";
    cut_copy_cycles[late_cut][copy_cycle]++;
    if (write_accepted && !status[STATUS_ENGINE_BUSY] && copy_cycle >= 1 && copy_cycle <= CUT_SWEEP_CYCLES)
      cut_drops_in_window[late_cut]++;
    if (late_cut)
      $display("  fabric pin %0.3f ns after the fabric edge that takes the write: copy in core cycle %0d, write %s, held in cycles %0d to %0d, STATUS %02h, %s",
               fabric_pin_fall_ns - write_accept_ns, copy_cycle, write_accepted ? "taken" : "not taken", held_first,
               held_last, status[7:0], outcome);
    else
      $display("  fabric reset %0.2f core periods after %s: copy in core cycle %0d, write %s, held in cycles %0d to %0d, STATUS %02h, %s",
               delay_cycles, write_cycles < 0.0 ? "the core reset" : "the write", copy_cycle,
               write_accepted ? "taken" : "not taken", held_first, held_last, status[7:0], outcome);

    if (write_accepted && write_accept_edge <= core_pin_rise_fabric)
      fail("bench fault: the QUEUE write was taken before the core reset ended");
    if (late_cut && (!write_accepted || write_accept_edge != take_edge))
      fail($sformatf("bench fault: the QUEUE write was %s, not at the fabric edge before the fabric pin fell",
                     write_accepted ? $sformatf("taken at fabric edge %0d", write_accept_edge - take_edge) : "not taken"));
    if (!aborted && response !== OKAY)
      fail($sformatf("a QUEUE write after a core reset answered %0d", response));
    if (status[STATUS_CMD_BUSY] || status[STATUS_CORE_RESET] || status[STATUS_DROP_CORE])
      fail($sformatf("STATUS %02h after a fabric reset that followed a core reset", status[7:0]));
    if (!write_accepted && status[4:0] != 5'b0)
      fail($sformatf("STATUS %02h after a fabric reset cut a QUEUE write that was never taken", status[7:0]));
    if (status[STATUS_ENGINE_BUSY] && status[STATUS_DROP_FABRIC])
      fail("a QUEUE command was executed and flagged DROP_FABRIC");
    if (write_accepted && !status[STATUS_ENGINE_BUSY] && !status[STATUS_DROP_FABRIC])
      fail($sformatf("QUEUE command %s after a core reset dropped by a fabric reset whose copy asserted in core cycle %0d after the core copy ended, with no flag",
                     aborted ? "taken" : "answered OKAY", copy_cycle));

    if (status[STATUS_ENGINE_BUSY]) begin
      count_queue_room(room);
      if (room != QUEUE_DEPTH - 1)
        fail($sformatf("after a QUEUE command cut by a fabric reset soon after a core reset, the queue had room for %0d, expected %0d",
                       room, QUEUE_DEPTH - 1));
    end
    jobs.delete();
    clear_drop_flags();
    expect_status(5'b0, "after a cut command and its clean-up");
  endtask

  // First kind: the write is taken as the core reset ends, with the fabric
  // pin falling in each half core period over the first eighteen, or about
  // 6, 10 and 14 core periods later, with the fabric pin falling in each
  // half core period from the hand-over until the command has run. Second
  // kind: the write is taken at the last fabric edge before the fabric pin
  // falls, in each half core period over the first fifteen, with the pin
  // 0.04 to 0.40 ns after that edge.
  task automatic cut_after_core_resets();
    real   write_cycles;
    real   delay_cycles;
    string outcome;
    int    counts[string];
    bit    skew = axi_skew;
    real   late[4] = '{0.04, 0.1, 0.2, 0.4};

    axi_skew = 0;
    cut_copy_cycles[0].delete();
    cut_copy_cycles[1].delete();
    cut_drops_in_window = '{0, 0};
    for (int start = 0; start < 4; start++) begin
      write_cycles = start == 0 ? -1.0 : real'(4 * start + 2) + real'(rng.range(0, 3)) / 4.0;
      for (int step = 0; step < (start == 0 ? 36 : 24); step++) begin
        delay_cycles = real'(step) / 2.0;
        cut_after_core_reset(write_cycles, delay_cycles, -1.0, outcome);
        counts[{"after the core reset: ", outcome}]++;
        stop_on_errors();
      end
    end
    for (int step = 0; step < 30; step++) begin
      delay_cycles = real'(step) / 2.0;
      cut_after_core_reset(0.0, delay_cycles, late[step % 4], outcome);
      counts[{"write at the last fabric edge: ", outcome}]++;
      stop_on_errors();
    end
    axi_skew = skew;

    foreach (counts[name])
      $display("%-55s %0d cuts", name, counts[name]);
    for (int kind = 0; kind < 2; kind++)
      $display("%s: commands dropped with the fabric copy in core cycles 1 to %0d after the core copy: %0d",
               kind ? "write at the last fabric edge" : "after the core reset", CUT_SWEEP_CYCLES,
               cut_drops_in_window[kind]);
    for (int cycle = 1; cycle <= CUT_SWEEP_CYCLES; cycle++)
      if (!cut_copy_cycles[0].exists(cycle))
        fail($sformatf("bench fault: no cut after a core reset put the fabric copy in core cycle %0d after the core copy",
                       cycle));
    if (cut_drops_in_window[0] == 0 || cut_drops_in_window[1] == 0)
      fail("bench fault: a kind of cut dropped no command with the fabric copy within fifteen core cycles of the core copy");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  function automatic real watchdog_for(string name);
    case (name)
      "directed":     return 40.0;
      "random":       return 40.0;
      "workload":     return 30.0;
      "backpressure": return 40.0;
      "resets":       return 250.0;
      "commits":      return 60.0;
      default:        return 5.0;
    endcase
  endfunction

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    // a run may set another core period, to try the crossings with the
    // core clock slower than the fabric clock
    void'($value$plusargs("core_ns=%f", core_period_ns));
    rng = new(word_t'(seed) * 64'd7919 + word_t'(test_name.len()));
    fabric_phase_ns = 0.05 + real'(rng.range(0, 1780)) / 1000.0;

    // time limits are set for the nominal core clock and grow with its period
    slowdown = core_period_ns > 0.943 ? core_period_ns / 0.943 : 1.0;

    // the minimum reset is three cycles of the slower clock and one of the
    // faster, 6.7 ns at the nominal clocks, where the extra cycle covers the
    // crossings' path delays. Three cycles of the slower clock, the bound
    // without delays, are the shortest pulse that a test gives.
    reset_min_ns = core_period_ns > FABRIC_PERIOD_NS ? 3.0 * core_period_ns + FABRIC_PERIOD_NS + 0.1 : 6.7;
    reset_floor_ns = core_period_ns > FABRIC_PERIOD_NS ? 3.0 * core_period_ns + 0.04 : 5.7;
    axi_timeout = int'(real'(axi_timeout) * slowdown);
    $display("run %s, seed %0d, core period %0.3f ns, fabric period %0.3f ns, fabric phase %0.3f ns", test_name, seed,
             core_period_ns, FABRIC_PERIOD_NS, fabric_phase_ns);

    fork
      run_core_clock();
      run_fabric_clock();
      begin
        // a tile takes L + 1 cycles a coefficient, so a design with more than
        // six lanes gets (L + 1) / 7 times the time, once the ID register
        // has given L
        #(watchdog_for(test_name) * 1000.0 * slowdown);
        if (lanes > 6)
          #(watchdog_for(test_name) * 1000.0 * slowdown * real'(lanes - 6) / 7.0);
        fail($sformatf("watchdog: run %s did not end within %0.1f us, in phase: %s", test_name,
                       watchdog_for(test_name) * slowdown * (lanes > 6 ? real'(lanes + 1) / 7.0 : 1.0), phase_name));
        finish_run();
      end
    join_none

    if (test_name == "directed")
      run_directed();
    else if (test_name == "random")
      run_random();
    else if (test_name == "workload")
      run_workload();
    else if (test_name == "backpressure")
      run_backpressure();
    else if (test_name == "resets")
      run_resets();
    else if (test_name == "commits")
      run_commits();
    else
      fail($sformatf("unknown run %s", test_name));
    finish_run();
  end

endmodule
