Release 1.1 testbench runs of scan progress under bitmap update traffic.
Adds scan_flood, scan_sets, scan_sweep and scan_meet, run together as scan_progress.
diff -ru a/tb/kava_rbe_tb.sv b/tb/kava_rbe_tb.sv
--- a/tb/kava_rbe_tb.sv	2026-12-26 08:04:56.638304379 +0000
+++ b/tb/kava_rbe_tb.sv	2026-12-26 08:05:07.816303877 +0000
@@ -2378,6 +2378,470 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Runs: scan progress under bitmap update traffic
+  // ---------------------------------------------------------------------------
+
+  // Cycles from the handshake of the update that sets a waiting double-loss
+  // stripe to its first request (Interface specification, section 5.1): 16
+  // when no other double-loss stripe waits at the set, 783 when one does,
+  // and 3 more for each other double-loss stripe admitted ahead of it
+  // (Block specification, section 3.4).
+  localparam int JUMP_BOUND     = 16;
+  localparam int SWEEP_BOUND    = 783;
+  localparam int ADMITTED_AHEAD = 3;
+
+  // Spacing of accepted updates with bu_valid held high (Interface
+  // specification, section 5.5): 3 cycles, 2 while the scanner has no read to
+  // make, and 3 more for each completion clear or BITMAP_CMD write between two
+  // updates.
+  localparam int UPDATE_SPACING = 3;
+  localparam int IDLE_SPACING   = 2;
+  localparam int CLEAR_SPACING  = 3;
+
+  localparam int FLOOD_CYCLES         = 5000;
+  localparam int COMMAND_CYCLES_FLOOD = 2000;
+  localparam int QUIET_WORDS          = 300;
+  localparam int SETS_CYCLES          = 3000;
+  localparam int SWEEP_CYCLES         = 2500;
+
+  int     command_count;
+  bit     commands_on;
+  bit     command_in_flight;
+  realtime command_stop;
+
+  // No word of a flood can make a double-loss stripe waiting, so the stripe
+  // under test stays the only one: single-loss sets and clears, whose stripes
+  // are held back while a double-loss stripe waits (section 5.1), and clears
+  // of double-loss bits that are not set. A single-loss stripe whose bit is
+  // set but which has not started is left alone, because the block may
+  // already hold it and the model could not tell a set again from a new set.
+  // Quiet words are clears of bits that are not set, which give the scanner
+  // no read to make.
+  function automatic logic [31:0] flood_word(input int pool [$], input int avoid [$], input bit quiet);
+    int pick;
+    int stripe;
+    bit value;
+    pick = $urandom_range(0, 99);
+    if (pick < 60) begin
+      stripe = pool[$urandom_range(0, pool.size() - 1)];
+      value  = !quiet && pick < 40;
+      if (!board.single_map[stripe] || (!quiet && board.active[stripe]))
+        return {16'($urandom()), value, 1'b1, 14'(stripe)};
+    end
+    do stripe = $urandom_range(0, STRIPES - 1);
+    while (board.double_map[stripe] || ((stripe / 64) inside {avoid}));
+    return {16'($urandom()), 1'b0, 1'b0, 14'(stripe)};
+  endfunction
+
+  // bu_valid stays high and a new word follows every handshake: first the
+  // quiet words, then the lead words, then flood words, until `cycles` have
+  // passed. bu_ready is sampled at the falling edge, where it is stable.
+  task automatic update_flood(input int cycles, input int quiet_words, input logic [31:0] lead [$],
+                              input int pool [$], input int avoid [$], input string what);
+    int     lead_index;
+    int     updates;
+    int     gap;
+    int     worst;
+    int     excess;
+    int     clears;
+    int     commands;
+    bit     ready;
+    bit     quiet;
+    bit     last_quiet;
+    longint cycle;
+    longint last;
+    longint board_start;
+
+    lead_index  = 0;
+    updates     = 0;
+    worst       = 0;
+    excess      = 0;
+    cycle       = 0;
+    last        = -1;
+    last_quiet  = 1'b0;
+    board_start = board.cycle;
+    commands    = command_count;
+    @(posedge core_clk);
+    #(0.1);
+    bu_valid = 1'b1;
+    forever begin
+      if (updates < quiet_words) begin
+        quiet   = 1'b1;
+        bu_data = flood_word(pool, avoid, 1'b1);
+      end else if (lead_index < lead.size()) begin
+        quiet   = 1'b0;
+        bu_data = lead[lead_index++];
+      end else begin
+        quiet   = 1'b0;
+        bu_data = flood_word(pool, avoid, 1'b0);
+      end
+      do begin
+        @(negedge core_clk);
+        ready = bu_ready;
+        @(posedge core_clk);
+        cycle++;
+      end while (!ready);
+
+      // spacing of the handshake just made
+      if (last >= 0) begin
+        gap = int'(cycle - last);
+        if (gap > worst) worst = gap;
+        if (gap > UPDATE_SPACING) excess += gap - UPDATE_SPACING;
+        if (quiet && last_quiet && gap > IDLE_SPACING)
+          fail($sformatf("%s: update %0d taken %0d cycles after the one before with no read to make, limit %0d",
+                         what, updates, gap, IDLE_SPACING));
+      end
+      last       = cycle;
+      last_quiet = quiet;
+      updates++;
+      #(0.1);
+      if (cycle >= cycles && lead_index >= lead.size()) break;
+    end
+    bu_valid = 1'b0;
+    bu_data  = $urandom();
+
+    // completion clears and commands in the flood
+    clears = 0;
+    foreach (board.completion_cycle[i]) if (board.completion_cycle[i] >= board_start - 8) clears++;
+    if (command_in_flight)
+      fail($sformatf("%s: a BITMAP_CMD write is still in flight at the flood's last handshake, so it may have taken the port uncounted",
+                     what));
+    commands = command_count - commands;
+    $display("%s: %0d updates in %0d cycles, spacing at most %0d, %0d cycles over %0d with %0d completions and %0d commands",
+             what, updates, cycle, worst, excess, UPDATE_SPACING, clears, commands);
+    if (excess > CLEAR_SPACING * (clears + commands))
+      fail($sformatf("%s: updates taken %0d cycles later than one every %0d cycles, with %0d completion clears and %0d commands",
+                     what, excess, UPDATE_SPACING, clears, commands));
+  endtask
+
+  // BITMAP_CMD writes back to back. A command waits for the port behind at
+  // most one update, with a scan read after each operation and a completion
+  // clear on either side, 12 core cycles, and takes 2 more for its own read
+  // and write (Block specification, section 3.4). It must therefore be
+  // acknowledged within 4 cfg_clk cycles more than another access
+  // (Interface specification, section 7).
+  localparam int COMMAND_ACK_CYCLES = ACK_CYCLES + 4;
+
+  // The flood's measured window runs from its first to its last update
+  // handshake, and its allowance counts a command when its register access
+  // has ended. A command takes the bitmap port before it is acknowledged, and
+  // its access ends within COMMAND_ACK_CYCLES cfg_clk cycles to the
+  // acknowledge, ACK_CYCLES for the acknowledge to fall and two more to raise
+  // and drop the request, or the testbench fails. The stream therefore starts no command
+  // later than that before the flood's end, so every command that takes the
+  // port in the window has ended and is counted, and every command counted
+  // took the port in the window. The flood fails if a command is still in
+  // flight at its last handshake. Counting a command at its request instead
+  // would need the same stop, since a command requested near the end can take
+  // the port after the last handshake.
+  localparam realtime CFG_PERIOD_NS     = 4.0;
+  localparam realtime COMMAND_ACCESS_NS = (2 + COMMAND_ACK_CYCLES + ACK_CYCLES) * CFG_PERIOD_NS;
+
+  task automatic command_stream(input int pool [$], input int avoid [$]);
+    logic [31:0] word;
+    logic [31:0] unused;
+    int          stripe;
+    int          index;
+    index = 0;
+    while (commands_on && $realtime + COMMAND_ACCESS_NS <= command_stop) begin
+      if (index < pool.size()) begin
+        word = {16'd0, 1'b1, 1'b1, 14'(pool[index])};
+        board.apply_update(word);
+      end else begin
+        do stripe = $urandom_range(0, STRIPES - 1);
+        while (board.double_map[stripe] || ((stripe / 64) inside {avoid}));
+        word = {16'd0, 1'b0, 1'b0, 14'(stripe)};
+      end
+      index++;
+      command_in_flight = 1'b1;
+      host_access(1'b1, REG_BITMAP_CMD, word, COMMAND_ACK_CYCLES, unused);
+      command_count++;
+      command_in_flight = 1'b0;
+    end
+  endtask
+
+  // Waits for the first request of the watched stripe, prints the wait from
+  // its set and holds it to the bound.
+  task automatic report_wait(input string figure, input int stripe, input int bound);
+    int waited;
+    waited = 0;
+    while (board.watch_stripe >= 0) begin
+      @(posedge core_clk);
+      waited++;
+      if (waited > 20000) fail($sformatf("double-loss stripe %0d not started", stripe));
+    end
+    $display("FIGURE %s %0d", figure, board.watch_wait);
+    if (board.watch_wait > bound)
+      fail($sformatf("double-loss stripe %0d waits %0d cycles from its set, bound %0d", stripe,
+                     board.watch_wait, bound));
+  endtask
+
+  // Single-loss stripes of the flood, one in each of eight rows spread over
+  // the map.
+  function automatic void flood_pool(output int pool [$]);
+    pool.delete();
+    for (int row = 8; row < 256; row += 31) pool.push_back(stripe_of_class(row * 64 + 16, 1, 1, board.failed1));
+  endfunction
+
+  // A double-loss stripe is set in the flood after the quiet words and must
+  // start within the jump bound, since the scan read keeps its turn against
+  // the updates.
+  task automatic test_scan_flood();
+    int          pool [$];
+    int          avoid [$];
+    int          commands [$];
+    logic [31:0] lead [$];
+    int          stripe;
+
+    // A process can draw from a random generator of its own, which the
+    // seed given to the clock process does not reach, so it is seeded here.
+    void'($urandom(seed));
+    drive_layout(2, 7'h40, 7'h41);
+    fabric.latency_min = 40;
+    fabric.latency_max = 40;
+    start_run();
+    stripe = stripe_of_class(37 * 64, 2, 2, board.failed1);
+    flood_pool(pool);
+    avoid.push_back(stripe / 64);
+    lead.push_back({16'($urandom()), 1'b1, 1'b0, 14'(stripe)});
+
+    board.watch_stripe = stripe;
+    update_flood(FLOOD_CYCLES, QUIET_WORDS, lead, pool, avoid, "update flood");
+    check_counts("update flood");
+    report_wait("scan_flood_wait_cycles", stripe, JUMP_BOUND);
+
+    // commands beside the flood: single-loss sets, then clears of
+    // double-loss bits that are not set
+    for (int row = 24; row < 256; row += 62) commands.push_back(stripe_of_class(row * 64 + 40, 1, 1, board.failed1));
+    lead.delete();
+    // The flood ends at its first handshake COMMAND_CYCLES_FLOOD core cycles
+    // after its first clock edge, which is no earlier than this.
+    command_stop = $realtime + COMMAND_CYCLES_FLOOD * core_period;
+    commands_on  = 1'b1;
+    fork
+      command_stream(commands, avoid);
+    join_none
+    update_flood(COMMAND_CYCLES_FLOOD, 0, lead, pool, avoid, "update flood with commands");
+    commands_on = 1'b0;
+    while (host_busy) @(posedge cfg_clk);
+    check_counts("update flood with commands");
+    wait_done(60000);
+    check_counts("after the update flood");
+  endtask
+
+  // A held double-loss stripe with every group sent and its last East beat
+  // held is set again and again, in a row that the scan passes before the row
+  // of a waiting stripe. The first of these sets follows the waiting stripe's
+  // own set on the port, and each other one is raised 3 to 9 cycles after the
+  // handshake of the one before, which leaves the scanner reads between them.
+  // A held stripe makes no new waiting stripe, and a set of it must not move
+  // the scan.
+  task automatic test_scan_sets();
+    int     held;
+    int     stripe;
+    int     waited;
+    bit     ready;
+    longint start;
+
+    void'($urandom(seed));
+    drive_layout(2, 7'h40, 7'h41);
+    fabric.latency_min = 40;
+    fabric.latency_max = 40;
+    start_run();
+    held   = stripe_of_class(20 * 64, 2, 2, board.failed1);
+    stripe = stripe_of_class(120 * 64, 2, 2, board.failed1);
+
+    // held stripe at its last East beat
+    board.stop_user = {14'(held), 5'd0, 9'd511};
+    board.stop_mask = 1'b1;
+    mark(held, 1'b0, 1'b1, MARK_UPDATE);
+    waited = 0;
+    do begin
+      @(posedge core_clk);
+      waited++;
+      if (waited > 5000) fail($sformatf("last East beat of stripe %0d not presented", held));
+    end while (!(rc_tvalid && rc_tuser[27:14] == 14'(held) && rc_tuser[8:0] == 9'd511 && rc_tlast));
+    repeat (20) @(posedge core_clk);
+
+    // waiting stripe, then the sets of the held one
+    board.watch_stripe = stripe;
+    @(posedge core_clk);
+    #(0.1);
+    bu_valid = 1'b1;
+    bu_data  = {16'($urandom()), 1'b1, 1'b0, 14'(stripe)};
+    start = board.cycle;
+    while (board.cycle - start < SETS_CYCLES) begin
+      @(negedge core_clk);
+      ready = bu_ready;
+      @(posedge core_clk);
+      if (!ready) continue;
+      #(0.1);
+      if (bu_data[13:0] != 14'(stripe)) begin
+        bu_valid = 1'b0;
+        repeat ($urandom_range(3, 9)) @(posedge core_clk);
+        #(0.1);
+        bu_valid = 1'b1;
+      end
+      bu_data = {16'($urandom()), 1'b1, 1'b0, 14'(held)};
+    end
+    while (bu_valid) begin
+      @(negedge core_clk);
+      ready = bu_ready;
+      @(posedge core_clk);
+      if (ready) begin
+        #(0.1);
+        bu_valid = 1'b0;
+      end
+    end
+    report_wait("scan_sets_wait_cycles", stripe, JUMP_BOUND);
+
+    // the held stripe completes with its bit set and is rebuilt again
+    board.stop_mask = 1'b0;
+    wait_done(20000);
+    check_counts("sets of a held stripe");
+    if (board.rebuilds[held] != 2)
+      fail($sformatf("stripe %0d set while held rebuilt %0d times, expected 2", held, board.rebuilds[held]));
+  endtask
+
+  longint last_request_cycle;
+
+  // Cycle of the last request of a stripe, -1 until it has sent all groups.
+  task automatic watch_last_request(input int stripe);
+    last_request_cycle = -1;
+    for (int i = 0; i < 20000 && last_request_cycle < 0; i++) begin
+      @(posedge core_clk);
+      if (board.next_group[stripe] == GROUPS && !(board.in_group && board.current_stripe == stripe))
+        last_request_cycle = board.cycle;
+    end
+  endtask
+
+  // The waiting stripe is set right after another double-loss stripe, which
+  // still waits at that set, so the scan does not jump to it. The other stripe
+  // lies one row above, so the scan finds it first and then passes the other
+  // 255 rows, one read at most every 3 cycles under the flood. The bound
+  // assumes that nothing else holds the request builder when the waiting
+  // stripe is admitted, so the other stripe must have sent its last request
+  // more than 7 cycles before the first request of the waiting one, the
+  // start from a bitmap read to a request (Interface specification, section
+  // 5.2).
+  task automatic test_scan_sweep();
+    int          pool [$];
+    int          avoid [$];
+    logic [31:0] lead [$];
+    int          other;
+    int          stripe;
+    longint      first_request;
+
+    void'($urandom(seed));
+    drive_layout(2, 7'h40, 7'h41);
+    fabric.latency_min = 40;
+    fabric.latency_max = 40;
+    start_run();
+    other  = stripe_of_class(150 * 64, 2, 2, board.failed1);
+    stripe = stripe_of_class(149 * 64, 2, 2, board.failed1);
+    flood_pool(pool);
+    avoid.push_back(stripe / 64);
+    avoid.push_back(other / 64);
+    lead.push_back({16'($urandom()), 1'b1, 1'b0, 14'(other)});
+    lead.push_back({16'($urandom()), 1'b1, 1'b0, 14'(stripe)});
+
+    fork
+      watch_last_request(other);
+    join_none
+
+    board.watch_stripe = stripe;
+    update_flood(SWEEP_CYCLES, 0, lead, pool, avoid, "sweep flood");
+    report_wait("scan_sweep_wait_cycles", stripe, SWEEP_BOUND + ADMITTED_AHEAD);
+    first_request = board.watch_cycle + board.watch_wait;
+    $display("stripe %0d sent its last request %0d cycles before the first request of stripe %0d", other,
+             first_request - last_request_cycle, stripe);
+    if (last_request_cycle < 0 || first_request - last_request_cycle <= 7)
+      fail($sformatf("stripe %0d still held the request builder when stripe %0d was admitted", other, stripe));
+    wait_done(60000);
+    check_counts("after the sweep flood");
+  endtask
+
+  // A double-loss set on an idle block is followed by a clear or a second set
+  // of the same stripe, raised 0 to 5 cycles after the set's handshake. The
+  // set moves the scan to the stripe's row, and the read of that row goes
+  // ahead of the second update on the port, so the second update writes
+  // while the stripe is in the scanner's stages or already held. A stripe
+  // found by a read and then cleared is rebuilt once, and one set again is
+  // rebuilt twice (Interface specification, section 5.5).
+  task automatic test_scan_meet();
+    int stripe;
+    int delay;
+    int expected;
+    int waited;
+    bit value;
+    bit ready;
+
+    drive_layout(2, 7'h40, 7'h41);
+    fabric.latency_min = 40;
+    fabric.latency_max = 40;
+    start_run();
+    for (int round = 0; round < 12; round++) begin
+      stripe   = stripe_of_class((60 + round) * 64 + 8 * round, 2, 2, board.failed1);
+      value    = round[0];
+      delay    = round / 2;
+      expected = board.rebuilds[stripe] + (value ? 2 : 1);
+
+      // set, then the second update of the same stripe
+      @(posedge core_clk);
+      #(0.1);
+      bu_valid = 1'b1;
+      bu_data  = {16'($urandom()), 1'b1, 1'b0, 14'(stripe)};
+      for (int word = 0; word < 2; word++) begin
+        do begin
+          @(negedge core_clk);
+          ready = bu_ready;
+          @(posedge core_clk);
+        end while (!ready);
+        #(0.1);
+        if (word == 1) begin
+          bu_valid = 1'b0;
+        end else if (delay == 0) begin
+          bu_data = {16'($urandom()), value, 1'b0, 14'(stripe)};
+        end else begin
+          bu_valid = 1'b0;
+          repeat (delay) @(posedge core_clk);
+          #(0.1);
+          bu_valid = 1'b1;
+          bu_data  = {16'($urandom()), value, 1'b0, 14'(stripe)};
+        end
+      end
+      // The model marks a set again only for a stripe that has sent its first
+      // request, and the block already holds this one.
+      if (value && !board.active[stripe]) board.again[stripe] = 1'b1;
+
+      waited = 0;
+      while (board.rebuilds[stripe] < expected) begin
+        @(posedge core_clk);
+        waited++;
+        if (waited > 5000)
+          fail($sformatf("stripe %0d %s %0d cycles after its set rebuilt %0d times, expected %0d", stripe,
+                         value ? "set again" : "cleared", delay, board.rebuilds[stripe] - expected + (value ? 2 : 1),
+                         value ? 2 : 1));
+      end
+      wait_done(10000);
+      repeat (1000) @(posedge core_clk);
+      if (board.rebuilds[stripe] != expected)
+        fail($sformatf("stripe %0d %s %0d cycles after its set rebuilt more than %0d times", stripe,
+                       value ? "set again" : "cleared", delay, value ? 2 : 1));
+    end
+    check_counts("updates meeting scan reads");
+  endtask
+
+  // Each test of this group has one call, because the simulator of the
+  // sign-off bench expands every task call in place.
+  task automatic test_scan_progress();
+    if (test == "scan_flood" || test == "scan_progress") test_scan_flood();
+    if (test == "scan_sets" || test == "scan_progress") test_scan_sets();
+    if (test == "scan_sweep" || test == "scan_progress") test_scan_sweep();
+    if (test == "scan_meet" || test == "scan_progress") test_scan_meet();
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Main sequence
   // ---------------------------------------------------------------------------
 
@@ -2408,6 +2872,8 @@
       "test_mode":     test_mode_pulses();
       "chosen_group":  test_chosen_group();
       "coef_access":   test_coef_access();
+      "scan_flood", "scan_sets", "scan_sweep", "scan_meet", "scan_progress":
+                       test_scan_progress();
       default:         fail($sformatf("unknown test %s", test));
     endcase
     $display("%0d East beats, %0d survivor beats, %0d stripe signatures matched", board.east_beats,
