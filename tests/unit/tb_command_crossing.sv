// ------------------------------------------------------------------------------
// tb_command_crossing  Registers, command crossing and resets
// ------------------------------------------------------------------------------

`timescale 1ps/1ps

module tb_command_crossing;

  localparam int LANES = 6;
  localparam int SETS = ((64 / (LANES + 3)) > 8) ? 8 : (64 / (LANES + 3));

  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_COMMIT = 12'h010;
  localparam logic [11:0] ADDR_QUEUE  = 12'h014;
  localparam logic [11:0] ADDR_STAGE  = 12'h020;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // ============================================================================
  // Clocks and resets
  // ============================================================================

  int core_half   = 471;
  int fabric_half = 943;

  logic clk_core   = 1'b0;
  logic clk_fabric = 1'b0;

  always #(core_half) clk_core = !clk_core;
  always #(fabric_half) clk_fabric = !clk_fabric;

  logic rst_core_n   = 1'b0;
  logic rst_fabric_n = 1'b0;
  logic test_mode    = 1'b0;
  logic scan_en      = 1'b0;

  logic rst_core;
  logic rst_core_fabric;
  logic rst_fabric;
  logic rst_fabric_core;

  rns_reset_sync u_reset_core        (.clk(clk_core),   .rst_n_async(rst_core_n),   .test_mode(test_mode), .rst(rst_core));
  rns_reset_sync u_reset_core_fabric (.clk(clk_fabric), .rst_n_async(rst_core_n),   .test_mode(test_mode), .rst(rst_core_fabric));
  rns_reset_sync u_reset_fabric      (.clk(clk_fabric), .rst_n_async(rst_fabric_n), .test_mode(test_mode), .rst(rst_fabric));
  rns_reset_sync u_reset_fabric_core (.clk(clk_core),   .rst_n_async(rst_fabric_n), .test_mode(test_mode), .rst(rst_fabric_core));

  // ============================================================================
  // Device under test
  // ============================================================================

  logic        awvalid = 1'b0;
  logic        awready;
  logic [11:0] awaddr  = '0;
  logic        wvalid  = 1'b0;
  logic        wready;
  logic [31:0] wdata   = '0;
  logic [3:0]  wstrb   = '0;
  logic        bvalid;
  logic        bready  = 1'b0;
  logic [1:0]  bresp;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [11:0] araddr  = '0;
  logic        rvalid;
  logic        rready  = 1'b0;
  logic [31:0] rdata;
  logic [1:0]  rresp;

  logic                cmd_req;
  logic                cmd_req_queue;
  logic [2:0]          cmd_req_set;
  logic [3:0]          cmd_req_word;
  logic [LANES*32-1:0] stage_data;
  logic                cmd_ack;
  logic                drop_fabric;
  logic                engine_busy = 1'b0;

  logic                cmd_valid;
  logic                cmd_queue;
  logic [2:0]          cmd_set;
  logic [3:0]          cmd_word;
  logic [LANES*32-1:0] cmd_data;
  logic                cmd_done;

  rns_axil_regs #(.LANES(LANES)) u_regs (
    .clk (clk_fabric), .rst (rst_fabric), .core_rst (rst_core_fabric), .scan_en (scan_en),
    .s_axil_awvalid (awvalid), .s_axil_awready (awready), .s_axil_awaddr (awaddr[11:2]),
    .s_axil_wvalid (wvalid), .s_axil_wready (wready), .s_axil_wdata (wdata), .s_axil_wstrb (wstrb),
    .s_axil_bvalid (bvalid), .s_axil_bready (bready), .s_axil_bresp (bresp),
    .s_axil_arvalid (arvalid), .s_axil_arready (arready), .s_axil_araddr (araddr[11:2]),
    .s_axil_rvalid (rvalid), .s_axil_rready (rready), .s_axil_rdata (rdata), .s_axil_rresp (rresp),
    .core_in_reset (rst_core), .engine_busy (engine_busy), .drop_fabric (drop_fabric), .cmd_ack (cmd_ack),
    .cmd_req (cmd_req), .cmd_queue (cmd_req_queue), .cmd_set (cmd_req_set), .cmd_word (cmd_req_word),
    .stage_data (stage_data)
  );

  rns_cmd_core #(.LANES(LANES)) u_core (
    .clk (clk_core), .rst_core (rst_core), .rst_fabric (rst_fabric_core), .scan_en (scan_en),
    .cmd_req (cmd_req), .cmd_queue_in (cmd_req_queue), .cmd_set_in (cmd_req_set), .cmd_word_in (cmd_req_word),
    .stage_data (stage_data), .cmd_ack (cmd_ack), .drop_fabric (drop_fabric),
    .cmd_valid (cmd_valid), .cmd_queue (cmd_queue), .cmd_set (cmd_set), .cmd_word (cmd_word),
    .cmd_data (cmd_data), .cmd_done (cmd_done)
  );

  // ============================================================================
  // Engine model: executes a command after a random number of cycles
  // ============================================================================

  // Style 0 answers cmd_done in the cycle of its action, style 1 one cycle later
  int engine_delay_max = 3;
  int engine_style     = 0;
  int engine_count     = 0;
  int engine_target    = 0;
  bit engine_taken     = 0;
  bit engine_acts;
  bit done_late        = 0;

  assign engine_acts = cmd_valid & !rst_core & !engine_taken & (engine_count >= engine_target);
  assign cmd_done    = (engine_style == 0) ? engine_acts : done_late;

  always @(posedge clk_core) begin
    if (rst_core | !cmd_valid | engine_acts)
      engine_count <= 0;
    else
      engine_count <= engine_count + 1;
    if (!cmd_valid | engine_acts)
      engine_target <= $urandom_range(engine_delay_max, 0);
    done_late <= engine_acts & !rst_core;
    if (rst_core | !cmd_valid)
      engine_taken <= 0;
    else if (engine_acts & (engine_style == 1))
      engine_taken <= 1;
  end

  // Command records: what the fabric issued and what the engine executed
  typedef struct packed {
    logic                queue;
    logic [2:0]          set;
    logic [3:0]          word;
    logic [LANES*32-1:0] data;
  } command_t;

  command_t issued[$];
  command_t executed[$];
  int       errors = 0;
  int       checks = 0;

  always @(posedge clk_fabric)
    if (u_regs.command_start & !rst_fabric & !rst_core_fabric)
      issued.push_back({u_regs.write_reg == u_regs.REG_QUEUE,
                        (u_regs.write_reg == u_regs.REG_QUEUE) ? u_regs.queue_set : u_regs.commit_set,
                        u_regs.commit_word, stage_data});

  always @(posedge clk_core)
    if (engine_acts)
      executed.push_back({cmd_queue, cmd_set, cmd_word, cmd_data});

  // Stable command data while presented
  command_t presented;

  always @(posedge clk_core) begin
    if (cmd_valid & u_core.valid_q & ($past(cmd_valid) === 1'b1))
      if ({cmd_queue, cmd_set, cmd_word, cmd_data} !== presented)
        fail("command changed while presented");
    presented <= {cmd_queue, cmd_set, cmd_word, cmd_data};
  end

  // Trace of the crossing between +trace_from and +trace_to (ps)
  longint trace_from = -1;
  longint trace_to   = -1;

  initial begin
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
  end

  always @(posedge clk_core)
    if (($time >= trace_from) && ($time <= trace_to) && (trace_from >= 0))
      $display("%0t core  rst_core %b rst_fabric %b req_seen %b low_seen %b conf %b valid %b ack %b done %b drop_f %b",
               $time, rst_core, rst_fabric_core, u_core.req_seen, u_core.low_seen, u_core.confirming,
               u_core.valid_q, u_core.ack_q, cmd_done, drop_fabric);

  always @(posedge clk_fabric)
    if (($time >= trace_from) && ($time <= trace_to) && (trace_from >= 0))
      $display("%0t fabric rst %b core_rst %b req %b ack_seen %b start %b held %b%b waits %b pins %b%b",
               $time, rst_fabric, rst_core_fabric, cmd_req, u_regs.ack_seen, u_regs.command_start,
               u_regs.aw_held, u_regs.w_held, u_regs.write_waits, rst_core_n, rst_fabric_n);

  // Requests withdrawn during their confirmation
  int withdrawn_count = 0;

  always @(posedge clk_core)
    if (u_core.withdrawn)
      withdrawn_count++;

  // Seen by the core half at all
  bit core_saw_request = 0;

  always @(posedge clk_core)
    if (u_core.req_seen)
      core_saw_request <= 1;

  // Width of the last request pulse on the fabric side
  realtime request_rise = 0;
  realtime request_width = 0;

  logic request_before = 0;

  always @(negedge clk_fabric) begin
    if (cmd_req & !request_before)
      request_rise = $realtime;
    if (!cmd_req & request_before)
      request_width = $realtime - request_rise;
    request_before = cmd_req;
  end

  // ============================================================================
  // Reporting
  // ============================================================================

  function automatic void fail(input string message);
    errors++;
    $display("FAIL %0t: %s", $time, message);
  endfunction

  function automatic void expect_equal(input string what, input logic [63:0] got, input logic [63:0] want);
    checks++;
    if (got !== want)
      fail($sformatf("%s: got %h, expected %h", what, got, want));
  endfunction

  // ============================================================================
  // AXI4-Lite master, driven and sampled at the falling edge
  // ============================================================================

  // A write whose AW and W were taken and whose response has not come
  bit write_pending = 0;

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input int aw_delay, input int w_delay, output logic [1:0] resp, output bit completed);
    bit aw_go = 0;
    bit w_go  = 0;
    bit b_go  = 0;
    bit aw_sent = 0;
    bit w_sent  = 0;
    int cycle = 0;
    logic [1:0] b_value = 2'bxx;
    completed = 0;
    resp = 2'bxx;
    forever begin
      @(negedge clk_fabric);
      if (rst_fabric) begin
        awvalid = 0;
        wvalid  = 0;
        bready  = 0;
        write_pending = 0;
        return;
      end
      if (aw_go) begin
        aw_sent = 1;
        awvalid = 0;
      end
      if (w_go) begin
        w_sent = 1;
        wvalid = 0;
      end
      if (b_go) begin
        bready = 0;
        resp = b_value;
        completed = 1;
        write_pending = 0;
        return;
      end
      write_pending = aw_sent & w_sent;
      if (!aw_sent & (cycle >= aw_delay)) begin
        awvalid = 1;
        awaddr  = addr;
      end
      if (!w_sent & (cycle >= w_delay)) begin
        wvalid = 1;
        wdata  = data;
        wstrb  = strb;
      end
      bready  = aw_sent & w_sent;
      aw_go   = awvalid & awready;
      w_go    = wvalid & wready;
      b_go    = bready & bvalid;
      b_value = bresp;
      cycle++;
      if (cycle > 100000) begin
        fail($sformatf("write to %h timed out", addr));
        awvalid = 0;
        wvalid  = 0;
        bready  = 0;
        return;
      end
    end
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          output bit completed);
    bit ar_go = 0;
    bit r_go  = 0;
    bit ar_sent = 0;
    int cycle = 0;
    logic [31:0] r_value;
    logic [1:0]  r_resp;
    completed = 0;
    forever begin
      @(negedge clk_fabric);
      if (rst_fabric) begin
        arvalid = 0;
        rready  = 0;
        return;
      end
      if (ar_go) begin
        ar_sent = 1;
        arvalid = 0;
      end
      if (r_go) begin
        rready = 0;
        data = r_value;
        resp = r_resp;
        completed = 1;
        return;
      end
      if (!ar_sent) begin
        arvalid = 1;
        araddr  = addr;
      end
      rready  = ar_sent;
      ar_go   = arvalid & arready;
      r_go    = rready & rvalid;
      r_value = rdata;
      r_resp  = rresp;
      cycle++;
      if (cycle > 100000) begin
        fail($sformatf("read of %h timed out", addr));
        arvalid = 0;
        rready  = 0;
        return;
      end
    end
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    bit completed;
    axi_write(addr, data, 4'hf, 0, 0, resp, completed);
    if (!completed | (resp !== OKAY))
      fail($sformatf("write %h = %h: completed %0d resp %b", addr, data, completed, resp));
  endtask

  task automatic write_expect(input logic [11:0] addr, input logic [31:0] data, input logic [1:0] want);
    logic [1:0] resp;
    bit completed;
    axi_write(addr, data, 4'hf, 0, 0, resp, completed);
    checks++;
    if (!completed | (resp !== want))
      fail($sformatf("write %h = %h: completed %0d resp %b, expected %b", addr, data, completed, resp, want));
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] want, input logic [1:0] want_resp);
    logic [31:0] data;
    logic [1:0]  resp;
    bit completed;
    axi_read(addr, data, resp, completed);
    checks++;
    if (!completed | (data !== want) | (resp !== want_resp))
      fail($sformatf("read %h: %h resp %b, expected %h resp %b", addr, data, resp, want, want_resp));
  endtask

  task automatic read_status(output logic [31:0] value);
    logic [1:0] resp;
    bit completed;
    axi_read(ADDR_STATUS, value, resp, completed);
    if (!completed)
      fail("status read did not complete");
  endtask

  task automatic wait_command_done(input int limit);
    logic [31:0] status;
    for (int i = 0; i < limit; i++) begin
      read_status(status);
      if (!status[0])
        return;
    end
    fail("CMD_BUSY did not fall");
  endtask

  task automatic fabric_cycles(input int count);
    repeat (count) @(negedge clk_fabric);
  endtask

  // ============================================================================
  // Reset helpers
  // ============================================================================

  function automatic int min_reset_length();
    int slower;
    slower = (core_half > fabric_half) ? 2 * core_half : 2 * fabric_half;
    return 3 * slower + 1;
  endfunction

  task automatic pulse_reset(input bit core, input bit fabric, input int length);
    if (core)
      rst_core_n = 0;
    if (fabric)
      rst_fabric_n = 0;
    #(length);
    if (core)
      rst_core_n = 1;
    if (fabric)
      rst_fabric_n = 1;
  endtask

  task automatic settle();
    // Both copies released in both domains, the request path quiet
    wait (!rst_core & !rst_fabric & !rst_core_fabric & !rst_fabric_core);
    fabric_cycles(12);
    repeat (40) @(negedge clk_core);
  endtask

  task automatic set_clocks(input int core_period, input int fabric_period);
    core_half   = core_period / 2;
    fabric_half = fabric_period / 2;
  endtask

  // ============================================================================
  // Tests
  // ============================================================================

  task automatic test_release_timing();
    int edges;
    int first;
    // Both resets held, then the fabric pin released between edges
    rst_core_n = 0;
    rst_fabric_n = 0;
    #(min_reset_length());
    rst_core_n = 1;
    #(min_reset_length());
    @(posedge clk_fabric);
    #(fabric_half / 2);
    awvalid = 1;
    awaddr  = ADDR_STAGE;
    wvalid  = 1;
    wdata   = 32'h1;
    wstrb   = 4'hf;
    rst_fabric_n = 1;
    edges = 0;
    first = 0;
    while (first == 0 && edges < 10) begin
      @(posedge clk_fabric);
      edges++;
      if (awvalid & awready)
        first = edges;
    end
`ifdef SYNC_JITTER
    checks++;
    if ((first != 3) && (first != 4))
      fail($sformatf("first AW transfer at edge %0d after fabric reset", first));
