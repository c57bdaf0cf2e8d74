// =============================================================================
// kava_rbe_tb.sv
// Self-checking top-level testbench of KAVA-RBE
// =============================================================================

`timescale 1ns/1ps

module kava_rbe_tb;

  import kava_rbe_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Scenario identifiers of tests/cases/stripes.hex
  // ---------------------------------------------------------------------------

  localparam int SC_WORKLOAD       = 1;
  localparam int SC_N15            = 2;
  localparam int SC_DEADLOCK       = 3;
  localparam int SC_UPDATES        = 4;
  localparam int SC_PRESSURE       = 5;
  localparam int SC_ERRORS_SINGLE  = 9;
  localparam int SC_ERRORS_DOUBLE  = 10;
  localparam int SC_RESETS         = 11;
  localparam int SC_FAILURE_BEFORE = 12;
  localparam int SC_FAILURE_AFTER  = 13;
  localparam int SC_QUEUE_FULL     = 14;

  localparam int MARK_UPDATE  = 0;
  localparam int MARK_COMMAND = 1;
  localparam int MARK_MIXED   = 2;

  localparam int ACK_CYCLES     = 25;
  localparam int COMMAND_CYCLES = 100;
  localparam int ADMIT_CYCLES   = 200;

  // ---------------------------------------------------------------------------
  // Ports of the block
  // ---------------------------------------------------------------------------

  logic        core_clk;
  logic        cfg_clk;
  logic        core_rst_n;
  logic        cfg_rst_n;

  logic        sv0_tvalid;
  logic        sv0_tready;
  logic [63:0] sv0_tdata;
  logic [15:0] sv0_tuser;
  logic        sv0_tlast;
  logic        sv1_tvalid;
  logic        sv1_tready;
  logic [63:0] sv1_tdata;
  logic [15:0] sv1_tuser;
  logic        sv1_tlast;

  logic        rc_tvalid;
  logic        rc_tready;
  logic [63:0] rc_tdata;
  logic [27:0] rc_tuser;
  logic        rc_tlast;

  logic        rq_valid;
  logic        rq_ready;
  logic [47:0] rq_data;

  logic        bu_valid;
  logic        bu_ready;
  logic [31:0] bu_data;

  logic        rp_req;
  logic        rp_we;
  logic [11:0] rp_addr;
  logic [31:0] rp_wdata;
  logic        rp_ack;
  logic [31:0] rp_rdata;
  logic        rp_irq;

  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  kava_rbe dut (
    .core_clk   (core_clk),
    .cfg_clk    (cfg_clk),
    .core_rst_n (core_rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .sv0_tvalid (sv0_tvalid),
    .sv0_tready (sv0_tready),
    .sv0_tdata  (sv0_tdata),
    .sv0_tuser  (sv0_tuser),
    .sv0_tlast  (sv0_tlast),
    .sv1_tvalid (sv1_tvalid),
    .sv1_tready (sv1_tready),
    .sv1_tdata  (sv1_tdata),
    .sv1_tuser  (sv1_tuser),
    .sv1_tlast  (sv1_tlast),
    .rc_tvalid  (rc_tvalid),
    .rc_tready  (rc_tready),
    .rc_tdata   (rc_tdata),
    .rc_tuser   (rc_tuser),
    .rc_tlast   (rc_tlast),
    .rq_valid   (rq_valid),
    .rq_ready   (rq_ready),
    .rq_data    (rq_data),
    .bu_valid   (bu_valid),
    .bu_ready   (bu_ready),
    .bu_data    (bu_data),
    .rp_req     (rp_req),
    .rp_we      (rp_we),
    .rp_addr    (rp_addr),
    .rp_wdata   (rp_wdata),
    .rp_ack     (rp_ack),
    .rp_rdata   (rp_rdata),
    .rp_irq     (rp_irq),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  kava_rbe_tb_fabric fabric (
    .clk        (core_clk),
    .core_rst_n (core_rst_n),
    .rq_valid   (rq_valid),
    .rq_ready   (rq_ready),
    .rq_data    (rq_data),
    .sv0_tvalid (sv0_tvalid),
    .sv0_tready (sv0_tready),
    .sv0_tdata  (sv0_tdata),
    .sv0_tuser  (sv0_tuser),
    .sv0_tlast  (sv0_tlast),
    .sv1_tvalid (sv1_tvalid),
    .sv1_tready (sv1_tready),
    .sv1_tdata  (sv1_tdata),
    .sv1_tuser  (sv1_tuser),
    .sv1_tlast  (sv1_tlast)
  );

  kava_rbe_tb_scoreboard board (
    .clk        (core_clk),
    .core_rst_n (core_rst_n),
    .rq_valid   (rq_valid),
    .rq_ready   (rq_ready),
    .rq_data    (rq_data),
    .rc_tvalid  (rc_tvalid),
    .rc_tready  (rc_tready),
    .rc_tdata   (rc_tdata),
    .rc_tuser   (rc_tuser),
    .rc_tlast   (rc_tlast),
    .bu_valid   (bu_valid),
    .bu_ready   (bu_ready),
    .bu_data    (bu_data),
    .sv0_tvalid (sv0_tvalid),
    .sv0_tready (sv0_tready),
    .sv1_tvalid (sv1_tvalid),
    .sv1_tready (sv1_tready)
  );

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------

  real          core_period;
  real          cfg_phase;
  string        test;
  int           seed;
  bit           trace;

  logic [127:0] cases [0:511];
  logic [31:0]  coefficients [0:255];
  logic [31:0]  estimates [0:3];
  bit           coefficient_loaded [256];

  logic [31:0]  shadow_layout;
  logic [31:0]  shadow_failed0;
  logic [31:0]  shadow_failed1;
  logic [31:0]  shadow_irq_enable;
  bit           running;

  bit           host_busy;
  bit           cfg_reset_check;
  int           cfg_reset_low;
  int           cfg_reset_high;
  logic         rp_ack_q;
  logic         rp_req_q;

  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s (at %0.3f ns)", test, message, $realtime);
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Clocks, watchdog and configuration-domain port checks
  // ---------------------------------------------------------------------------

  initial begin
    core_clk = 1'b0;
    cfg_clk  = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    cfg_phase = real'($urandom_range(0, 3999)) / 1000.0;
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(cfg_phase);
        forever #2.0 cfg_clk = ~cfg_clk;
      end
      begin
        #(1_000_000.0);
        fail("watchdog");
      end
    join_none
  end

  // rp_ack and rp_irq stay low in a configuration reset, and rp_ack only
  // answers a raised request.
  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_reset_low++;
      cfg_reset_high = 0;
    end else begin
      cfg_reset_high++;
      if (cfg_reset_high > 1) cfg_reset_low = 0;
    end
    if (!cfg_rst_n && cfg_reset_low >= 4 && (rp_ack || rp_irq))
      fail("rp_ack or rp_irq high during a configuration reset");
    if (trace && rp_ack != rp_ack_q) $display("%0.3f rp_ack %b rp_req %b", $realtime, rp_ack, rp_req);
    if (cfg_reset_check && rp_ack && !rp_ack_q && !rp_req && !rp_req_q)
      fail("rp_ack raised with no request");
    rp_ack_q = rp_ack;
    rp_req_q = rp_req;
  end

  // ---------------------------------------------------------------------------
  // Register host on cfg_clk
  // ---------------------------------------------------------------------------

  // Bench inputs change a little after the clock edge. The simulator lets a
  // task resumed on an edge change an input before the block samples it.
  task automatic host_raise(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(posedge cfg_clk);
    #(0.2);
    rp_req   = 1'b1;
    rp_we    = write;
    rp_addr  = address;
    rp_wdata = data;
  endtask

  task automatic host_wait_ack(input int limit, output bit acked, output logic [31:0] data);
    acked = 1'b0;
    data  = 32'd0;
    for (int i = 0; i < limit; i++) begin
      @(posedge cfg_clk);
      if (rp_ack) begin
        acked = 1'b1;
        data  = rp_rdata;
        return;
      end
    end
  endtask

  task automatic host_drop();
    #(0.2);
    rp_req = 1'b0;
    for (int i = 0; i < ACK_CYCLES; i++) begin
      @(posedge cfg_clk);
      if (!rp_ack) return;
    end
    fail("rp_ack stays high after the request fell");
  endtask

  task automatic host_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                             input int limit, output logic [31:0] result);
    bit acked;
    while (host_busy) @(posedge cfg_clk);
    host_busy = 1'b1;
    host_raise(write, address, data);
    host_wait_ack(limit, acked, result);
    if (trace) $display("%0.3f host %s 0x%03h %h", $realtime, write ? "write" : "read", address,
                        write ? data : result);
    if (!acked) fail($sformatf("no acknowledge for %s of 0x%03h within %0d cycles",
                               write ? "write" : "read", address, limit));
    host_drop();
    host_busy = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    host_access(1'b1, address, data, address == REG_BITMAP_CMD ? COMMAND_CYCLES : ACK_CYCLES, unused);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    host_access(1'b0, address, 32'd0, ACK_CYCLES, data);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected,
                            input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register 0x%03h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic expect_irq(input bit value, input string what);
    repeat (6) @(posedge cfg_clk);
    if (rp_irq !== value) fail($sformatf("%s: rp_irq is %b, expected %b", what, rp_irq, value));
  endtask

  task automatic expect_error(input logic [3:0] bits, input string what);
    logic [31:0] value;
    reg_read(REG_ERROR, value);
    if (value !== {28'd0, bits}) fail($sformatf("%s: ERROR reads %h, expected %h", what, value, bits));
    expect_irq(|(bits & shadow_irq_enable[3:0]), what);
  endtask

  task automatic clear_errors();
    reg_write(REG_ERROR, 32'h0000_000F);
    expect_error(4'd0, "errors cleared");
  endtask

  // ---------------------------------------------------------------------------
  // Firmware steps
  // ---------------------------------------------------------------------------

  task automatic fw_layout(input int n, input int group_log2);
    shadow_layout = {21'd0, 3'(group_log2), 3'd0, 5'(n)};
    reg_write(REG_LAYOUT, shadow_layout);
    board.layout_n   = n;
    board.group_size = 1 << group_log2;
    fabric.layout_n  = n;
  endtask

  task automatic fw_failed(input int index, input logic [6:0] failed);
    logic [31:0] word;
    word = {failed[6], 25'd0, failed[5:0]};
    reg_write(index == 0 ? REG_FAILED0 : REG_FAILED1, word);
    if (index == 0) begin
      shadow_failed0 = word;
      board.failed0  = failed;
    end else begin
      shadow_failed1 = word;
      board.failed1  = failed;
    end
  endtask

  task automatic load_coefficient(input int pattern);
    if (coefficient_loaded[pattern]) return;
    reg_write(REG_COEFFICIENT + 12'(4 * pattern), coefficients[pattern]);
    coefficient_loaded[pattern] = 1'b1;
  endtask

  task automatic bu_send(input logic [31:0] word);
    int waited;
    @(posedge core_clk);
    #(0.1);
    bu_valid = 1'b1;
    bu_data  = word;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
      if (waited > 400) fail($sformatf("bitmap update %h not taken", word));
    end while (!bu_ready);
    #(0.1);
    bu_valid = 1'b0;
    bu_data  = $urandom();
  endtask

  // Sets enter the model when the command starts, because the block may
  // admit the stripe before the acknowledge crosses back.
  task automatic bitmap_command(input logic [31:0] word);
    if (word[15]) board.apply_update(word);
    reg_write(REG_BITMAP_CMD, word);
    if (!word[15]) board.apply_update(word);
  endtask

  task automatic mark(input int stripe, input bit single, input bit value, input int mode);
    logic [31:0] word;
    word = {16'($urandom()), value, single, 14'(stripe)};
    if (mode == MARK_COMMAND || (mode == MARK_MIXED && $urandom_range(0, 1) == 1)) bitmap_command(word);
    else bu_send(word);
  endtask

  task automatic start_run();
    while (!fabric.empty()) @(posedge core_clk);
    fabric.drop_dead();
    board.flush();
    board.epoch ^= 1'b1;
    board.run    = 1'b1;
    reg_write(REG_CTRL, 32'd1);
    running = 1'b1;
  endtask

  // Clearing the run bit: the request and East beat on the ports may still be
  // taken once, and every later survivor beat counts as stale.
  task automatic stop_run();
    logic [31:0] stale_before;
    logic [31:0] stale_after;
    longint      delivered;
    reg_read(REG_STALE_COUNT, stale_before);
    fabric.hold    = 1'b1;
    fabric.rq_hold = 1'b1;
    board.rc_hold  = 1'b1;
    repeat (4) @(posedge core_clk);
    while (fabric.presenting[0] || fabric.presenting[1]) @(posedge core_clk);
    delivered = fabric.total_delivered();
    reg_write(REG_CTRL, 32'd0);
    running   = 1'b0;
    board.run = 1'b0;
    @(posedge core_clk);
    board.grace_request = rq_valid;
    board.grace_east    = rc_tvalid;
    fabric.rq_hold = 1'b0;
    board.rc_hold  = 1'b0;
    repeat (8) @(posedge core_clk);
    if (board.grace_request || board.grace_east) fail("presented request or East beat not kept");
    board.flush();
    fabric.hold = 1'b0;
    while (!fabric.empty()) @(posedge core_clk);
    repeat (20) @(posedge core_clk);
    reg_read(REG_STALE_COUNT, stale_after);
    if (longint'(stale_after) != longint'(stale_before) + fabric.total_delivered() - delivered)
      fail($sformatf("STALE_COUNT %0d after the run bit fell, expected %0d", stale_after,
                     longint'(stale_before) + fabric.total_delivered() - delivered));
    wait_not_busy();
  endtask

  task automatic wait_not_busy();
    logic [31:0] status;
    for (int i = 0; i < 50; i++) begin
      reg_read(REG_STATUS, status);
      if (!status[STATUS_BUSY]) return;
    end
    fail("STATUS.BUSY stays high with no work");
  endtask

  task automatic wait_done(input longint limit);
    longint start;
    start = board.cycle;
    while (board.pending() || !fabric.empty()) begin
      repeat (16) @(posedge core_clk);
      if (board.cycle - board.last_activity > 5000)
        fail($sformatf("no progress with work pending (%0d double, %0d single, %0d active)",
                       board.double_count, board.single_count, board.active_count));
      if (board.cycle - start > limit) fail("work not finished in time");
    end
  endtask

  // Bitmap counts match the model while East is held, so that no completion
  // clear is in flight during the read.
  task automatic check_counts(input string what);
    logic [31:0] value;
    board.rc_hold = 1'b1;
    repeat (12) @(posedge core_clk);
    reg_read(REG_DOUBLE_COUNT, value);
    if (value !== board.double_count)
      fail($sformatf("%s: DOUBLE_COUNT %0d, model %0d", what, value, board.double_count));
    reg_read(REG_SINGLE_COUNT, value);
    if (value !== board.single_count)
      fail($sformatf("%s: SINGLE_COUNT %0d, model %0d", what, value, board.single_count));
    reg_read(REG_DONE_COUNT, value);
    if (value !== board.done_count)
      fail($sformatf("%s: DONE_COUNT %0d, model %0d", what, value, board.done_count));
    board.rc_hold = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Cases from the model
  // ---------------------------------------------------------------------------

  function automatic int case_id(int i);
    return int'(cases[i][127:120]);
  endfunction

  function automatic int case_stripe(int i);
    return int'(cases[i][97:84]);
  endfunction

  function automatic bit case_single(int i);
    return cases[i][83];
  endfunction

  function automatic bit case_mismatch(int i);
    return cases[i][82];
  endfunction

  task automatic scenario_layout(input int id);
    int first;
    int count;
    int lost0;
    int lost1;
    int expected_count;
    first = -1;
    for (int i = 0; i < 512 && case_id(i) != 255; i++) if (case_id(i) == id && first < 0) first = i;
    if (first < 0) fail($sformatf("scenario %0d missing from the cases", id));
    fw_layout(int'(cases[first][119:115]), int'(cases[first][114:112]));
    fw_failed(0, cases[first][111:105]);
    fw_failed(1, cases[first][104:98]);
    for (int s = 0; s < STRIPES; s++) board.signature_known[s] = 1'b0;
    for (int i = first; i < 512 && case_id(i) == id; i++) begin
      lost_of(case_stripe(i), board.layout_n, board.group_size, board.failed0, board.failed1,
              count, lost0, lost1);
      expected_count = (cases[i][81:77] == 5'd31) ? 0 : (cases[i][76:72] == 5'd31) ? 1 : 2;
      if (count != expected_count || (count > 0 && lost0 != int'(cases[i][81:77])) ||
          (count > 1 && lost1 != int'(cases[i][76:72])))
        fail($sformatf("bench layout differs from the model for stripe %0d", case_stripe(i)));
      if (!case_mismatch(i)) begin
        if (pattern_of(count, lost0, lost1) != int'(cases[i][71:64]))
          fail($sformatf("bench pattern differs from the model for stripe %0d", case_stripe(i)));
        load_coefficient(int'(cases[i][71:64]));
        board.signature_known[case_stripe(i)]    = 1'b1;
        board.signature_expected[case_stripe(i)] = cases[i][63:0];
      end
    end
  endtask

  task automatic scenario_mark(input int id, input int mode);
    for (int i = 0; i < 512 && case_id(i) != 255; i++)
      if (case_id(i) == id && !case_mismatch(i)) mark(case_stripe(i), case_single(i), 1'b1, mode);
  endtask

  function automatic int scenario_stripe(int id, int index);
    int seen;
    seen = 0;
    for (int i = 0; i < 512 && case_id(i) != 255; i++) begin
      if (case_id(i) == id) begin
        if (seen == index) return case_stripe(i);
        seen++;
      end
    end
    return -1;
  endfunction

  function automatic int scenario_size(int id);
    int count;
    count = 0;
    for (int i = 0; i < 512 && case_id(i) != 255; i++) if (case_id(i) == id) count++;
    return count;
  endfunction

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  task automatic core_reset_pulse(input real length);
    core_rst_n = 1'b0;
    board.clear_all();
    #(length);
    core_rst_n = 1'b1;
  endtask

  task automatic reset_shadows();
    shadow_layout     = LAYOUT_RESET;
    shadow_failed0    = 32'd0;
    shadow_failed1    = 32'd0;
    shadow_irq_enable = 32'h0000_000F;
    board.layout_n    = 16;
    board.group_size  = 32;
    board.failed0     = 7'd0;
    board.failed1     = 7'd0;
    fabric.layout_n   = 16;
    running           = 1'b0;
  endtask

  task automatic check_reset_registers(input string what);
    reg_expect(REG_ID, ID_VALUE, what);
    reg_expect(REG_CTRL, 32'd0, what);
    reg_expect(REG_LAYOUT, LAYOUT_RESET, what);
    reg_expect(REG_FAILED0, 32'd0, what);
    reg_expect(REG_FAILED1, 32'd0, what);
    reg_expect(REG_ERROR, 32'd0, what);
    reg_expect(REG_IRQ_ENABLE, 32'h0000_000F, what);
    reg_expect(REG_MISMATCH, 32'd0, what);
    reg_expect(REG_MISMATCH_COUNT, 32'd0, what);
    reg_expect(REG_TAG_ERROR_COUNT, 32'd0, what);
    reg_expect(REG_DOUBLE_COUNT, 32'd0, what);
    reg_expect(REG_SINGLE_COUNT, 32'd0, what);
    reg_expect(REG_DONE_COUNT, 32'd0, what);
  endtask

  task automatic wait_clearing_done(input string what);
    logic [31:0] status;
    for (int i = 0; i < 40; i++) begin
      reg_read(REG_STATUS, status);
      if (!status[STATUS_CLEARING]) return;
    end
    fail($sformatf("%s: STATUS.CLEARING stays set", what));
  endtask

  task automatic power_on();
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    rp_req     = 1'b0;
    rp_we      = 1'b0;
    rp_addr    = 12'd0;
    rp_wdata   = 32'd0;
    bu_valid   = 1'b0;
    bu_data    = 32'd0;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    scan_in    = 16'd0;
    host_busy  = 1'b0;
    rp_ack_q   = 1'b0;
    rp_req_q   = 1'b0;
    cfg_reset_check = 1'b0;
    cfg_reset_low   = 0;
    cfg_reset_high  = 0;
    for (int i = 0; i < 256; i++) coefficient_loaded[i] = 1'b0;
    reset_shadows();
    board.clear_all();
    #(40.0);
    if ($urandom_range(0, 1) == 1) begin
      cfg_rst_n = 1'b1;
      #(3.3);
      core_rst_n = 1'b1;
    end else begin
      core_rst_n = 1'b1;
      #(3.3);
      cfg_rst_n = 1'b1;
    end
    repeat (8) @(posedge cfg_clk);
    cfg_reset_check = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Figures
  // ---------------------------------------------------------------------------

  task automatic report_throughput(input bit stripe_figure);
    longint first;
    longint spacing;
    longint worst;
    int     count;
    count = board.completion_cycle.size();
    first = board.completion_cycle[0] - board.first_request_cycle;
    worst = first;
    for (int i = 1; i < count; i++) begin
      spacing = board.completion_cycle[i] - board.completion_cycle[i - 1];
      if (spacing > worst) worst = spacing;
      $display("stripe %0d completed %0d cycles after stripe %0d", board.completion_stripe[i],
               spacing, board.completion_stripe[i - 1]);
    end
    $display("first stripe: %0d cycles from first request to last beat", first);
    if (stripe_figure) begin
      $display("model estimate: first stripe %0d cycles, spacing %0d cycles", estimates[0], estimates[1]);
      $display("FIGURE stripe_cycles %0d", worst);
      $display("FIGURE sustained_start_ns %0.1f", board.completion_time[0]);
      $display("FIGURE sustained_end_ns %0.1f", board.completion_time[count - 2]);
    end
    $display("model estimate: %0.3f beats per cycle", real'(estimates[stripe_figure ? 2 : 3]) / 1000.0);
    $display("FIGURE beats_per_cycle %0.4f", real'(board.window_beats) / 4096.0);
  endtask

  // ---------------------------------------------------------------------------
  // Run: sustained workload, idle window, update after idle
  // ---------------------------------------------------------------------------

  task automatic test_workload();
    longint activity;
    real    idle_start;
    scenario_layout(SC_WORKLOAD);
    scenario_mark(SC_WORKLOAD, MARK_UPDATE);
    check_counts("workload marked");
    board.figure_armed = 1'b1;
    start_run();
    wait_done(40000);
    check_counts("workload done");
    report_throughput(1'b1);
    reg_expect(REG_STALE_COUNT, 32'd0, "workload");
    reg_expect(REG_TAG_ERROR_COUNT, 32'd0, "workload");
    expect_error(4'd0, "workload");
    wait_not_busy();

    repeat (100) @(posedge core_clk);
    activity   = board.last_activity;
    idle_start = $realtime;
    repeat (2000) @(posedge core_clk);
    if (board.last_activity != activity || rq_valid || rc_tvalid) fail("activity in the idle window");
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", $realtime);

    mark(scenario_stripe(SC_WORKLOAD, 0), 1'b0, 1'b1, MARK_UPDATE);
    wait_done(8000);
    check_counts("update after idle");
  endtask

  // ---------------------------------------------------------------------------
  // Run: sustained at N = 15, then updates as the scanner stops
  // ---------------------------------------------------------------------------

  task automatic test_n15();
    int singles [$];
    int stripe;
    scenario_layout(SC_N15);
    scenario_mark(SC_N15, MARK_UPDATE);
    board.figure_armed = 1'b1;
    start_run();
    wait_done(40000);
    report_throughput(1'b0);
    check_counts("N 15 done");

    stop_run();
    scenario_layout(SC_UPDATES);
    for (int i = 0; i < scenario_size(SC_UPDATES); i++) begin
      stripe = scenario_stripe(SC_UPDATES, i);
      if (case_single_of(SC_UPDATES, i)) singles.push_back(stripe);
    end
    start_run();
    for (int offset = 0; offset < 12; offset++) begin
      int done_before;
      stripe = singles[offset % singles.size()];
      done_before = board.done_count;
      mark(stripe, 1'b1, 1'b1, MARK_UPDATE);
      while (board.done_count == done_before) @(posedge core_clk);
      repeat (offset) @(posedge core_clk);
    end
    wait_done(4000);
    check_counts("updates as the scanner stops");

    test_long_latency();
    test_drop_order();
  endtask

  // ---------------------------------------------------------------------------
  // Long fabric latency
  // ---------------------------------------------------------------------------

  // Staging covers a fabric latency of 256 cycles at two beats per cycle, so
  // successive 16+2 stripes must still complete 4,096 cycles apart. At this
  // latency every slot of a bank is in use, and the last free slot of a bank
  // must be found.
  task automatic test_long_latency();
    longint spacing;
    int     first;
    int     latency;
    if (!$value$plusargs("long_latency=%d", latency)) latency = 240;
    stop_run();
    scenario_layout(SC_WORKLOAD);
    fabric.latency_min = latency;
    fabric.latency_max = latency;
    for (int i = 0; i < 3; i++) mark(scenario_stripe(SC_WORKLOAD, i), 1'b0, 1'b1, MARK_UPDATE);
    first = board.completion_cycle.size();
    start_run();
    wait_done(40000);
    check_counts("long latency");
    spacing = board.completion_cycle[first + 2] - board.completion_cycle[first + 1];
    $display("latency %0d: stripes complete %0d cycles apart", latency, spacing);
    if (spacing > 4096 + 16)
      fail($sformatf("stripes complete %0d cycles apart at a fabric latency of %0d", spacing, latency));
    fabric.latency_min = 40;
    fabric.latency_max = 40;
  endtask

  // ---------------------------------------------------------------------------
  // Small layout with stripes of both classes
  // ---------------------------------------------------------------------------

  // N = 2 over 16 drives with drives 0 and 1 failed: of every 16 stripes,
  // three lose two chunks and two lose one.
  task automatic small_layout(output int singles [$], output int doubles [$],
                              output int patterns [$]);
    int count;
    int lost0;
    int lost1;
    int pattern;
    if (running) stop_run();
    fw_layout(2, 4);
    fw_failed(0, 7'h40);
    fw_failed(1, 7'h41);
    for (int s = 0; s < STRIPES; s++) board.signature_known[s] = 1'b0;
    singles.delete();
    doubles.delete();
    patterns.delete();
    for (int s = 256; s < 512; s++) begin
      lost_of(s, 2, 16, board.failed0, board.failed1, count, lost0, lost1);
      if (count == 0) continue;
      pattern = pattern_of(count, lost0, lost1);
      if (!(pattern inside {patterns})) patterns.push_back(pattern);
      load_coefficient(pattern);
      if (count == 1) singles.push_back(s);
      else doubles.push_back(s);
    end
  endtask

  function automatic bit started(int stripe);
    return board.active[stripe] || board.rebuilds[stripe] > 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Drop of the youngest single-loss descriptor
  // ---------------------------------------------------------------------------

  // Single-loss stripes are admitted one at a time with requests held, so
  // that the first one has sent a request and the other 15 have sent none.
  // Each double-loss stripe then takes the place of the youngest of them.
  task automatic fill_and_drop(input int held, input int singles [$], input int doubles [$],
                               input string what);
    int  first_start;
    bit  all_started;
    int  waited;
    fabric.rq_hold = 1'b1;
    foreach (singles[i]) begin
      mark(singles[i], 1'b1, 1'b1, MARK_UPDATE);
      repeat (ADMIT_CYCLES) @(posedge core_clk);
    end
    first_start = board.start_order.size();
    foreach (doubles[i]) begin
      mark(doubles[i], 1'b0, 1'b1, MARK_UPDATE);
      repeat (ADMIT_CYCLES) @(posedge core_clk);
    end
    fabric.rq_hold = 1'b0;

    // every double-loss stripe starts while the held stripe is unfinished
    // and before any other single-loss stripe
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
      all_started = 1'b1;
      foreach (doubles[i]) if (!started(doubles[i])) all_started = 1'b0;
      if (!board.active[held])
        fail($sformatf("%s: stripe %0d completed while a double-loss stripe waits", what, held));
      for (int i = first_start; i < board.start_order.size(); i++)
        if (!board.double_class[board.start_order[i]])
          fail($sformatf("%s: single-loss stripe %0d starts while a double-loss stripe waits", what,
                         board.start_order[i]));
      if (waited > 100000) fail($sformatf("%s: double-loss stripes not started", what));
    end while (!all_started);
  endtask

  task automatic test_drop_order();
    int singles [$];
    int doubles [$];
    int patterns [$];
    int kept [$];
    int order [$];
    int first_start;
    int waited;

    small_layout(singles, doubles, patterns);
    fabric.interleave  = 1'b0;
    fabric.latency_min = 40;
    fabric.latency_max = 40;
    start_run();

    // twelve drops into a queue filled in order
    mark(singles[0], 1'b1, 1'b1, MARK_UPDATE);
    while (!board.active[singles[0]]) @(posedge core_clk);
    first_start = board.start_order.size();
    fill_and_drop(singles[0], singles[1:15], doubles[0:11], "first fill");

    // The three oldest unstarted stripes keep their descriptors and start
    // next, in age order. The dropped twelve are queued again behind them.
    waited = 0;
    while (order.size() < 3) begin
      @(posedge core_clk);
      order.delete();
      for (int i = first_start; i < board.start_order.size(); i++)
        if (!board.double_class[board.start_order[i]]) order.push_back(board.start_order[i]);
      waited++;
      if (waited > 100000) fail("single-loss stripes do not resume after the drops");
    end
    for (int i = 0; i < 3; i++)
      if (order[i] != singles[i + 1])
        fail($sformatf("single-loss stripe %0d starts in place %0d, expected stripe %0d", order[i], i,
                       singles[i + 1]));

    // Descriptors freed by the double-loss stripes now hold the dropped
    // stripes in another age order. Fourteen more double-loss stripes meet
    // them once the third kept stripe runs.
    while (!board.active[singles[3]]) @(posedge core_clk);
    fill_and_drop(singles[3], kept, doubles[12:25], "second fill");
    wait_done(200000);
    check_counts("drops");
    foreach (singles[i]) if (i < 16 && board.rebuilds[singles[i]] == 0)
      fail($sformatf("dropped stripe %0d never rebuilt", singles[i]));
  endtask

  function automatic bit case_single_of(int id, int index);
    int seen;
    seen = 0;
    for (int i = 0; i < 512 && case_id(i) != 255; i++) begin
      if (case_id(i) == id) begin
        if (seen == index) return case_single(i);
        seen++;
      end
    end
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Run: mixed classes and bitmap updates
  // ---------------------------------------------------------------------------

  function automatic int sent_in_group(int stripe);
    if (board.current_stripe != stripe) return -1;
    return board.in_group ? board.current_rank : board.layout_n;
  endfunction

  function automatic int find_active(bit want_double, int avoid, int also_avoid);
    for (int s = 0; s < STRIPES; s++)
      if (board.active[s] && board.double_class[s] == want_double && s != avoid && s != also_avoid &&
          board.next_group[s] < 48 && !board.again[s])
        return s;
    return -1;
  endfunction

  task automatic wait_active(input bit want_double, input int avoid, input int also_avoid,
                            output int stripe);
    stripe = -1;
    for (int i = 0; i < 20000 && stripe < 0; i++) begin
      @(posedge core_clk);
      stripe = find_active(want_double, avoid, also_avoid);
    end
    if (stripe < 0) fail("no active stripe of the wanted class");
  endtask

  // Holds the final East beat of a stripe, then lets it go at a set distance
  // from a bitmap update of the same stripe.
  task automatic update_at_completion(input int stripe, input bit value, input int offset);
    bit single;
    single = !board.double_class[stripe];
    board.stop_user = {14'(stripe), 5'd0, 9'd511};
    board.stop_mask = 1'b1;
    do @(posedge core_clk);
    while (!(rc_tvalid && rc_tuser[27:14] == 14'(stripe) && rc_tuser[8:0] == 9'd511 && rc_tlast));
    if (offset >= 0) begin
      #(0.1);
      board.stop_mask = 1'b0;
      repeat (offset) @(posedge core_clk);
      mark(stripe, single, value, MARK_UPDATE);
    end else begin
      fork
        mark(stripe, single, value, MARK_UPDATE);
        begin
          do @(posedge core_clk);
          while (!(bu_valid && bu_ready));
          repeat (-offset - 1) @(posedge core_clk);
          #(0.1);
          board.stop_mask = 1'b0;
        end
      join
    end
  endtask

  task automatic test_mixed();
    int single;
    int stripe;
    int other;
    int last;
    int last_group;

    // double-loss stripes arriving at every request position of a group
    scenario_layout(SC_DEADLOCK);
    fabric.latency_min = 30;
    fabric.latency_max = 60;
    single = scenario_stripe(SC_DEADLOCK, 0);
    mark(single, 1'b1, 1'b1, MARK_UPDATE);
    start_run();
    last_group = -1;
    for (int position = 0; position < board.layout_n; position++) begin
      int waited;
      waited = 0;
      while (!(sent_in_group(single) == position + 1 && board.current_group != last_group)) begin
        @(posedge core_clk);
        waited++;
        if (waited > 200000) fail("single-loss stripe does not resume");
      end
      last_group = board.current_group;
      mark(scenario_stripe(SC_DEADLOCK, position + 1), 1'b0, 1'b1, MARK_UPDATE);
    end
    wait_done(200000);
    check_counts("double-loss stripes in mid-group");

    // dense bitmap row with updates meeting the rebuilds
    stop_run();
    scenario_layout(SC_UPDATES);
    fabric.latency_min = 10;
    fabric.latency_max = 80;
    fabric.interleave  = 1'b1;
    fabric.gap_pct     = 10;
    fabric.rq_ready_pct = 80;
    board.rc_ready_pct  = 85;
    scenario_mark(SC_UPDATES, MARK_MIXED);
    check_counts("dense row marked");
    start_run();

    // other bitmap of a held stripe: applied, no effect
    wait_active(1'b1, -1, -1, stripe);
    mark(stripe, 1'b1, 1'b1, MARK_UPDATE);
    check_counts("other bitmap set");
    mark(stripe, 1'b1, 1'b0, MARK_UPDATE);
    check_counts("other bitmap cleared");
    // set of a held stripe: rebuilt again
    wait_active(1'b1, stripe, -1, other);
    mark(other, 1'b0, 1'b1, MARK_UPDATE);
    // clear of a held stripe: completes once
    wait_active(1'b1, stripe, other, last);
    mark(last, 1'b0, 1'b0, MARK_COMMAND);
    // the same for single-loss stripes
    wait_active(1'b0, -1, -1, stripe);
    mark(stripe, 1'b1, 1'b1, MARK_COMMAND);
    wait_active(1'b0, stripe, -1, other);
    mark(other, 1'b1, 1'b0, MARK_UPDATE);
    wait_active(1'b0, stripe, other, last);
    mark(last, 1'b0, 1'b0, MARK_UPDATE);
    wait_done(60000);
    check_counts("dense row done");

    // updates in the cycles around a completion
    fabric.interleave   = 1'b0;
    fabric.gap_pct      = 0;
    fabric.rq_ready_pct = 100;
    board.rc_ready_pct  = 100;
    for (int offset = -3; offset <= 3; offset++) begin
      stripe = scenario_stripe(SC_UPDATES, 0);
      if (!board.active[stripe]) mark(stripe, 1'b1, 1'b1, MARK_UPDATE);
      while (!board.active[stripe]) @(posedge core_clk);
      update_at_completion(stripe, 1'b1, offset);
      wait_done(6000);
    end
    for (int offset = -1; offset <= 1; offset++) begin
      stripe = scenario_stripe(SC_UPDATES, 0);
      mark(stripe, 1'b1, 1'b1, MARK_UPDATE);
      while (!board.active[stripe]) @(posedge core_clk);
      update_at_completion(stripe, 1'b0, offset);
      wait_done(6000);
    end
    check_counts("updates around completion");

    // double-loss stripe meeting a full queue of single-loss stripes
    stop_run();
    scenario_layout(SC_QUEUE_FULL);
    for (int i = 0; i < scenario_size(SC_QUEUE_FULL) - 1; i++)
      mark(scenario_stripe(SC_QUEUE_FULL, i), 1'b1, 1'b1, MARK_UPDATE);
    start_run();
    repeat (1000) @(posedge core_clk);
    stripe = scenario_stripe(SC_QUEUE_FULL, scenario_size(SC_QUEUE_FULL) - 1);
    other  = board.done_count;
    mark(stripe, 1'b0, 1'b1, MARK_UPDATE);
    while (!board.active[stripe]) begin
      @(posedge core_clk);
      if (board.done_count > other + 3) fail("double-loss stripe waits behind a full single-loss queue");
    end
    wait_done(40000);
    check_counts("full queue");
  endtask

  // ---------------------------------------------------------------------------
  // Run: back pressure and interleaved bursts
  // ---------------------------------------------------------------------------

  task automatic test_backpressure();
    for (int id = SC_PRESSURE; id < SC_PRESSURE + 4; id++) begin
      if (running) stop_run();
      scenario_layout(id);
      fabric.latency_min  = $urandom_range(2, 40);
      fabric.latency_max  = fabric.latency_min + $urandom_range(0, 100);
      fabric.interleave   = 1'b1;
      fabric.gap_pct      = $urandom_range(0, 30);
      fabric.rq_ready_pct = $urandom_range(30, 90);
      board.rc_ready_pct  = $urandom_range(30, 90);
      $display("scenario %0d: latency %0d to %0d, gaps %0d%%, rq ready %0d%%, rc ready %0d%%", id,
               fabric.latency_min, fabric.latency_max, fabric.gap_pct, fabric.rq_ready_pct,
               board.rc_ready_pct);
      scenario_mark(id, MARK_MIXED);
      start_run();
      repeat ($urandom_range(200, 2000)) @(posedge core_clk);
      check_counts("under back pressure");
      if (board.pending()) begin
        logic [31:0] status;
        reg_read(REG_STATUS, status);
        if (!status[STATUS_BUSY]) fail("STATUS.BUSY clear with work pending");
      end
      wait_done(100000);
      check_counts("back pressure done");
    end
    stop_run();
  endtask

  // ---------------------------------------------------------------------------
  // Run: registers and error cases
  // ---------------------------------------------------------------------------

  task automatic expect_refused(input logic [11:0] address, input logic [31:0] data,
                                input logic [31:0] kept, input string what);
    reg_write(address, data);
    reg_expect(address, kept, what);
    expect_error(4'b0010, what);
    reg_write(REG_ERROR, 32'h0000_0002);
    expect_error(4'd0, what);
  endtask

  task automatic test_errors();
    logic [31:0] value;
    logic [31:0] stale_start;
    int          stripe;
    int          tag;

    // register map
    check_reset_registers("after reset");
    reg_expect(REG_STALE_COUNT, 32'd0, "after reset");
    reg_expect(12'h003, ID_VALUE, "low address bits ignored");
    reg_expect(12'h040, 32'd0, "unmapped");
    reg_expect(12'h3FC, 32'd0, "unmapped");
    reg_write(12'h040, 32'hFFFF_FFFF);
    reg_write(12'h3FC, 32'hFFFF_FFFF);
    reg_expect(12'h040, 32'd0, "unmapped write");
    check_reset_registers("unmapped writes");
    reg_write(REG_CTRL, 32'hFFFF_FFFE);
    reg_expect(REG_CTRL, 32'd0, "CTRL reserved bits");
    reg_write(REG_IRQ_ENABLE + 12'h3, 32'hFFFF_FFF5);
    shadow_irq_enable = 32'h5;
    reg_expect(REG_IRQ_ENABLE, 32'h5, "IRQ_ENABLE reserved and low address bits");
    reg_write(REG_LAYOUT, 32'hFFFF_FDEC);
    reg_expect(REG_LAYOUT, 32'h0000_050C, "LAYOUT reserved bits");
    reg_write(REG_FAILED0, 32'hFFFF_FFC5);
    reg_expect(REG_FAILED0, 32'h8000_0005, "FAILED0 reserved bits");
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE, "ID read only");
    expect_error(4'd0, "register map");

    // coefficient window
    for (int pattern = 0; pattern < 171; pattern++) begin
      reg_write(REG_COEFFICIENT + 12'(4 * pattern), coefficients[pattern]);
      coefficient_loaded[pattern] = 1'b1;
    end
    reg_write(REG_COEFFICIENT + 12'h3FC, 32'hA5C3_0F96);
    for (int pattern = 0; pattern < 171; pattern += 7)
      reg_expect(REG_COEFFICIENT + 12'(4 * pattern), coefficients[pattern], "coefficient");
    reg_expect(REG_COEFFICIENT + 12'(4 * 170), coefficients[170], "coefficient");
    reg_expect(REG_COEFFICIENT + 12'h3FC, 32'hA5C3_0F96, "coefficient word 255");

    // refused writes
    reg_write(REG_IRQ_ENABLE, 32'hF);
    shadow_irq_enable = 32'hF;
    fw_layout(16, 5);
    expect_refused(REG_LAYOUT, 32'h0000_0501, LAYOUT_RESET, "LAYOUT N 1");
    expect_refused(REG_LAYOUT, 32'h0000_0511, LAYOUT_RESET, "LAYOUT N 17");
    expect_refused(REG_LAYOUT, 32'h0000_0308, LAYOUT_RESET, "LAYOUT GROUP_LOG2 3");
    expect_refused(REG_LAYOUT, 32'h0000_0708, LAYOUT_RESET, "LAYOUT GROUP_LOG2 7");
    expect_refused(REG_LAYOUT, 32'h0000_040F, LAYOUT_RESET, "LAYOUT N 15 G 16");
    fw_layout(14, 4);
    reg_expect(REG_LAYOUT, 32'h0000_040E, "LAYOUT N 14 G 16");
    expect_refused(REG_FAILED0, 32'h8000_0010, 32'h8000_0005, "FAILED0 drive 16 of 16");
    reg_write(REG_FAILED1, 32'h0000_0030);
    reg_expect(REG_FAILED1, 32'h0000_0030, "FAILED1 drive 48 without VALID");
    reg_write(REG_IRQ_ENABLE, 32'hD);
    shadow_irq_enable = 32'hD;
    reg_write(REG_LAYOUT, 32'h0000_0001);
    expect_error(4'b0010, "refused write with its interrupt masked");
    reg_write(REG_IRQ_ENABLE, 32'hF);
    shadow_irq_enable = 32'hF;
    expect_irq(1'b1, "interrupt unmasked");
    clear_errors();

    // class mismatch with one failed drive: single bit of a stripe with no loss
    scenario_layout(SC_ERRORS_SINGLE);
    scenario_mark(SC_ERRORS_SINGLE, MARK_COMMAND);
    stripe = scenario_stripe(SC_ERRORS_SINGLE, 3);
    mark(stripe, 1'b1, 1'b1, MARK_COMMAND);
    board.park(stripe);
    start_run();
    wait_mismatch(stripe, 1'b1, 1, "single bit without loss");
    wait_queue_drained();
    check_counts("admission stopped");
    bitmap_command({16'd0, 1'b0, 1'b1, 14'(stripe)});
    board.unpark(stripe);
    reg_write(REG_ERROR, 32'h1);
    wait_done(40000);
    reg_expect(REG_MISMATCH_COUNT, 32'd1, "mismatch cleared before resuming");
    check_counts("after resuming");

    // double bit with one loss, single bit with two
    stop_run();
    clear_errors();
    scenario_layout(SC_ERRORS_DOUBLE);
    stripe = scenario_stripe(SC_ERRORS_DOUBLE, 2);
    mark(stripe, 1'b0, 1'b1, MARK_UPDATE);
    board.park(stripe);
    start_run();
    wait_mismatch(stripe, 1'b0, 2, "double bit with one loss");
    stop_run();
    bitmap_command({16'd0, 1'b0, 1'b0, 14'(stripe)});
    board.unpark(stripe);
    stripe = scenario_stripe(SC_ERRORS_DOUBLE, 3);
    mark(stripe, 1'b1, 1'b1, MARK_UPDATE);
    board.park(stripe);
    clear_errors();
    start_run();
    wait_mismatch(stripe, 1'b1, 3, "single bit with two losses");
    stop_run();
    bitmap_command({16'd0, 1'b0, 1'b1, 14'(stripe)});
    board.unpark(stripe);
    clear_errors();

    // refused writes while running, bad tags, stale beats and tlast faults
    scenario_mark(SC_ERRORS_DOUBLE, MARK_UPDATE);
    start_run();
    expect_refused(REG_LAYOUT, 32'h0000_050A, 32'h0000_0508, "LAYOUT while running");
    expect_refused(REG_FAILED0, 32'h8000_0001, 32'h8000_000A, "FAILED0 while running");
    expect_refused(REG_COEFFICIENT, 32'h0, coefficients[0], "COEFFICIENT while running");
    reg_read(REG_STALE_COUNT, stale_start);
    fabric.inject(0, {board.epoch, 5'd3, 4'd2, 6'd35}, 64'hDEAD_0001, 1'b0);
    wait_tag_errors(1, "slot of the other stream");
    repeat (200) @(posedge core_clk);
    fabric.hold = 1'b1;
    repeat (3) @(posedge core_clk);
    tag = fabric.awaiting_tag(1);
    if (tag < 0) fail("no burst awaiting beats");
    fabric.inject(1, 16'(tag) ^ 16'h0040, 64'hDEAD_0002, 1'b0);
    fabric.inject(1, 16'(tag) ^ 16'h0400, 64'hDEAD_0003, 1'b0);
    fabric.inject(1, 16'(tag) ^ 16'h8000, 64'hDEAD_0004, 1'b0);
    repeat (6) @(posedge core_clk);
    fabric.hold = 1'b0;
    wait_tag_errors(3, "descriptor and position of a slot");
    reg_expect(REG_STALE_COUNT, stale_start + 1, "beat of the old epoch");
    fabric.tlast_fault = 1;
    wait_done(40000);
    if (fabric.faults_applied != 1) fail("no burst took the early tlast");
    expect_error(4'b1100, "bad tags and early tlast");
    reg_write(REG_ERROR, 32'h0);
    expect_error(4'b1100, "ERROR written with zero");
    clear_errors();
    scenario_mark(SC_ERRORS_DOUBLE, MARK_UPDATE);
    fabric.tlast_fault = 2;
    wait_done(40000);
    expect_error(4'b1000, "missing tlast");
    clear_errors();
    for (int slot = 0; slot < 64; slot += 21)
      fabric.inject(slot / 32, {board.epoch, 5'd1, 4'(slot), 6'(slot)}, 64'hDEAD_0005, 1'b1);
    wait_tag_errors(7, "slot not awaiting a beat");
    expect_error(4'b0100, "slot not awaiting a beat");
    reg_expect(REG_TAG_ERROR_COUNT, 32'd7, "tag errors");
    check_counts("errors done");

    // counters hold at their maximum
    fabric.flood_tag[0] = {board.epoch, 5'd1, 4'd0, 6'd40};
    fabric.flood_tag[1] = {board.epoch, 5'd1, 4'd0, 6'd8};
    fabric.flood[0]     = 33000;
    fabric.flood[1]     = 33000;
    while (!fabric.empty()) @(posedge core_clk);
    reg_expect(REG_TAG_ERROR_COUNT, 32'h0000_FFFF, "tag error count at its maximum");
    expect_error(4'b0100, "tag error flood");
    clear_errors();
    stop_run();
    fabric.flood[0] = 33000;
    fabric.flood[1] = 33000;
    while (!fabric.empty()) @(posedge core_clk);
    reg_expect(REG_STALE_COUNT, 32'h0000_FFFF, "stale count at its maximum");
    expect_error(4'd0, "stale flood");
  endtask

  task automatic wait_mismatch(input int stripe, input bit single, input int count, input string what);
    logic [31:0] value;
    for (int i = 0; i < 100; i++) begin
      reg_read(REG_ERROR, value);
      if (value[ERROR_MISMATCH]) break;
    end
    if (!value[ERROR_MISMATCH]) fail($sformatf("%s: no mismatch flagged", what));
    expect_irq(1'b1, what);
    reg_expect(REG_MISMATCH, {1'b1, 16'd0, single, 14'(stripe)}, what);
    reg_expect(REG_MISMATCH_COUNT, count, what);
    reg_read(REG_STATUS, value);
    if (!value[STATUS_HALTED]) fail($sformatf("%s: STATUS.HALTED clear", what));
  endtask

  task automatic wait_queue_drained();
    int waited;
    waited = 0;
    while (board.active_count > 0 || !fabric.empty()) begin
      @(posedge core_clk);
      waited++;
      if (waited > 60000) fail("queued stripes do not finish while admission is stopped");
    end
  endtask

  task automatic wait_tag_errors(input int count, input string what);
    logic [31:0] value;
    for (int i = 0; i < 20; i++) begin
      reg_read(REG_TAG_ERROR_COUNT, value);
      if (value == count) return;
    end
    fail($sformatf("%s: TAG_ERROR_COUNT %0d, expected %0d", what, value, count));
  endtask

  // ---------------------------------------------------------------------------
  // Run: core reset alone
  // ---------------------------------------------------------------------------

  // An access raised in the first configuration cycle after the reset ends.
  task automatic access_after_core_reset(input string what);
    logic [31:0] value;
    bit          acked;
    @(posedge core_rst_n);
    host_busy = 1'b1;
    host_raise(1'b0, REG_STATUS, 32'd0);
    host_wait_ack(ACK_CYCLES + 4, acked, value);
    if (!acked) fail($sformatf("%s: no acknowledge for the first access", what));
    if (!value[STATUS_CLEARING]) fail($sformatf("%s: STATUS.CLEARING not set after the reset", what));
    host_drop();
    host_busy = 1'b0;
  endtask

  // bu_valid from the first core cycle after the reset, taken once the
  // bitmaps are clear.
  task automatic update_after_core_reset(input int stripe, input bit single);
    int waited;
    @(posedge core_rst_n);
    @(posedge core_clk);
    #(0.1);
    bu_valid = 1'b1;
    bu_data  = {16'd0, 1'b1, single, 14'(stripe)};
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (!bu_ready && waited < 400);
    if (waited < 256) fail($sformatf("bitmap update taken %0d cycles after a core reset", waited));
    if (waited > 320) fail($sformatf("bitmap update not taken %0d cycles after a core reset", waited));
    #(0.1);
    bu_valid = 1'b0;
  endtask

  task automatic survivor_after_core_reset();
    @(posedge core_rst_n);
    @(posedge core_clk);
    fabric.inject(0, 16'h8001, 64'h5EED_0001, 1'b0);
    fabric.inject(1, 16'h0021, 64'h5EED_0002, 1'b0);
  endtask

  task automatic recover_after_core_reset(input int first, input int count);
    wait_clearing_done("core reset");
    for (int i = first; i < first + count; i++) begin
      int stripe;
      stripe = scenario_stripe(SC_RESETS, i);
      mark(stripe, case_single_of(SC_RESETS, i), 1'b1, MARK_MIXED);
    end
    scenario_layout(SC_RESETS);
    start_run();
    wait_done(40000);
    check_counts("rebuild after a core reset");
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    longint      delivered;
    longint      requests;
    bit          acked;
    int          stripe;

    scenario_layout(SC_RESETS);
    reg_write(REG_COEFFICIENT + 12'h3F0, 32'h1234_5678);
    fabric.interleave   = 1'b1;
    fabric.latency_min  = 20;
    fabric.latency_max  = 90;
    scenario_mark(SC_RESETS, MARK_MIXED);
    start_run();

    // mid-traffic, minimum length, first accesses after it
    for (int phase = 0; phase < 3; phase++) begin
      if (phase > 0) begin
        wait_clearing_done("core reset");
        scenario_layout(SC_RESETS);
        scenario_mark(SC_RESETS, MARK_MIXED);
        start_run();
      end
      repeat ($urandom_range(300, 1500)) @(posedge core_clk);
      if (phase == 2) begin
        board.rc_hold = 1'b1;
        repeat (60) @(posedge core_clk);
      end
      $display("core reset in phase %0d: %0d bursts outstanding", phase, fabric.outstanding);
      fork
        core_reset_pulse(16.0);
        access_after_core_reset("core reset in traffic");
        update_after_core_reset(scenario_stripe(SC_RESETS, phase), case_single_of(SC_RESETS, phase));
        survivor_after_core_reset();
        begin
          @(posedge core_rst_n);
          delivered = fabric.total_delivered();
        end
      join
      board.rc_hold = 1'b0;
      reset_shadows();
      reg_expect(REG_ID, ID_VALUE, "core reset in traffic");
      reg_expect(REG_CTRL, 32'd0, "core reset in traffic");
      reg_expect(REG_LAYOUT, LAYOUT_RESET, "core reset in traffic");
      reg_expect(REG_FAILED0, 32'd0, "core reset in traffic");
      reg_expect(REG_ERROR, 32'd0, "core reset in traffic");
      reg_expect(REG_DONE_COUNT, 32'd0, "core reset in traffic");
      reg_expect(case_single_of(SC_RESETS, phase) ? REG_SINGLE_COUNT : REG_DOUBLE_COUNT, 32'd1,
                 "update after reset");
      reg_expect(REG_COEFFICIENT + 12'h3F0, 32'h1234_5678, "coefficient kept");
      while (!fabric.empty()) @(posedge core_clk);
      repeat (10) @(posedge core_clk);
      reg_read(REG_STALE_COUNT, value);
      if (longint'(value) != fabric.total_delivered() - delivered)
        fail($sformatf("STALE_COUNT %0d after a core reset, expected %0d", value,
                       fabric.total_delivered() - delivered));
    end
    recover_after_core_reset(3, 2);

    // reset during the bitmap clear
    fork
      core_reset_pulse(16.0);
    join
    reset_shadows();
    repeat ($urandom_range(20, 200)) @(posedge core_clk);
    fork
      core_reset_pulse(16.0 + real'($urandom_range(0, 20)));
      access_after_core_reset("core reset during the clear");
    join
    reset_shadows();
    bitmap_command({16'd0, 1'b1, 1'b0, 14'(scenario_stripe(SC_RESETS, 0))});
    wait_clearing_done("second core reset");
    check_counts("command during the clear");
    bitmap_command({16'd0, 1'b0, 1'b0, 14'(scenario_stripe(SC_RESETS, 0))});
    check_reset_registers("second core reset");

    // access in flight when the core reset begins: acknowledged without effect
    host_busy = 1'b1;
    host_raise(1'b1, REG_COEFFICIENT + 12'h3F4, 32'hCAFE_F00D);
    repeat (2) @(posedge core_clk);
    core_reset_pulse(16.0);
    reset_shadows();
    host_wait_ack(ACK_CYCLES + 8, acked, value);
    if (!acked) fail("access in flight at a core reset not acknowledged");
    host_drop();
    host_raise(1'b0, REG_ID, 32'd0);
    repeat (3) @(posedge cfg_clk);
    core_reset_pulse(16.0);
    reset_shadows();
    host_wait_ack(ACK_CYCLES + 8, acked, value);
    if (!acked) fail("read in flight at a core reset not acknowledged");
    if (value != 32'd0 && value != ID_VALUE) fail($sformatf("read across a core reset returned %h", value));
    host_drop();
    host_busy = 1'b0;

    // write of the run bit still held when the core resets is not replayed
    wait_clearing_done("held write");
    scenario_layout(SC_RESETS);
    stripe = scenario_stripe(SC_RESETS, 0);
    mark(stripe, case_single_of(SC_RESETS, 0), 1'b1, MARK_UPDATE);
    board.flush();
    board.epoch ^= 1'b1;
    board.run = 1'b1;
    requests  = fabric.requests;
    host_busy = 1'b1;
    host_raise(1'b1, REG_CTRL, 32'd1);
    host_wait_ack(ACK_CYCLES, acked, value);
    if (!acked) fail("run bit write not acknowledged");
    while (fabric.requests == requests) @(posedge core_clk);
    repeat ($urandom_range(0, 30)) @(posedge core_clk);
    core_reset_pulse(16.0);
    reset_shadows();
    repeat (40) @(posedge cfg_clk);
    host_drop();
    host_busy = 1'b0;
    reg_expect(REG_CTRL, 32'd0, "run bit write held across a core reset");
    wait_clearing_done("held write");
    mark(stripe, case_single_of(SC_RESETS, 0), 1'b1, MARK_UPDATE);
    repeat (300) @(posedge core_clk);
    if (board.active_count != 0) fail("requests after a core reset with the run bit clear");
    scenario_layout(SC_RESETS);
    start_run();
    wait_done(40000);
    check_counts("after the held write");
  endtask

  // ---------------------------------------------------------------------------
  // Run: configuration reset alone
  // ---------------------------------------------------------------------------

  task automatic cfg_reset_pulse(input real length);
    cfg_rst_n = 1'b0;
    #(length);
    cfg_rst_n = 1'b1;
  endtask

  task automatic access_after_cfg_reset();
    logic [31:0] value;
    @(posedge cfg_rst_n);
    reg_read(REG_ID, value);
    if (value !== ID_VALUE) fail($sformatf("first access after a configuration reset read %h", value));
  endtask

  task automatic check_kept_registers(input string what);
    reg_expect(REG_CTRL, {31'd0, running}, what);
    reg_expect(REG_LAYOUT, shadow_layout, what);
    reg_expect(REG_FAILED0, shadow_failed0, what);
    reg_expect(REG_FAILED1, shadow_failed1, what);
    reg_expect(REG_IRQ_ENABLE, shadow_irq_enable, what);
  endtask

  // A configuration reset at a set distance into a register transfer. The
  // target register must end up with its old or its new value, and nothing
  // else may change.
  task automatic cfg_reset_in_transfer(input logic [11:0] address, input logic [31:0] old_value,
                                       input logic [31:0] new_value, input int delay,
                                       input bit keep_request, output logic [31:0] result);
    bit acked;
    while (host_busy) @(posedge cfg_clk);
    host_busy = 1'b1;
    host_raise(1'b1, address, new_value);
    repeat (delay) @(posedge cfg_clk);
    #(real'($urandom_range(0, 3900)) / 1000.0);
    cfg_rst_n = 1'b0;
    if (!keep_request) rp_req = 1'b0;
    #(16.0);
    cfg_rst_n = 1'b1;
    if (keep_request) begin
      for (int i = 0; i < 40; i++) begin
        @(posedge cfg_clk);
        if (rp_ack) fail("acknowledge for an access abandoned by a configuration reset");
      end
      #(0.2);
      rp_req = 1'b0;
    end
    repeat (2) @(posedge cfg_clk);
    host_busy = 1'b0;
    reg_read(address, result);
    if (result !== old_value && result !== new_value)
      fail($sformatf("register 0x%03h reads %h after a configuration reset, neither %h nor %h",
                     address, result, old_value, new_value));
  endtask

  task automatic test_cfg_reset();
    logic [31:0] value;
    logic [31:0] old_value;

    scenario_layout(SC_RESETS);
    fabric.interleave  = 1'b1;
    fabric.latency_min = 20;
    fabric.latency_max = 60;
    scenario_mark(SC_RESETS, MARK_MIXED);
    start_run();

    // mid-traffic at minimum length, first access after it
    repeat (700) @(posedge core_clk);
    fork
      cfg_reset_pulse(16.0);
      access_after_cfg_reset();
    join
    check_kept_registers("configuration reset in traffic");

    // each cycle of a transfer with the run bit set
    old_value = shadow_irq_enable;
    for (int delay = 0; delay < 14; delay++) begin
      cfg_reset_in_transfer(REG_IRQ_ENABLE, old_value, {28'd0, 4'(delay) ^ 4'hA}, delay, delay[0], value);
      old_value = value;
      shadow_irq_enable = value;
      check_kept_registers("configuration reset in a transfer");
    end
    reg_write(REG_IRQ_ENABLE, 32'hF);
    shadow_irq_enable = 32'hF;
    wait_done(40000);
    check_counts("traffic across configuration resets");
    reg_expect(REG_TAG_ERROR_COUNT, 32'd0, "configuration resets");
    reg_expect(REG_STALE_COUNT, 32'd0, "configuration resets");

    // each cycle of transfers that need the run bit clear
    stop_run();
    old_value = shadow_failed1;
    for (int delay = 0; delay < 14; delay++) begin
      cfg_reset_in_transfer(REG_FAILED1, old_value, {delay[0], 25'd0, 6'(delay)}, delay, delay[1], value);
      old_value      = value;
      shadow_failed1 = value;
      check_kept_registers("configuration reset in a FAILED1 write");
    end
    board.failed1 = {shadow_failed1[31], shadow_failed1[5:0]};
    old_value = 32'h0000_0000;
    reg_write(REG_COEFFICIENT + 12'h3E0, old_value);
    for (int delay = 0; delay < 14; delay++) begin
      cfg_reset_in_transfer(REG_COEFFICIENT + 12'h3E0, old_value, 32'h0101_0101 * (delay + 1), delay,
                            delay[0], value);
      old_value = value;
    end
    expect_error(4'd0, "configuration resets");

    // the block still works
    scenario_layout(SC_RESETS);
    mark(scenario_stripe(SC_RESETS, 1), case_single_of(SC_RESETS, 1), 1'b1, MARK_COMMAND);
    start_run();
    wait_done(20000);
    check_counts("after configuration resets");
  endtask

  // ---------------------------------------------------------------------------
  // Run: both resets
  // ---------------------------------------------------------------------------

  task automatic both_resets_random();
    real core_delay;
    real cfg_delay;
    real core_length;
    real cfg_length;
    core_delay  = real'($urandom_range(0, 20000)) / 1000.0;
    cfg_delay   = real'($urandom_range(0, 20000)) / 1000.0;
    core_length = 16.0 + real'($urandom_range(0, 24000)) / 1000.0;
    cfg_length  = 16.0 + real'($urandom_range(0, 24000)) / 1000.0;
    rp_req = 1'b0;
    fork
      begin
        #(core_delay);
        core_reset_pulse(core_length);
      end
      begin
        #(cfg_delay);
        cfg_reset_pulse(cfg_length);
      end
    join
    reset_shadows();
    host_busy = 1'b0;
  endtask

  task automatic test_both_resets();
    logic [31:0] value;
    logic [31:0] old_value;

    // from a random point of traffic
    for (int round = 0; round < 3; round++) begin
      scenario_layout(SC_RESETS);
      fabric.interleave  = 1'b1;
      fabric.latency_min = 10;
      fabric.latency_max = 80;
      mark(scenario_stripe(SC_RESETS, round), case_single_of(SC_RESETS, round), 1'b1, MARK_MIXED);
      mark(scenario_stripe(SC_RESETS, round + 2), case_single_of(SC_RESETS, round + 2), 1'b1, MARK_MIXED);
      start_run();
      repeat ($urandom_range(50, 2500)) @(posedge core_clk);
      fork
        both_resets_random();
        begin
          @(posedge core_rst_n);
          while (!cfg_rst_n) @(posedge cfg_clk);
          reg_read(REG_ID, value);
          if (value !== ID_VALUE) fail("first access after both resets");
        end
      join
      check_reset_registers("both resets in traffic");
      while (!fabric.empty()) @(posedge core_clk);
      wait_clearing_done("both resets");
    end

    // each cycle of a coefficient write
    old_value = 32'h0;
    reg_write(REG_COEFFICIENT + 12'h3E4, old_value);
    for (int delay = 0; delay < 14; delay++) begin
      host_busy = 1'b1;
      host_raise(1'b1, REG_COEFFICIENT + 12'h3E4, 32'h0202_0202 * (delay + 1));
      repeat (delay) @(posedge cfg_clk);
      #(real'($urandom_range(0, 3900)) / 1000.0);
      rp_req = 1'b0;
      fork
        cfg_reset_pulse(16.0 + real'($urandom_range(0, 8000)) / 1000.0);
        begin
          #(real'($urandom_range(0, 4000)) / 1000.0);
          core_reset_pulse(16.0 + real'($urandom_range(0, 8000)) / 1000.0);
        end
      join
      reset_shadows();
      repeat (2) @(posedge cfg_clk);
      host_busy = 1'b0;
      reg_read(REG_COEFFICIENT + 12'h3E4, value);
      if (value !== old_value && value !== 32'h0202_0202 * (delay + 1))
        fail($sformatf("coefficient reads %h after both resets in a transfer", value));
      old_value = value;
      check_reset_registers("both resets in a transfer");
    end

    // still rebuilds
    wait_clearing_done("both resets");
    scenario_layout(SC_RESETS);
    mark(scenario_stripe(SC_RESETS, 4), case_single_of(SC_RESETS, 4), 1'b1, MARK_UPDATE);
    start_run();
    wait_done(20000);
    check_counts("after both resets");
  endtask

  // ---------------------------------------------------------------------------
  // Run: a second drive fails during single-loss rebuilds
  // ---------------------------------------------------------------------------

  task automatic test_drive_failure();
    logic [31:0] value;
    int          stripe;
    int          count;
    int          lost0;
    int          lost1;

    scenario_layout(SC_FAILURE_BEFORE);
    fabric.interleave  = 1'b1;
    fabric.latency_min = 20;
    fabric.latency_max = 70;
    scenario_mark(SC_FAILURE_BEFORE, MARK_MIXED);
    start_run();
    while (fabric.requests < 300) @(posedge core_clk);

    // drive 5 dies: its reads never return, and the controller moves the
    // stripes that now lose two chunks to the double-loss bitmap before
    // firmware has heard of it
    fabric.dead_drive = 5;
    for (int i = 0; i < scenario_size(SC_FAILURE_AFTER); i++) begin
      stripe = scenario_stripe(SC_FAILURE_AFTER, i);
      if (!case_single_of(SC_FAILURE_AFTER, i)) begin
        mark(stripe, 1'b0, 1'b1, MARK_UPDATE);
        mark(stripe, 1'b1, 1'b0, MARK_UPDATE);
        board.park(stripe);
      end else begin
        lost_of(stripe, board.layout_n, board.group_size, board.failed0, board.failed1, count, lost0, lost1);
        if (count == 0) mark(stripe, 1'b1, 1'b1, MARK_UPDATE);
        if (count == 0) board.park(stripe);
      end
    end
    for (int i = 0; i < 100; i++) begin
      reg_read(REG_ERROR, value);
      if (value[ERROR_MISMATCH]) break;
    end
    if (!value[ERROR_MISMATCH]) fail("early double-loss updates raise no mismatch");
    expect_irq(1'b1, "mismatch of early double-loss updates");
    reg_read(REG_STATUS, value);
    if (!value[STATUS_HALTED]) fail("admission not halted on a mismatch");
    repeat (2000) @(posedge core_clk);
    check_counts("bits kept on a mismatch");

    // firmware clears the run bit, records the failure and restarts
    stop_run();
    fabric.drop_dead();
    for (int s = 0; s < STRIPES; s++) board.unpark(s);
    scenario_layout(SC_FAILURE_AFTER);
    clear_errors();
    start_run();
    reg_read(REG_STATUS, value);
    if (value[STATUS_HALTED]) fail("STATUS.HALTED kept after the run bit was set");
    wait_done(120000);
    check_counts("rebuild after the second failure");
    for (int i = 0; i < scenario_size(SC_FAILURE_AFTER); i++)
      if (board.rebuilds[scenario_stripe(SC_FAILURE_AFTER, i)] == 0)
        fail($sformatf("stripe %0d never rebuilt", scenario_stripe(SC_FAILURE_AFTER, i)));

    test_descriptor_reuse();
  endtask

  // ---------------------------------------------------------------------------
  // Descriptor reuse, other bitmap of every descriptor, coefficient reads
  // ---------------------------------------------------------------------------

  bit reads_on;

  // Coefficient reads while stripes change pattern. A read that meets the
  // fetch of a new pattern must return its own word.
  task automatic coefficient_reads(input int patterns [$]);
    int index;
    index = 0;
    while (reads_on) begin
      reg_expect(REG_COEFFICIENT + 12'(4 * patterns[index]), coefficients[patterns[index]],
                 "coefficient read while running");
      index = (index + 1) % patterns.size();
      repeat ($urandom_range(0, 3)) @(posedge cfg_clk);
    end
  endtask

  task automatic test_descriptor_reuse();
    int singles [$];
    int doubles [$];
    int patterns [$];
    int handled;
    int stripe;
    bit restarted;
    longint start;

    small_layout(singles, doubles, patterns);
    fabric.interleave  = 1'b1;
    fabric.latency_min = 20;
    fabric.latency_max = 60;
    for (int i = 0; i < 24; i++) mark(doubles[i], 1'b0, 1'b1, MARK_UPDATE);
    for (int i = 0; i < 24; i++) mark(singles[i], 1'b1, 1'b1, MARK_MIXED);
    for (int d = 0; d < 16; d++) board.descriptor_uses[d] = 0;
    handled   = board.start_order.size();
    restarted = 1'b0;
    start_run();
    reads_on = 1'b1;
    fork
      coefficient_reads(patterns);
    join_none

    start = board.cycle;
    while (board.pending() || !fabric.empty()) begin
      @(posedge core_clk);

      // each stripe once it holds a descriptor: its bit of the other bitmap
      // set and cleared again
      while (handled < board.start_order.size()) begin
        stripe = board.start_order[handled];
        handled++;
        if (board.active[stripe]) begin
          mark(stripe, board.double_class[stripe], 1'b1, MARK_UPDATE);
          mark(stripe, board.double_class[stripe], 1'b0, MARK_UPDATE);
        end
      end

      // run bit cleared while descriptor 13 is part-way through a stripe
      if (!restarted && board.owner[13] >= 0 && board.next_group[board.owner[13]] >= 3) begin
        restarted = 1'b1;
        stop_run();
        start_run();
        handled = board.start_order.size();
      end

      if (board.cycle - board.last_activity > 5000) fail("no progress in the descriptor reuse test");
      if (board.cycle - start > 300000) fail("descriptor reuse test not finished in time");
    end
    reads_on = 1'b0;
    check_counts("descriptor reuse");
    if (!restarted) fail("descriptor 13 never part-way through a stripe");

    $write("descriptor uses:");
    for (int d = 0; d < 16; d++) $write(" %0d", board.descriptor_uses[d]);
    $write("\n");
    for (int d = 0; d < 16; d++)
      if (board.descriptor_uses[d] < 2) fail($sformatf("descriptor %0d held fewer than two stripes", d));
  endtask

  // ---------------------------------------------------------------------------
  // Layouts over 16 drives
  // ---------------------------------------------------------------------------

  // Loss classes repeat every 16 stripes, so the patterns of stripes 0 to 15
  // are all that a layout needs.
  task automatic drive_layout(input int n, input logic [6:0] failed0, input logic [6:0] failed1);
    int count;
    int lost0;
    int lost1;
    if (running) stop_run();
    fw_layout(n, 4);
    fw_failed(0, failed0);
    fw_failed(1, failed1);
    for (int s = 0; s < STRIPES; s++) board.signature_known[s] = 1'b0;
    for (int s = 0; s < 16; s++) begin
      lost_of(s, n, 16, failed0, failed1, count, lost0, lost1);
      if (count > 0) load_coefficient(pattern_of(count, lost0, lost1));
    end
  endtask

  function automatic int loss_count(int stripe, logic [6:0] failed1);
    int count;
    int lost0;
    int lost1;
    lost_of(stripe, board.layout_n, board.group_size, board.failed0, failed1, count, lost0, lost1);
    return count;
  endfunction

  // First stripe at or above `from` that loses `count` chunks now and
  // `later` chunks once drive `failed1` has failed as well.
  function automatic int stripe_of_class(int from, int count, int later, logic [6:0] failed1);
    for (int s = from; s < STRIPES; s++)
      if (loss_count(s, board.failed1) == count && loss_count(s, failed1) == later) return s;
    return -1;
  endfunction

  task automatic wait_start(input int stripe, input int limit);
    int waited;
    waited = 0;
    while (!board.active[stripe]) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) fail($sformatf("stripe %0d not started within %0d cycles", stripe, limit));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: double-loss stripes ahead of single-loss groups
  // ---------------------------------------------------------------------------

  // Bound on the cycles from the handshake of a double-loss set to the
  // stripe's first request while every slot is in use. The update reaches
  // the port within 5 cycles (a read-modify-write in progress and a
  // completion clear ahead of it), its own read and write and the read of
  // its word take 3, and the request follows that read within 7. Each of the
  // N - 1 requests left in a started group and the stripe's first may wait 4
  // cycles for a slot, since two streams of one beat per cycle free one slot
  // every 4 cycles.
  function automatic int steady_bound();
    return 5 + 3 + 7 + 4 * board.layout_n;
  endfunction

  function automatic int singles_waiting(int singles [$]);
    int count;
    count = 0;
    foreach (singles[i]) if (board.single_map[singles[i]]) count++;
    return count;
  endfunction

  // Waits until a single-loss group other than the last one used has sent
  // `sent` of its requests, then sets a double-loss bit and returns the
  // cycles to the stripe's first request.
  task automatic double_set_at(input int sent, input int group_from, input int stripe,
                               inout int last_stripe, inout int last_group, output longint wait_cycles);
    int waited;
    waited = 0;
    while (!(board.current_count == 1 && board.current_rank == sent && board.current_group >= group_from &&
             (board.current_stripe != last_stripe || board.current_group != last_group))) begin
      @(posedge core_clk);
      waited++;
      if (waited > 20000) fail($sformatf("no single-loss group at request %0d", sent));
    end
    last_stripe = board.current_stripe;
    last_group  = board.current_group;
    repeat ($urandom_range(0, 2)) @(posedge core_clk);
    board.watch_stripe = stripe;
    mark(stripe, 1'b0, 1'b1, MARK_UPDATE);
    waited = 0;
    while (board.watch_stripe >= 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > 2000) fail($sformatf("double-loss stripe %0d not started 2000 cycles after its set", stripe));
    end
    wait_cycles = board.watch_wait;
  endtask

  task automatic test_double_first();
    int     singles [$];
    int     next_single;
    int     stripe;
    int     row;
    int     sent;
    int     last_stripe;
    int     last_group;
    int     worst;
    int     limit;
    longint wait_cycles;

    drive_layout(8, 7'h40, 7'h41);
    fabric.latency_min = 40;
    fabric.latency_max = 40;
    start_run();

    // A double-loss stripe near the top of the map, set on an idle block,
    // takes the scan past the rows of the sets below.
    stripe = stripe_of_class(250 * 64, 2, 2, board.failed1);
    board.watch_stripe = stripe;
    mark(stripe, 1'b0, 1'b1, MARK_UPDATE);
    wait_start(stripe, 2000);
    $display("double-loss set on an idle block: wait %0d cycles, limit 11", board.watch_wait);
    if (board.watch_wait > 11) fail($sformatf("double-loss stripe %0d waits %0d cycles on an idle block", stripe,
                                             board.watch_wait));
    wait_done(10000);
    next_single = 160 * 64;
    row         = 120;
    worst       = 0;

    // Slots free: three single-loss stripes set on an idle block, and a
    // double-loss set after `sent` requests of group 0 or 2 of the first.
    // The first request must come within 11 cycles of the set, or 2 cycles
    // after the last single-loss request, whichever is later.
    for (int trial = 0; trial < 2 * board.layout_n; trial++) begin
      singles.delete();
      for (int i = 0; i < 3; i++) begin
        stripe      = stripe_of_class(next_single, 1, 1, board.failed1);
        next_single = stripe + 1;
        singles.push_back(stripe);
        mark(stripe, 1'b1, 1'b1, MARK_UPDATE);
      end
      sent        = trial % board.layout_n + 1;
      last_stripe = -1;
      last_group  = -1;
      stripe      = stripe_of_class(row * 64 + $urandom_range(0, 47), 2, 2, board.failed1);
      row        -= 3;
      double_set_at(sent, 2 * (trial / board.layout_n), stripe, last_stripe, last_group, wait_cycles);
      limit = 11;
      if (board.watch_single_end >= 0 && board.watch_single_end - board.watch_cycle + 2 > limit)
        limit = int'(board.watch_single_end - board.watch_cycle) + 2;
      $display("double-loss set after request %0d of group %0d with slots free: wait %0d cycles, limit %0d",
               sent, last_group, wait_cycles, limit);
      if (wait_cycles > limit)
        fail($sformatf("double-loss stripe %0d waits %0d cycles, limit %0d", stripe, wait_cycles, limit));
      stop_run();
      foreach (singles[i]) mark(singles[i], 1'b1, 1'b0, MARK_UPDATE);
      mark(stripe, 1'b0, 1'b0, MARK_UPDATE);
      start_run();
    end

    // Every slot in use: one single-loss stripe running and several queued,
    // and a double-loss set after `sent` requests of a group.
    singles.delete();
    last_stripe = -1;
    last_group  = -1;
    for (int trial = 0; trial < 2 * board.layout_n; trial++) begin
      while (singles_waiting(singles) < 4) begin
        stripe      = stripe_of_class(next_single, 1, 1, board.failed1);
        next_single = stripe + 1;
        singles.push_back(stripe);
        mark(stripe, 1'b1, 1'b1, MARK_UPDATE);
      end
      sent   = trial % board.layout_n + 1;
      stripe = stripe_of_class(row * 64 + $urandom_range(0, 47), 2, 2, board.failed1);
      row   -= 3;
      double_set_at(sent, 8, stripe, last_stripe, last_group, wait_cycles);
      $display("double-loss set after request %0d of group %0d in steady state: wait %0d cycles, bound %0d",
               sent, last_group, wait_cycles, steady_bound());
      if (wait_cycles > steady_bound())
        fail($sformatf("double-loss stripe %0d waits %0d cycles, bound %0d", stripe, wait_cycles,
                       steady_bound()));
      if (wait_cycles > worst) worst = int'(wait_cycles);
    end
    $display("double-loss wait at most %0d cycles in steady state, bound %0d at N = %0d", worst,
             steady_bound(), board.layout_n);
    $display("FIGURE double_wait_cycles %0d", worst);
    wait_done(100000);
    check_counts("double-loss stripes first");

    held_single_set();
  endtask

  // Stripes held as single losses have their double-loss bits set, as after
  // a second drive failure that the controller reports before firmware has
  // heard of it. One is queued and one is running at its set. Both must
  // finish as single losses with the other single-loss stripes, then the
  // first meets a layout mismatch, and both are rebuilt as double losses
  // once firmware records the failure.
  task automatic held_single_set();
    int          first;
    int          queued;
    int          running_set;
    int          last;
    bit          set_done;
    longint      start;

    drive_layout(8, 7'h40, 7'h00);
    first       = stripe_of_class(200 * 64, 1, 1, 7'h41);
    queued      = stripe_of_class(first + 1, 1, 2, 7'h41);
    running_set = stripe_of_class(queued + 1, 1, 2, 7'h41);
    last        = stripe_of_class(running_set + 1, 1, 1, 7'h41);
    start_run();
    mark(first, 1'b1, 1'b1, MARK_UPDATE);
    wait_start(first, 2000);
    mark(queued, 1'b1, 1'b1, MARK_UPDATE);
    mark(running_set, 1'b1, 1'b1, MARK_UPDATE);
    mark(last, 1'b1, 1'b1, MARK_UPDATE);
    repeat (ADMIT_CYCLES) @(posedge core_clk);
    mark(queued, 1'b0, 1'b1, MARK_UPDATE);
    board.park(queued);

    set_done = 1'b0;
    start    = board.cycle;
    while (board.rebuilds[first] == 0 || board.rebuilds[queued] == 0 || board.rebuilds[running_set] == 0 ||
           board.rebuilds[last] == 0) begin
      @(posedge core_clk);
      if (!set_done && board.active[running_set] && board.next_group[running_set] >= 8) begin
        mark(running_set, 1'b0, 1'b1, MARK_UPDATE);
        board.park(running_set);
        set_done = 1'b1;
      end
      if (board.cycle - board.last_activity > 3000)
        fail($sformatf("deadlock with the double-loss bits of held stripes %0d and %0d set", queued,
                       running_set));
      if (board.cycle - start > 40000) fail("held single-loss stripes not finished in time");
    end
    if (board.double_class[queued] || board.double_class[running_set])
      fail("held stripe rebuilt as a double loss before the layout changed");
    wait_mismatch(queued, 1'b0, 1, "double-loss bit of a held single-loss stripe");
    check_counts("held single-loss stripes done");

    // firmware records the failure of drive 1 and restarts
    drive_layout(8, 7'h40, 7'h41);
    clear_errors();
    board.unpark(queued);
    board.unpark(running_set);
    start_run();
    wait_done(20000);
    check_counts("held stripes rebuilt");
    if (board.rebuilds[queued] != 2 || board.rebuilds[running_set] != 2 || !board.double_class[queued] ||
        !board.double_class[running_set])
      fail("held stripes not rebuilt as double losses");
  endtask

  // ---------------------------------------------------------------------------
  // Run: a drop at every descriptor, descriptors restarted part-way
  // ---------------------------------------------------------------------------

  localparam int FILL_CYCLES = 24;

  // One round. A started single-loss stripe and 14 unstarted ones fill the
  // queue around a double-loss stripe, which is admitted after `place` of
  // them. Once it completes, one more single-loss stripe takes its
  // descriptor as the youngest, while the started stripe goes on. A second
  // double-loss stripe must drop exactly that one, so it takes the same
  // descriptor, and start before any single-loss group. The run bit is then
  // cleared with two stripes part-way.
  task automatic drop_round(input int place, input int singles [$], input int filler, input int arrival,
                            output int descriptor, output int started_descriptor);
    int started_one;
    int youngest;
    int index;
    int waited;
    int first_start;

    started_one = singles[0];
    youngest    = singles[15];
    fabric.rq_hold = 1'b0;
    mark(started_one, 1'b1, 1'b1, MARK_UPDATE);
    wait_start(started_one, 2000);
    fabric.rq_hold = 1'b1;
    started_descriptor = board.descriptor_of[started_one];
    first_start = board.start_order.size();
    index = 1;
    for (int entry = 1; entry < 16; entry++) begin
      if (entry == place) begin
        mark(filler, 1'b0, 1'b1, MARK_UPDATE);
      end else begin
        mark(singles[index], 1'b1, 1'b1, MARK_UPDATE);
        index++;
      end
      repeat (FILL_CYCLES) @(posedge core_clk);
    end

    // the filler runs to its end, then the started stripe goes on
    fabric.rq_hold = 1'b0;
    wait_start(filler, 20000);
    descriptor = board.descriptor_of[filler];
    waited = 0;
    while (board.active[filler]) begin
      @(posedge core_clk);
      waited++;
      if (waited > 20000) fail($sformatf("double-loss stripe %0d does not complete", filler));
    end

    // the youngest takes the freed descriptor and is dropped for the arrival
    mark(youngest, 1'b1, 1'b1, MARK_UPDATE);
    repeat (FILL_CYCLES) @(posedge core_clk);
    if (!board.active[started_one]) fail($sformatf("stripe %0d completed before the drop", started_one));
    board.watch_stripe = arrival;
    mark(arrival, 1'b0, 1'b1, MARK_UPDATE);
    waited = 0;
    while (board.watch_stripe >= 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > 2000) fail($sformatf("double-loss stripe %0d not started at a full queue", arrival));
    end
    if (board.descriptor_of[arrival] != descriptor)
      fail($sformatf("double-loss stripe %0d took descriptor %0d, not descriptor %0d of the youngest single-loss stripe",
                     arrival, board.descriptor_of[arrival], descriptor));
    for (int i = first_start; i < board.start_order.size(); i++)
      if (board.start_order[i] != filler && board.start_order[i] != arrival)
        fail($sformatf("stripe %0d starts in a drop round", board.start_order[i]));

    // stop part-way and clear the round's bits
    while (board.next_group[arrival] < 2) @(posedge core_clk);
    stop_run();
    foreach (singles[i]) if (board.single_map[singles[i]]) mark(singles[i], 1'b1, 1'b0, MARK_UPDATE);
    mark(arrival, 1'b0, 1'b0, MARK_UPDATE);
  endtask

  task automatic test_drop_rounds();
    int singles [$];
    int doubles [$];
    int patterns [$];
    int round_singles [$];
    int descriptor;
    int started_descriptor;
    int dropped [16];
    bit started_at [16];

    small_layout(singles, doubles, patterns);
    fabric.interleave  = 1'b1;
    fabric.latency_min = 20;
    fabric.latency_max = 60;
    for (int d = 0; d < 16; d++) begin
      dropped[d]        = 0;
      started_at[d]     = 1'b0;
      board.restarts[d] = 0;
    end

    // Each place twice, so that the descriptor left part-way by the first
    // round starts the filler of the second.
    for (int round = 0; round < 30; round++) begin
      round_singles.delete();
      for (int i = 0; i < 16; i++) round_singles.push_back(singles[(round + i) % singles.size()]);
      start_run();
      drop_round(round / 2 + 1, round_singles, doubles[round % doubles.size()],
                 doubles[(round + 7) % doubles.size()], descriptor, started_descriptor);
      dropped[descriptor]++;
      started_at[started_descriptor] = 1'b1;
    end
    check_counts("drop rounds");

    $write("drops by descriptor:");
    for (int d = 0; d < 16; d++) $write(" %0d", dropped[d]);
    $write("\nrestarts after a part-way stripe:");
    for (int d = 0; d < 16; d++) $write(" %0d", board.restarts[d]);
    $write("\n");
    for (int d = 0; d < 16; d++) begin
      if (!started_at[d] && dropped[d] == 0)
        fail($sformatf("no drop at descriptor %0d", d));
      if (board.restarts[d] == 0) fail($sformatf("descriptor %0d never restarted after a part-way stripe", d));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: test mode raised between rebuilds
  // ---------------------------------------------------------------------------

  // In RTL, scan_en and test_mode only open the clock gates, since the chains
  // are stitched in layout. Raised with the block idle and the run bit set,
  // they give every gated register the edges of its idle state, so an
  // accumulator entry that held a segment restarts from zero. The rebuilds
  // that follow, without a reset, must still be bit-exact.
  task automatic test_mode_pulses();
    int singles [$];
    int doubles [$];
    int patterns [$];
    int pick;

    small_layout(singles, doubles, patterns);
    fabric.interleave  = 1'b1;
    fabric.latency_min = 10;
    fabric.latency_max = 70;
    start_run();
    for (int pulse = 0; pulse < 4; pulse++) begin
      for (int i = 0; i < 3; i++) begin
        pick = $urandom_range(0, 1);
        mark(pick ? singles[4 * pulse + i] : doubles[4 * pulse + i], pick, 1'b1, MARK_UPDATE);
      end
      wait_done(20000);
      repeat (20) @(posedge core_clk);
      @(posedge core_clk);
      #(0.1);
      test_mode = (pulse != 1);
      scan_en   = (pulse != 2);
      repeat (pulse == 3 ? 1 : 64) @(posedge core_clk);
      #(0.1);
      test_mode = 1'b0;
      scan_en   = 1'b0;
      repeat (4) @(posedge core_clk);
    end
    mark(doubles[20], 1'b0, 1'b1, MARK_UPDATE);
    mark(singles[20], 1'b1, 1'b1, MARK_UPDATE);
    wait_done(20000);
    check_counts("after test mode");
    reg_expect(REG_TAG_ERROR_COUNT, 32'd0, "after test mode");
    expect_error(4'd0, "after test mode");
    wait_not_busy();
  endtask

  // ---------------------------------------------------------------------------
  // Run: single-loss group without a slot when a double-loss stripe arrives
  // ---------------------------------------------------------------------------

  // Survivor beats are held, so the 64 slots fill with the first 8 groups of
  // a single-loss stripe at N = 8 and the ninth group can send nothing. A
  // double-loss stripe is then set. That group has sent no request, so it
  // must not start before the double-loss stripe once beats flow again.
  task automatic test_chosen_group();
    int stripe;
    int delay;

    drive_layout(8, 7'h40, 7'h41);
    fabric.latency_min = 40;
    fabric.latency_max = 40;
    for (int round = 0; round < 3; round++) begin
      start_run();
      fabric.hold = 1'b1;
      for (int i = 0; i < 2; i++) begin
        stripe = stripe_of_class((160 + round) * 64 + 16 * i, 1, 1, board.failed1);
        mark(stripe, 1'b1, 1'b1, MARK_UPDATE);
      end
      delay = 0;
      while (fabric.outstanding < 64) begin
        @(posedge core_clk);
        delay++;
        if (delay > 2000) fail("slots not filled with survivor beats held");
      end
      repeat (20) @(posedge core_clk);
      stripe = stripe_of_class((100 - round) * 64, 2, 2, board.failed1);
      board.watch_stripe = stripe;
      mark(stripe, 1'b0, 1'b1, MARK_UPDATE);
      repeat (10 * round) @(posedge core_clk);
      fabric.hold = 1'b0;
      delay = 0;
      while (board.watch_stripe >= 0) begin
        @(posedge core_clk);
        delay++;
        if (delay > 2000) fail($sformatf("double-loss stripe %0d not started", stripe));
      end
      $display("double-loss set with every slot full: wait %0d cycles", board.watch_wait);
      wait_done(40000);
      stop_run();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: coefficient reads against pattern changes
  // ---------------------------------------------------------------------------

  int coefficient_read_count;

  // Reads follow one another with no gap, each of a random pattern word, so
  // that a read seldom asks for the word of the pattern being fetched.
  task automatic coefficient_sweep();
    int pattern;
    while (reads_on) begin
      pattern = $urandom_range(0, 170);
      reg_expect(REG_COEFFICIENT + 12'(4 * pattern), coefficients[pattern],
                 "coefficient read against a pattern change");
      coefficient_read_count++;
    end
  endtask

  // Single-loss stripes of patterns 153 and 170 alternate, and each
  // double-loss stripe is set a random time after the one before it
  // completes, so it breaks into a single-loss stripe at a group boundary and
  // that stripe resumes after it. The East stream changes pattern every few
  // hundred cycles. Reads keep to the cfg_clk rhythm, so random East back
  // pressure and fabric timing place the pattern changes at every core cycle
  // of that rhythm.
  task automatic test_coef_access();
    int singles [$];
    int doubles [$];
    int patterns [$];
    int next_single;
    int next_double;
    int single_target;
    int double_target;
    longint start;

    small_layout(singles, doubles, patterns);
    for (int pattern = 0; pattern < 171; pattern++) load_coefficient(pattern);
    singles.delete();
    doubles.delete();
    for (int s = 512; s < STRIPES; s++) begin
      if (loss_count(s, board.failed1) == 1) singles.push_back(s);
      if (loss_count(s, board.failed1) == 2) doubles.push_back(s);
    end
    fabric.interleave   = 1'b1;
    fabric.latency_min  = 10;
    fabric.latency_max  = 80;
    fabric.gap_pct      = 10;
    fabric.rq_ready_pct = 90;
    board.rc_ready_pct  = 80;
    single_target = 120;
    double_target = 40;
    next_single   = 0;
    next_double   = 0;
    coefficient_read_count = 0;
    start_run();
    reads_on = 1'b1;
    fork
      coefficient_sweep();
    join_none

    start = board.cycle;
    while (next_single < single_target || next_double < double_target || board.pending() ||
           !fabric.empty()) begin
      @(posedge core_clk);
      if (next_single < single_target && board.single_count < 3) begin
        mark(singles[next_single], 1'b1, 1'b1, MARK_UPDATE);
        next_single++;
      end
      if (next_double < double_target && board.double_count == 0) begin
        repeat ($urandom_range(20, 500)) @(posedge core_clk);
        mark(doubles[next_double], 1'b0, 1'b1, MARK_UPDATE);
        next_double++;
      end
      if (board.cycle - board.last_activity > 5000) fail("no progress in the coefficient access test");
      if (board.cycle - start > 400000) fail("coefficient access test not finished in time");
    end
    reads_on = 1'b0;
    while (host_busy) @(posedge cfg_clk);
    $display("%0d coefficient reads, %0d stripes in %0d cycles", coefficient_read_count,
             board.done_count, board.cycle - start);
    check_counts("coefficient access");
    reg_expect(REG_TAG_ERROR_COUNT, 32'd0, "coefficient access");
    expect_error(4'd0, "coefficient access");
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------

  initial begin
    $readmemh("tests/cases/stripes.hex", cases);
    $readmemh("tests/cases/coefficients.hex", coefficients);
    $readmemh("tests/cases/estimates.hex", estimates);
    #(0.01);
    $display("test %s, seed %0d, core period %0.3f ns, cfg phase %0.3f ns", test, seed, core_period,
             cfg_phase);
    power_on();
    wait_clearing_done("power on");
    case (test)
      "workload":      test_workload();
      "n15":           test_n15();
      "mixed":         test_mixed();
      "backpressure":  test_backpressure();
      "errors":        test_errors();
      "core_reset":    test_core_reset();
      "cfg_reset":     test_cfg_reset();
      "both_resets":   test_both_resets();
      "drive_failure": test_drive_failure();
      "double_first":  begin
        test_double_first();
        test_chosen_group();
      end
      "drop_rounds":   test_drop_rounds();
      "test_mode":     test_mode_pulses();
      "chosen_group":  test_chosen_group();
      "coef_access":   test_coef_access();
      default:         fail($sformatf("unknown test %s", test));
    endcase
    $display("%0d East beats, %0d survivor beats, %0d stripe signatures matched", board.east_beats,
             board.survivor_beats, board.signatures_checked);
    $display("BENCH PASS");
    $finish;
  end

endmodule
