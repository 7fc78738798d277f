// ============================================================================
// reset_delays_tb.sv  Fabric resets with the routed layout's path delays
// ============================================================================

`timescale 1ps/1fs

module reset_delays_tb;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_QUEUE  = 12'h014;
  localparam int          STALL_BIT   = 5;
  localparam real         DELTA       = 1.0;

  string delays_file;
  string trial_case = "flag";
  int    trials     = 1000;
  real   width_ps   = 6700.0;
  real   period_ns  = 0.0;
  int    traces     = 3;

  // ==========================================================================
  // Delays of the layout
  // ==========================================================================

  real   delay[string];
  string about[string];

  function automatic real value_of(string name);
    if (!delay.exists(name))
      $fatal(1, "ERROR %s has no value %s", delays_file, name);
    return delay[name];
  endfunction

  task automatic read_delays();
    int    file;
    string line;
    string key;
    string text;
    real   value;

    file = $fopen(delays_file, "r");
    if (file == 0)
      $fatal(1, "ERROR cannot open %s", delays_file);
    while ($fgets(line, file)) begin
      if ($sscanf(line, "%s %s", key, text) != 2 || key.substr(0, 0) == "#")
        continue;
      if ($sscanf(text, "%f", value) == 1)
        delay[key] = value;

      // the rest of the line, for the words of the header
      text = line.substr(key.len(), line.len() - 1);
      while (text.len() > 0 && (text[0] == " " || text[0] == "\t"))
        text = text.substr(1, text.len() - 1);
      while (text.len() > 0 && (text[text.len() - 1] == "\n" || text[text.len() - 1] == " "))
        text = text.substr(0, text.len() - 2);
      about[key] = text;
    end
    $fclose(file);
  endtask

  first_stage reset_fabric;
  first_stage reset_fabric_core;
  first_stage reset_core;
  first_stage reset_core_fabric;
  first_stage sync_request;
  first_stage sync_stall_clear;

  function automatic first_stage stage_of(string name);
    first_stage stage = new(name, value_of({name, ".latency"}), value_of({name, ".rise"}), value_of({name, ".fall"}),
                            value_of({name, ".setup"}), value_of({name, ".hold"}));
    return stage;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Each domain's registers run a fixed shift behind its source clock. The
  // shift exceeds every clock arrival plus hold of the domain's first stages,
  // so that every change reaching a stage by the end of its hold window is
  // known before the registers' edge, and the core shift also covers the
  // fabric registers' own shift.
  real     fabric_period;
  real     core_period;
  real     fabric_shift;
  real     core_shift;
  realtime fabric_source_next;
  realtime core_source_next;
  real     core_jump = 0.0;
  bit      clocks_run = 0;
  logic    clk_fabric = 1'b0;
  logic    clk_core   = 1'b0;
  event    fabric_before_edge;
  event    core_before_edge;

  initial begin
    wait (clocks_run);
    fabric_source_next = fabric_period;
    forever begin
      #(fabric_source_next + fabric_shift - DELTA - $realtime);
      -> fabric_before_edge;
      #(DELTA);
      clk_fabric = 1'b1;
      #(fabric_period / 2.0);
      clk_fabric = 1'b0;
      fabric_source_next += fabric_period;
    end
  end

  // A jump lengthens one low phase, which moves the core clock against the
  // fabric clock between trials
  initial begin
    wait (clocks_run);
    core_source_next = core_period * 0.37;
    forever begin
      #(core_source_next + core_shift - DELTA - $realtime);
      -> core_before_edge;
      #(DELTA);
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
      core_source_next += core_period + core_jump;
      core_jump = 0.0;
    end
  end

  function automatic string padded(string text);
    while (text.len() < 40)
      text = {text, " "};
    return text;
  endfunction

  function automatic real larger(real first, real second);
    return first > second ? first : second;
  endfunction

  // How far a fabric register's change can lead the core stage it reaches,
  // from the shared source edge to the end of the stage's hold window
  function automatic real crossing_lead(first_stage stage, string launch);
    real fastest = stage.rise < stage.fall ? stage.rise : stage.fall;
    return stage.latency + stage.hold - value_of({launch, ".latency"}) - fastest + 2.0 * DELTA;
  endfunction

  function automatic real uniform();
    return real'($urandom) / 4294967296.0;
  endfunction

  task automatic fabric_cycles(int count);
    repeat (count) @(posedge clk_fabric);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        rst_fabric_n_at_fabric;
  logic        rst_fabric_n_at_core;
  logic        rst_core_n_at_core;
  logic        rst_core_n_at_fabric;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [11:0] s_axil_awaddr  = '0;
  logic        s_axil_wvalid  = 1'b0;
  logic        s_axil_wready;
  logic [31:0] s_axil_wdata   = '0;
  logic        s_axil_bvalid;
  logic [1:0]  s_axil_bresp;
  logic        cmd_req;
  logic        cmd_req_at_core;
  logic        stall_toggle;
  logic        stall_toggle_at_core;
  logic        res_reserve    = 1'b0;
  logic        res_write      = 1'b0;
  logic        res_credit;
  logic        result_valid;
  logic        result_ready   = 1'b1;
  logic        cmd_valid;

  reset_delays_design dut (
    .clk_core               (clk_core),
    .clk_fabric             (clk_fabric),
    .rst_fabric_n_at_fabric (rst_fabric_n_at_fabric),
    .rst_fabric_n_at_core   (rst_fabric_n_at_core),
    .rst_core_n_at_core     (rst_core_n_at_core),
    .rst_core_n_at_fabric   (rst_core_n_at_fabric),
    .s_axil_awvalid         (s_axil_awvalid),
    .s_axil_awready         (s_axil_awready),
    .s_axil_awaddr          (s_axil_awaddr),
    .s_axil_wvalid          (s_axil_wvalid),
    .s_axil_wready          (s_axil_wready),
    .s_axil_wdata           (s_axil_wdata),
    .s_axil_bvalid          (s_axil_bvalid),
    .s_axil_bresp           (s_axil_bresp),
    .cmd_req                (cmd_req),
    .cmd_req_at_core        (cmd_req_at_core),
    .stall_toggle           (stall_toggle),
    .stall_toggle_at_core   (stall_toggle_at_core),
    .res_reserve            (res_reserve),
    .res_write              (res_write),
    .res_credit             (res_credit),
    .result_valid           (result_valid),
    .result_ready           (result_ready),
    .cmd_valid              (cmd_valid)
  );

  // ==========================================================================
  // First stages
  // ==========================================================================

  // Last falls at the core first stages, and the core edge at which the
  // core copy first took the pin high
  realtime request_fall_at;
  realtime toggle_fall_at;
  realtime core_release_edge;
  bit      core_released;

  // Capture of one stage, noted in the trace when its value changes or
  // settles at random
  function automatic logic take_at(first_stage stage, realtime source_edge, logic previous);
    int   unsettled = stage.unsettled;
    logic value     = stage.capture(source_edge);
    if (value !== previous || stage.unsettled != unsettled)
      note(source_edge + stage.latency, $sformatf("first stage %s takes %b%s", stage.name, value,
                                                  stage.unsettled != unsettled ? ", settled at random" : ""));
    return value;
  endfunction

  always @(fabric_before_edge) begin
    rst_fabric_n_at_fabric = take_at(reset_fabric, fabric_source_next, rst_fabric_n_at_fabric);
    rst_core_n_at_fabric   = take_at(reset_core_fabric, fabric_source_next, rst_core_n_at_fabric);
  end

  always @(core_before_edge) begin
    logic value;
    value = take_at(reset_fabric_core, core_source_next, rst_fabric_n_at_core);
    if (value === 1'b1 && rst_fabric_n_at_core === 1'b0 && !core_released) begin
      core_release_edge = core_source_next;
      core_released = 1;
    end
    rst_fabric_n_at_core = value;
    rst_core_n_at_core   = take_at(reset_core, core_source_next, rst_core_n_at_core);
    cmd_req_at_core      = take_at(sync_request, core_source_next, cmd_req_at_core);
    stall_toggle_at_core = take_at(sync_stall_clear, core_source_next, stall_toggle_at_core);
  end

  always @(cmd_req) begin
    realtime reached;
    reached = sync_request.arrive($realtime - fabric_shift + value_of("request.latency"), cmd_req);
    note(reached, $sformatf("request reaches %b at its core first stage", cmd_req));
    if (cmd_req === 1'b0)
      request_fall_at = reached;
  end

  always @(stall_toggle) begin
    realtime reached;
    reached = sync_stall_clear.arrive($realtime - fabric_shift + value_of("stall_clear.latency"), stall_toggle);
    note(reached, $sformatf("clear toggle reaches %b at its core first stage", stall_toggle));
    if (stall_toggle === 1'b0)
      toggle_fall_at = reached;
  end

  realtime fabric_pin_fall;
  realtime fabric_pin_rise;

  task automatic drive_fabric_pin(logic value);
    void'(reset_fabric.arrive($realtime, value));
    void'(reset_fabric_core.arrive($realtime, value));
    if (value)
      fabric_pin_rise = $realtime;
    else
      fabric_pin_fall = $realtime;
  endtask

  task automatic drive_core_pin(logic value);
    void'(reset_core.arrive($realtime, value));
    void'(reset_core_fabric.arrive($realtime, value));
  endtask

  // ==========================================================================
  // Monitors
  // ==========================================================================

  // Events of a trial for its trace. Register events are given at the
  // source time of their clock edge, so that they compare with the pin.
  string   trace[$];
  bit      fabric_copy_seen;
  bit      core_copy_seen;
  bit      take_seen;
  bit      withdrawn_seen;
  bit      accept_seen;
  bit      drop_seen;

  function automatic void note(realtime at, string text);
    trace.push_back($sformatf("%14.1f ps  %s", at, text));
  endfunction

  function automatic void note_fabric(string text);
    note($realtime - fabric_shift, text);
  endfunction

  function automatic void note_core(string text);
    note($realtime - core_shift, text);
  endfunction

  always @(posedge dut.rst_fabric) begin
    fabric_copy_seen = 1;
    note_fabric("fabric copy asserted");
  end

  always @(negedge dut.rst_fabric)
    note_fabric("fabric copy released");

  always @(posedge dut.rst_fabric_core) begin
    core_copy_seen = 1;
    note_core("core copy asserted");
  end

  always @(negedge dut.rst_fabric_core)
    note_core("core copy released");

  always @(posedge dut.drop_fabric) begin
    drop_seen = 1;
    note_core("DROP_FABRIC set");
  end

  always @(negedge dut.result_stall)
    note_core("RESULT_STALL cleared");

  always @(posedge clk_core) begin
    if (dut.u_cmd_core.take === 1'b1) begin
      take_seen = 1;
      note_core("core takes the request");
    end
    if (dut.u_cmd_core.withdrawn === 1'b1) begin
      withdrawn_seen = 1;
      note_core("request withdrawn during its confirmation");
    end
    if (dut.u_cmd_core.accept === 1'b1) begin
      accept_seen = 1;
      note_core("command accepted");
    end
    if (dut.u_packer.stall_clear === 1'b1)
      note_core("clear pulse of RESULT_STALL");
  end

  function automatic void trial_start();
    trace.delete();
    fabric_copy_seen = 0;
    core_copy_seen   = 0;
    take_seen        = 0;
    withdrawn_seen   = 0;
    accept_seen      = 0;
    drop_seen        = 0;
    core_released    = 0;
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Both valids are raised together and held until the edge that takes
  // them, or dropped when the fabric copy asserts, since the master is
  // reset with the port
  task automatic axi_write(logic [11:0] address, logic [31:0] data, output bit taken);
    s_axil_awvalid <= 1'b1;
    s_axil_awaddr  <= address;
    s_axil_wvalid  <= 1'b1;
    s_axil_wdata   <= data;
    taken = 0;
    forever begin
      @(posedge clk_fabric);
      if (s_axil_awready === 1'b1 && s_axil_wready === 1'b1) begin
        taken = 1;
        break;
      end
      if (dut.rst_fabric === 1'b1)
        break;
    end
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid  <= 1'b0;
  endtask

  // One beat reserved, written and offered with result_ready low for exactly
  // one core cycle
  task automatic stall_once();
    @(posedge clk_core);
    res_reserve  <= 1'b1;
    result_ready <= 1'b0;
    @(posedge clk_core);
    res_reserve  <= 1'b0;
    res_write    <= 1'b1;
    @(posedge clk_core);
    res_write    <= 1'b0;
    @(posedge clk_core);
    result_ready <= 1'b1;
  endtask

  task automatic fabric_reset_pulse(realtime fall_at);
    #(fall_at - $realtime);
    note($realtime, "rst_fabric_n falls");
    drive_fabric_pin(1'b0);
    #(width_ps);
    note($realtime, "rst_fabric_n rises");
    drive_fabric_pin(1'b1);
  endtask

  // The source time of the next fabric edge, and a new core phase from the
  // next core cycle on. The jump is drawn after the fabric edge is chosen, so
  // that the core phase against that edge is uniform at any clock ratio.
  task automatic new_phase(output realtime fabric_edge);
    @(posedge clk_fabric);
    fabric_edge = $realtime - fabric_shift + fabric_period;
    core_jump = uniform() * core_period;
  endtask

  // ==========================================================================
  // Trials
  // ==========================================================================

  int      failures;
  int      counts[string];
  real     smallest_margin = 1.0e9;

  task automatic bench_fault(string text);
    trace.sort();
    foreach (trace[i])
      $display("  %s", trace[i]);
    $fatal(1, "ERROR bench fault: %s", text);
  endtask

  task automatic show_failure(int index, string text);
    failures++;
    if (failures > traces)
      return;
    $display("Trial %0d: %s", index, text);
    trace.sort();
    $display("  pin fell %0.1f ps after a fabric source edge and %0.1f ps after a core source edge",
             phase(fabric_pin_fall, fabric_source_next, fabric_period), phase(fabric_pin_fall, core_source_next, core_period));
    foreach (trace[i])
      $display("  %s", trace[i]);
  endtask

  // Time since the last edge of a clock whose edges fall at next + k period
  function automatic real phase(realtime at, realtime next, real period);
    real since = at - next;
    return since - period * $floor(since / period);
  endfunction

  // Time from the toggle's or request's fall at the core first stage, setup
  // included, to the core edge at which the core copy first saw the pin
  // high. Below zero the core still sees the old value as its copy ends.
  function automatic void keep_margin(realtime fall_at, first_stage stage);
    real margin;
    if (!core_released)
      return;
    margin = core_release_edge + stage.latency - stage.setup - fall_at;
    if (margin < smallest_margin)
      smallest_margin = margin;
  endfunction

  // RESULT_STALL set, with one clear since the last fabric reset, so that
  // the reset returns the toggle from 1 to 0
  task automatic flag_trial(int index);
    bit      taken;
    realtime edge_at;

    axi_write(ADDR_STATUS, 32'h1 << STALL_BIT, taken);
    if (!taken)
      bench_fault("write of 1 to RESULT_STALL not taken");
    fabric_cycles(6);
    if (stall_toggle !== 1'b1)
      bench_fault("clear toggle not 1 after one clear");
    stall_once();
    core_cycles(3);
    if (dut.result_stall !== 1'b1)
      bench_fault("RESULT_STALL not set by a stalled beat");

    new_phase(edge_at);
    trial_start();
    fabric_reset_pulse(edge_at + uniform() * fabric_period);
    fabric_cycles(12);

    if (!fabric_copy_seen || !core_copy_seen)
      counts["one copy only"]++;
    if (stall_toggle !== 1'b0)
      bench_fault("clear toggle not returned to 0 by the fabric reset");
    keep_margin(toggle_fall_at, sync_stall_clear);
    if (dut.result_stall !== 1'b1)
      show_failure(index, "RESULT_STALL cleared by the fabric reset");
    else
      counts["flag kept"]++;
  endtask

  // A QUEUE write offered for a fabric edge, with the pin falling at any
  // time from two fabric cycles before that edge to one cycle after it
  task automatic command_trial(int index);
    bit      taken;
    realtime edge_at;
    realtime write_edge;

    wait_idle();
    new_phase(edge_at);
    trial_start();
    write_edge = edge_at + 2.0 * fabric_period;
    fork
      fabric_reset_pulse(write_edge + (3.0 * uniform() - 2.0) * fabric_period);
      begin
        fabric_cycles(2);
        axi_write(ADDR_QUEUE, 32'h0, taken);
        if (taken)
          note_fabric("QUEUE write taken, request rises");
      end
    join
    fabric_cycles(12);
    core_cycles(40);

    if (!fabric_copy_seen || !core_copy_seen)
      counts["one copy only"]++;
    if (taken)
      keep_margin(request_fall_at, sync_request);
    if (withdrawn_seen)
      show_failure(index, "request taken by the core after the reset and withdrawn during its confirmation");
    else if (!taken)
      counts["write not taken"]++;
    else if (accept_seen)
      counts["command executed"]++;
    else if (drop_seen)
      counts["command dropped, DROP_FABRIC set"]++;
    else
      counts["command dropped, no flag"]++;
    if (take_seen)
      counts["request taken by the core"]++;

    // A command with no reset near it clears DROP_FABRIC for the next trial
    wait_idle();
    axi_write(ADDR_QUEUE, 32'h0, taken);
    if (!taken)
      bench_fault("QUEUE write without a reset not taken");
    for (int wait_count = 0; dut.u_cmd_core.accept !== 1'b1; wait_count++) begin
      if (wait_count == 100)
        bench_fault("QUEUE command without a reset not accepted");
      core_cycles(1);
    end
    core_cycles(2);
    if (dut.drop_fabric !== 1'b0)
      bench_fault("DROP_FABRIC not cleared by an accepted command");
  endtask

  task automatic wait_idle();
    for (int wait_count = 0; !(dut.u_regs.cmd_busy === 1'b0 && dut.u_cmd_core.idle === 1'b1); wait_count++) begin
      if (wait_count == 200)
        bench_fault("command crossing not idle");
      fabric_cycles(1);
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    realtime start;

    if (!$value$plusargs("delays=%s", delays_file))
      $fatal(1, "ERROR no +delays=FILE");
    void'($value$plusargs("case=%s", trial_case));
    void'($value$plusargs("trials=%d", trials));
    void'($value$plusargs("width_ps=%f", width_ps));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("traces=%d", traces));
    if (trial_case != "flag" && trial_case != "command")
      $fatal(1, "ERROR +case=%s, expected flag or command", trial_case);
    read_delays();

    fabric_period = value_of("fabric_period");
    core_period   = value_of("core_period");
    if (period_ns > 0.0 && (core_period - 1000.0 * period_ns > 0.5 || 1000.0 * period_ns - core_period > 0.5))
      $fatal(1, "ERROR %s has a core period of %0.1f ps, the grade %0.1f ps", delays_file, core_period,
             1000.0 * period_ns);

    reset_fabric      = stage_of("reset_fabric");
    reset_fabric_core = stage_of("reset_fabric_core");
    reset_core        = stage_of("reset_core");
    reset_core_fabric = stage_of("reset_core_fabric");
    sync_request      = stage_of("sync_request");
    sync_stall_clear  = stage_of("sync_stall_clear");

    fabric_shift = larger(reset_fabric.latency + reset_fabric.hold, reset_core_fabric.latency + reset_core_fabric.hold)
                   + 2.0 * DELTA;
    core_shift = larger(reset_fabric_core.latency + reset_fabric_core.hold, reset_core.latency + reset_core.hold)
                 + 2.0 * DELTA;
    core_shift = larger(core_shift, fabric_shift + crossing_lead(sync_request, "request"));
    core_shift = larger(core_shift, fabric_shift + crossing_lead(sync_stall_clear, "stall_clear"));

    $display("Layout %s, parasitics %s, corner %s, arrivals %s", about["layout"], about["parasitics"], about["corner"],
             about["arrivals"]);
    $display("Clocks %0.1f ps (fabric) and %0.1f ps (core), registers %0.1f and %0.1f ps behind their source clocks",
             fabric_period, core_period, fabric_shift, core_shift);
    $display("Case %s, fabric reset of %0.1f ps, %0d trials", trial_case, width_ps, trials);

    // power-up reset of both domains
    void'(reset_fabric.arrive(0.0, 1'b0));
    void'(reset_fabric_core.arrive(0.0, 1'b0));
    void'(reset_core.arrive(0.0, 1'b0));
    void'(reset_core_fabric.arrive(0.0, 1'b0));
    clocks_run = 1;
    fabric_cycles(10);
    drive_core_pin(1'b1);
    drive_fabric_pin(1'b1);
    fabric_cycles(10);
    if (dut.rst_fabric !== 1'b0 || dut.rst_core !== 1'b0 || dut.rst_fabric_core !== 1'b0)
      bench_fault("reset copies not released after power-up");

    start = $realtime;
    for (int index = 0; index < trials; index++) begin
      if (trial_case == "flag")
        flag_trial(index);
      else
        command_trial(index);
    end

    $display("");
    foreach (counts[name])
      $display("  %s %8d", padded(name), counts[name]);
    $display("  %s %8d", padded("inputs settled at random in a window"),
             reset_fabric.unsettled + reset_fabric_core.unsettled + sync_request.unsettled + sync_stall_clear.unsettled);
    $display("  %s %8.1f ps", padded("smallest margin at the core copy's end"), smallest_margin);
    $display("  %s %8d", padded("failures"), failures);
    $display("  %s %8.3f ms", padded("simulated time"), ($realtime - start) / 1.0e9);
    if (failures == 0)
      $display("RESET DELAYS PASS  %s, %0.1f ps, corner %s: 0 failures in %0d trials", trial_case, width_ps,
               about["corner"], trials);
    else
      $display("RESET DELAYS FAIL  %s, %0.1f ps, corner %s: %0d failures in %0d trials", trial_case, width_ps,
               about["corner"], failures, trials);
    $finish;
  end

endmodule