`else
    expect_equal("first AW transfer edge after fabric reset", first, 3);
`endif
    @(negedge clk_fabric);
    awvalid = 0;
    wvalid  = 0;
    bready  = 1;
    fabric_cycles(3);
    bready  = 0;

    // Core reset alone: readies low in the fabric domain until its copy releases
    settle();
    @(posedge clk_fabric);
    rst_core_n = 0;
    #(min_reset_length());
    @(posedge clk_fabric);
    #(fabric_half / 2);
    arvalid = 1;
    araddr  = ADDR_ID;
    checks++;
    if (arready)
      fail("ARREADY high during a core reset");
    rst_core_n = 1;
    edges = 0;
    first = 0;
    while (first == 0 && edges < 10) begin
      @(posedge clk_fabric);
      edges++;
      if (arvalid & arready)
        first = edges;
    end
`ifdef SYNC_JITTER
    checks++;
    if ((first != 3) && (first != 4))
      fail($sformatf("first AR transfer at edge %0d after core reset", first));
`else
    expect_equal("first AR transfer edge after core reset", first, 3);
`endif
    @(negedge clk_fabric);
    arvalid = 0;
    rready  = 1;
    fabric_cycles(3);
    rready  = 0;
    settle();
  endtask

  task automatic test_register_map();
    logic [31:0] id_value;
    logic [11:0] unmapped [8] = '{12'h008, 12'h00c, 12'h018, 12'h01c, 12'h040, 12'h100, 12'h7fc, 12'hffc};
    // A fabric reset clears the staging register
    pulse_reset(0, 1, min_reset_length());
    settle();
    id_value = {16'h5752, 8'(SETS), 8'(LANES)};
    read_expect(ADDR_ID, id_value, OKAY);
    read_expect(ADDR_STATUS, 32'h0, OKAY);
    read_expect(ADDR_COMMIT, 32'h0, OKAY);
    read_expect(ADDR_QUEUE, 32'h0, OKAY);
    for (int slot = 0; slot < 8; slot++)
      read_expect(ADDR_STAGE + 12'(4 * slot), 32'h0, OKAY);

    // Unmapped addresses
    foreach (unmapped[i]) begin
      logic [11:0] addr;
      addr = unmapped[i];
      read_expect(addr, 32'h0, SLVERR);
      write_expect(addr, 32'hffff_ffff, SLVERR);
    end

    // ID ignores writes, low address bits are ignored
    write_expect(ADDR_ID, 32'h1234_5678, OKAY);
    read_expect(ADDR_ID, id_value, OKAY);
    read_expect(ADDR_ID + 12'h3, id_value, OKAY);

    // STATUS write of ones changes nothing that is set
    write_expect(ADDR_STATUS, 32'hffff_ffff, OKAY);
    read_expect(ADDR_STATUS, 32'h0, OKAY);
    if (executed.size() != 0)
      fail("register map accesses executed a command");
  endtask

  task automatic test_stage();
    logic [1:0] resp;
    bit completed;
    // Full words
    for (int slot = 0; slot < 8; slot++)
      write_expect(ADDR_STAGE + 12'(4 * slot), 32'h1111_1111 * (slot + 1), OKAY);
    for (int slot = 0; slot < 8; slot++)
      read_expect(ADDR_STAGE + 12'(4 * slot), (slot < LANES) ? 32'h1111_1111 * (slot + 1) : 32'h0, OKAY);

    // Byte strobes
    for (int strobe = 0; strobe < 16; strobe++) begin
      logic [31:0] count_before;
      logic [31:0] after;
      count_before = 32'h1111_1111 * 3;
      axi_write(ADDR_STAGE + 12'h8, 32'hA5C3_9E71 ^ strobe, 4'(strobe), 0, 0, resp, completed);
      for (int part = 0; part < 4; part++)
        after[8*part +: 8] = strobe[part] ? (32'hA5C3_9E71 ^ strobe) >> (8 * part) : count_before[8*part +: 8];
      read_expect(ADDR_STAGE + 12'h8, after, OKAY);
      write_ok(ADDR_STAGE + 12'h8, count_before);
    end
  endtask

  task automatic test_channel_order();
    logic [1:0] resp;
    bit completed;
    // AW first, W first, together, with gaps
    for (int gap = 0; gap < 6; gap++) begin
      axi_write(ADDR_STAGE + 12'h4, 32'h0100 + gap, 4'hf, 0, gap, resp, completed);
      expect_equal("AW first response", {completed, resp}, {1'b1, OKAY});
      read_expect(ADDR_STAGE + 12'h4, 32'h0100 + gap, OKAY);
      axi_write(ADDR_STAGE + 12'h4, 32'h0200 + gap, 4'hf, gap, 0, resp, completed);
      expect_equal("W first response", {completed, resp}, {1'b1, OKAY});
      read_expect(ADDR_STAGE + 12'h4, 32'h0200 + gap, OKAY);
    end
  endtask

  task automatic test_same_cycle();
    logic [31:0] data;
    logic [1:0]  resp_r;
    logic [1:0]  resp_w;
    bit          done_r;
    bit          done_w;
    write_ok(ADDR_STAGE + 12'hc, 32'h0000_0abc);
    fork
      axi_write(ADDR_STAGE + 12'hc, 32'h0000_0def, 4'hf, 0, 0, resp_w, done_w);
      axi_read(ADDR_STAGE + 12'hc, data, resp_r, done_r);
    join
    expect_equal("read in the write's cycle returns the old value", data, 32'h0000_0abc);
    read_expect(ADDR_STAGE + 12'hc, 32'h0000_0def, OKAY);
  endtask

  task automatic test_commands();
    logic [31:0] word;
    int count_before;
    // In range
    engine_delay_max = 3;
    for (int set = 0; set < 8; set++) begin
      for (int index = 0; index < 16; index++) begin
        bit valid;
        valid = (set < SETS) && (index <= LANES + 2);
        write_ok(ADDR_STAGE, {8'(set), 8'(index), 16'h5a5a});
        count_before = executed.size();
        write_expect(ADDR_COMMIT, 32'(index) | (32'(set) << 8) | 32'hffff_f0f0 & 32'hffff_f8f0, valid ? OKAY : SLVERR);
        wait_command_done(50);
        repeat (20) @(negedge clk_core);
        if (valid) begin
          expect_equal("commit executed once", executed.size(), count_before + 1);
          if (executed.size() == count_before + 1)
            expect_equal("commit fields", {executed[count_before].queue, executed[count_before].set, executed[count_before].word,
                                           executed[count_before].data[31:0]},
                         {1'b0, 3'(set), 4'(index), 8'(set), 8'(index), 16'h5a5a});
        end else
          expect_equal("out-of-range commit not executed", executed.size(), count_before);
      end
    end
    for (int set = 0; set < 8; set++) begin
      bit valid;
      valid = set < SETS;
      count_before = executed.size();
      write_expect(ADDR_QUEUE, 32'(set) | 32'hffff_fff8, valid ? OKAY : SLVERR);
      wait_command_done(50);
      repeat (20) @(negedge clk_core);
      expect_equal("queue executed", executed.size(), count_before + (valid ? 1 : 0));
      if (valid & (executed.size() == count_before + 1))
        expect_equal("queue fields", {executed[count_before].queue, executed[count_before].set}, {1'b1, 3'(set)});
    end
    read_status(word);
    expect_equal("status after commands", word, 32'h0);
  endtask

  task automatic test_hold_rule();
    logic [1:0]  resp;
    bit          completed;
    logic [31:0] status;
    int          count_before;
    realtime     b_time;
    realtime     done_time;
    // Slow engine: the next STAGE write waits for the commit
    engine_delay_max = 0;
    write_ok(ADDR_STAGE, 32'h0000_1111);
    engine_delay_max = 300;
    count_before = executed.size();
    write_ok(ADDR_COMMIT, 32'h0000_0001);
    fork
      begin
        axi_write(ADDR_STAGE, 32'h0000_2222, 4'hf, 0, 0, resp, completed);
        b_time = $realtime;
      end
      begin
        // Reads are not held
        fabric_cycles(10);
        read_status(status);
        expect_equal("CMD_BUSY while a write is held", status[0], 1'b1);
        read_expect(ADDR_STAGE, 32'h0000_1111, OKAY);
        wait (executed.size() == count_before + 1);
        done_time = $realtime;
      end
    join
    expect_equal("held write response", {completed, resp}, {1'b1, OKAY});
    checks++;
    if (b_time <= done_time)
      fail("held STAGE write answered count_before its commit was done");
    if (executed.size() == count_before + 1)
      expect_equal("commit carries the staging count_before the held write", executed[count_before].data[31:0], 32'h1111);
    read_expect(ADDR_STAGE, 32'h0000_2222, OKAY);

    // Queue after commit, commit after queue, without polling
    engine_delay_max = 40;
    count_before = executed.size();
    write_ok(ADDR_STAGE, 32'h0000_3333);
    write_ok(ADDR_COMMIT, 32'h0000_0102);
    write_ok(ADDR_QUEUE, 32'h0000_0001);
    write_ok(ADDR_STAGE, 32'h0000_4444);
    write_ok(ADDR_COMMIT, 32'h0000_0203);
    wait_command_done(200);
    repeat (20) @(negedge clk_core);
    expect_equal("back-to-back commands executed", executed.size(), count_before + 3);
    if (executed.size() == count_before + 3) begin
      expect_equal("first commit", {executed[count_before].queue, executed[count_before].set, executed[count_before].word,
                                    executed[count_before].data[31:0]}, {1'b0, 3'd1, 4'd2, 32'h3333});
      expect_equal("queue in order", {executed[count_before + 1].queue, executed[count_before + 1].set}, {1'b1, 3'd1});
      expect_equal("second commit", {executed[count_before + 2].queue, executed[count_before + 2].set, executed[count_before + 2].word,
                                     executed[count_before + 2].data[31:0]}, {1'b0, 3'd2, 4'd3, 32'h4444});
    end

    // ID and STATUS are not held
    engine_delay_max = 300;
    write_ok(ADDR_COMMIT, 32'h0000_0000);
    fork
      begin
        axi_write(ADDR_STATUS, 32'h0000_0004, 4'hf, 0, 0, resp, completed);
        read_status(status);
        expect_equal("STATUS write not held", status[0], 1'b1);
      end
    join
    wait_command_done(400);
    engine_delay_max = 3;
  endtask

  // Order and uniqueness of every executed command against the issued ones
  int match_index = 0;

  task automatic check_records(input string where);
    for (int k = match_index; k < executed.size(); k++) begin
      bit found;
      found = 0;
      while (!found && issued.size() > 0) begin
        command_t candidate;
        candidate = issued.pop_front();
        if (candidate == executed[k])
          found = 1;
      end
      checks++;
      if (!found)
        fail($sformatf("%s: executed command %h was not issued, or was executed twice or out of order",
                       where, executed[k]));
    end
    match_index = executed.size();
  endtask

  int id_counter = 1;

  task automatic issue_commit(output int id);
    id = id_counter++;
    write_ok(ADDR_STAGE, 32'(id));
    write_ok(ADDR_STAGE + 12'h4, ~32'(id));
    write_ok(ADDR_COMMIT, 32'($urandom_range(LANES + 2, 0)) | (32'($urandom_range(SETS - 1, 0)) << 8));
  endtask

  task automatic test_random_ratios(input int runs, input int commands);
    for (int run = 0; run < runs; run++) begin
      int core_period;
      int fabric_period;
      core_period   = 2 * $urandom_range(2000, 250);
      fabric_period = 2 * $urandom_range(2000, 250);
      set_clocks(core_period, fabric_period);
      pulse_reset(1, 1, min_reset_length());
      settle();
      engine_delay_max = $urandom_range(20, 0);
      for (int k = 0; k < commands; k++) begin
        int id;
        if ($urandom_range(3, 0) == 0)
          write_ok(ADDR_QUEUE, 32'($urandom_range(SETS - 1, 0)));
        else
          issue_commit(id);
      end
      wait_command_done(1000);
      repeat (40) @(negedge clk_core);
      expect_equal($sformatf("ratio run %0d (%0d/%0d ps): all issued executed", run, core_period, fabric_period),
                   issued.size() - (executed.size() - match_index), 0);
      check_records("random ratio");
      expect_equal("no issued command left", issued.size(), 0);
    end
  endtask

  // Was a write waiting for its response when the core reset reached the fabric domain
  bit core_reset_noted   = 0;
  bit held_at_core_reset = 0;

  always @(negedge clk_fabric) begin
    if (rst_core_fabric & !core_reset_noted) begin
      core_reset_noted   = 1;
      held_at_core_reset = write_pending & !bvalid;
    end
    if (!rst_core_fabric)
      core_reset_noted = 0;
  end

  // Reset in each part of a command handshake
  int missed_by_core = 0;
  int flagged_after_execution = 0;

  task automatic sweep_reset(input bit core, input bit fabric, input int core_period, input int fabric_period,
                             input int step);
    int window;
    set_clocks(core_period, fabric_period);
    pulse_reset(1, 1, min_reset_length());
    settle();
    window = 8 * fabric_period + 16 * core_period;
    for (int offset = 0; offset < window; offset += step) begin
      logic [31:0] status;
      logic [1:0]  resp;
      logic [1:0]  held_resp;
      bit          completed;
      bit          held_completed;
      int          id;
      int          issued_before;
      int          executed_before;
      bit          was_issued;
      bit          was_executed;
      int          length;

      engine_delay_max = $urandom_range(3, 0);
      write_ok(ADDR_STATUS, 32'h4);
      id = id_counter++;
      write_ok(ADDR_STAGE, 32'(id));
      write_ok(ADDR_STAGE + 12'h4, 32'h0);
      issued_before   = issued.size();
      executed_before = executed.size();
      core_saw_request = 0;
      length = min_reset_length() + (($urandom_range(3, 0) == 0) ? $urandom_range(4 * fabric_period, 0) : 0);
      held_completed = 0;
      held_at_core_reset = 0;
      fork
        begin
          axi_write(ADDR_COMMIT, 32'h0000_0001, 4'hf, 0, $urandom_range(1, 0), resp, completed);
          // Held behind the commit
          if (completed)
            axi_write(ADDR_STAGE + 12'h4, 32'hbeef, 4'hf, 0, 0, held_resp, held_completed);
        end
        begin
          @(negedge clk_fabric);
          #(offset);
          pulse_reset(core, fabric, length);
        end
      join
      settle();
      repeat (20) @(negedge clk_core);

      was_issued   = issued.size() > issued_before;
      was_executed = executed.size() > executed_before;
      read_status(status);

      if (core & fabric) begin
        expect_equal("both resets: DROP_CORE", status[2], 1'b0);
        expect_equal("both resets: DROP_FABRIC", status[3], 1'b0);
      end else if (core) begin
        expect_equal("core reset: DROP_FABRIC", status[3], 1'b0);
        if (was_issued & !was_executed)
          expect_equal($sformatf("core reset at %0d: DROP_CORE for a dropped command", offset), status[2], 1'b1);
        if (!was_issued)
          expect_equal("core reset: DROP_CORE without a command", status[2], 1'b0);
        if (was_executed & status[2])
          flagged_after_execution++;
        if (held_completed) begin
          logic [31:0] stage1;
          logic [1:0]  stage_resp;
          bit          stage_done;
          axi_read(ADDR_STAGE + 12'h4, stage1, stage_resp, stage_done);
          checks++;
          if ((held_resp == SLVERR) != (stage1 == 32'h0))
            fail($sformatf("held write answered %b but STAGE[1] is %h", held_resp, stage1));
          expect_equal($sformatf("core reset at %0d: held write response", offset), held_resp,
                       held_at_core_reset ? SLVERR : OKAY);
        end
      end else begin
        expect_equal("fabric reset: DROP_CORE", status[2], 1'b0);
        // A request cut within two core cycles can pass between the core's samples
        if (was_issued & !was_executed & !core_saw_request & (request_width < 2 * core_period) & !status[3])
          missed_by_core++;
        else
          expect_equal($sformatf("fabric reset at %0d (request %0.0f ps, seen %0d): DROP_FABRIC", offset,
                                 request_width, core_saw_request), status[3], was_issued & !was_executed);
      end
      if (executed.size() > executed_before + 1)
        fail("one command executed more than once");
      check_records("reset sweep");
      issued.delete();
      match_index = executed.size();

      // The next command is taken once and clears DROP_FABRIC
      write_ok(ADDR_STATUS, 32'h4);
      executed_before = executed.size();
      issue_commit(id);
      wait_command_done(200);
      repeat (20) @(negedge clk_core);
      expect_equal("command after the reset executed once", executed.size(), executed_before + 1);
      check_records("after reset");
      read_status(status);
      expect_equal("status after the next command", status[3:0], 4'h0);
    end
  endtask

  // Random resets under continuous traffic
  task automatic test_reset_storm(input int runs);
    for (int run = 0; run < runs; run++) begin
      int core_period;
      int fabric_period;
      bit stop;
      core_period   = 2 * $urandom_range(2000, 250);
      fabric_period = 2 * $urandom_range(2000, 250);
      set_clocks(core_period, fabric_period);
      pulse_reset(1, 1, min_reset_length());
      settle();
      engine_delay_max = $urandom_range(20, 0);
      stop = 0;
      fork
        begin
          while (!stop) begin
            logic [1:0] resp;
            bit completed;
            int id;
            id = id_counter++;
            wait (!rst_fabric);
            axi_write(ADDR_STAGE, 32'(id), 4'hf, $urandom_range(2, 0), $urandom_range(2, 0), resp, completed);
            axi_write(ADDR_STAGE + 12'h10, ~32'(id), 4'hf, 0, 0, resp, completed);
            if ($urandom_range(1, 0))
              axi_write(ADDR_QUEUE, 32'($urandom_range(7, 0)), 4'hf, $urandom_range(2, 0), 0, resp, completed);
            else
              axi_write(ADDR_COMMIT, 32'($urandom_range(15, 0)) | (32'($urandom_range(7, 0)) << 8), 4'hf, 0,
                        $urandom_range(2, 0), resp, completed);
          end
        end
        begin
          for (int k = 0; k < 12; k++) begin
            int kind;
            #($urandom_range(40 * fabric_period, 2 * core_period));
            kind = $urandom_range(2, 0);
            pulse_reset(kind != 1, kind != 0, min_reset_length() + $urandom_range(2 * fabric_period, 0));
          end
          #(20 * fabric_period);
          stop = 1;
        end
      join
      settle();
      check_records("reset storm");
      issued.delete();
      match_index = executed.size();
    end
  endtask

  // ============================================================================
  // Sequence
  // ============================================================================

  initial begin
    void'($value$plusargs("engine_style=%d", engine_style));
    set_clocks(942, 1886);
    #(10000);
    rst_core_n = 1;
    rst_fabric_n = 1;
    settle();

    test_release_timing();
    test_register_map();
    test_stage();
    test_channel_order();
    test_same_cycle();
    test_commands();
    test_hold_rule();
    check_records("directed");
    issued.delete();
    match_index = executed.size();
    $display("directed tests done: %0d checks, %0d errors", checks, errors);

    test_random_ratios(12, 25);
    $display("random ratios done: %0d checks, %0d errors", checks, errors);

    for (int kind = 0; kind < 3; kind++) begin
      bit core;
      bit fabric;
      core   = (kind != 1);
      fabric = (kind != 0);
      sweep_reset(core, fabric, 942, 1886, 97);
      sweep_reset(core, fabric, 1000, 1000, 83);
      sweep_reset(core, fabric, 942, 5000, 211);
      sweep_reset(core, fabric, 2500, 900, 131);
      sweep_reset(core, fabric, 2600, 700, 29);
      sweep_reset(core, fabric, 1900, 1000, 41);
      $display("reset sweep core %0d fabric %0d done: %0d checks, %0d errors", core, fabric, checks, errors);
    end

    test_reset_storm(8);
    $display("reset storm done: %0d checks, %0d errors", checks, errors);

    $display("requests cut within two core cycles and never seen by the core: %0d", missed_by_core);
    $display("commands executed and flagged DROP_CORE: %0d", flagged_after_execution);
    $display("requests withdrawn during confirmation: %0d", withdrawn_count);
    $display("%0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
