.. ============================================================================
.. flood_count.rst
.. Command count of the update flood, fixed in the release 1.1 testbench
.. ============================================================================

=================
Run flood_count
=================

1. Change
=========

The update flood with commands of ``scan_flood`` allowed 3 cycles of update
delay for each ``BITMAP_CMD`` write that it counted, and counted a write when
its register access had ended. The command stream ran to the flood's end, so
at 0.833 ns the last command, which took the bitmap port 25 core cycles
before the end, was left out, and the run failed on the release 1.1 RTL as
on the grade's (Run grade_waits, section 3; KAVA-RBE Design Review, section
5.1).

The fix stops the command stream against the flood's end. It starts no
command later than the longest register access that the testbench allows
before the flood can end: 29 ``cfg_clk`` cycles to the acknowledge, 25 for
the acknowledge to fall and one each to raise and drop the request, 56
cycles or 224 ns. The flood can end no earlier than 2,000 core cycles after
it starts. Every command that takes the port in the measured window, from
the flood's first to its last update handshake, has then ended before the
last handshake and is counted, and every command counted took the port in
the window. A new line fails the flood if a command is still in flight at
its last handshake. Counting each command at its request was the other way
open; it would need the same stop, since a command requested near the end
can take the port after the last handshake, so the count stays at the end
of the access. KAVA-RBE Verification, section 9.1, states the window.

No bound, spacing constant, seed, run or stimulus mix changed. The stream
sends fewer commands, since it stops 224 ns early: 45 instead of 50 at 1.0
ns and 37 instead of 42 at 0.833 ns with seed 16.

The diff of ``eco/tb.patch`` against release 1.1 (commit bd187dd) follows
in full. Its first hunk is the file's own header lines, whose dates are
those of the copies that it was made from::

   diff --git a/eco/tb.patch b/eco/tb.patch
   index 67d6d4a..327c09b 100644
   --- a/eco/tb.patch
   +++ b/eco/tb.patch
   @@ -1,9 +1,9 @@
    Release 1.1 testbench runs of scan progress under bitmap update traffic.
    Adds scan_flood, scan_sets, scan_sweep and scan_meet, run together as scan_progress.
    diff -ru a/tb/kava_rbe_tb.sv b/tb/kava_rbe_tb.sv
   ---- a/tb/kava_rbe_tb.sv	2026-12-25 22:49:23.684015930 +0000
   -+++ b/tb/kava_rbe_tb.sv	2026-12-26 00:02:34.447197227 +0000
   -@@ -2378,6 +2378,445 @@
   +--- a/tb/kava_rbe_tb.sv	2026-12-26 08:04:56.638304379 +0000
   ++++ b/tb/kava_rbe_tb.sv	2026-12-26 08:05:07.816303877 +0000
   +@@ -2378,6 +2378,470 @@
       endtask
     
       // ---------------------------------------------------------------------------
   @@ -33,8 +33,10 @@ diff -ru a/tb/kava_rbe_tb.sv b/tb/kava_rbe_tb.sv
    +  localparam int SETS_CYCLES          = 3000;
    +  localparam int SWEEP_CYCLES         = 2500;
    +
   -+  int command_count;
   -+  bit commands_on;
   ++  int     command_count;
   ++  bit     commands_on;
   ++  bit     command_in_flight;
   ++  realtime command_stop;
    +
    +  // No word of a flood can make a double-loss stripe waiting, so the stripe
    +  // under test stays the only one: single-loss sets and clears, whose stripes
   @@ -130,6 +132,9 @@ diff -ru a/tb/kava_rbe_tb.sv b/tb/kava_rbe_tb.sv
    +    // completion clears and commands in the flood
    +    clears = 0;
    +    foreach (board.completion_cycle[i]) if (board.completion_cycle[i] >= board_start - 8) clears++;
   ++    if (command_in_flight)
   ++      fail($sformatf("%s: a BITMAP_CMD write is still in flight at the flood's last handshake, so it may have taken the port uncounted",
   ++                     what));
    +    commands = command_count - commands;
    +    $display("%s: %0d updates in %0d cycles, spacing at most %0d, %0d cycles over %0d with %0d completions and %0d commands",
    +             what, updates, cycle, worst, excess, UPDATE_SPACING, clears, commands);
   @@ -146,13 +151,28 @@ diff -ru a/tb/kava_rbe_tb.sv b/tb/kava_rbe_tb.sv
    +  // (Interface specification, section 7).
    +  localparam int COMMAND_ACK_CYCLES = ACK_CYCLES + 4;
    +
   ++  // The flood's measured window runs from its first to its last update
   ++  // handshake, and its allowance counts a command when its register access
   ++  // has ended. A command takes the bitmap port before it is acknowledged, and
   ++  // its access ends within COMMAND_ACK_CYCLES cfg_clk cycles to the
   ++  // acknowledge, ACK_CYCLES for the acknowledge to fall and two more to raise
   ++  // and drop the request, or the testbench fails. The stream therefore starts no command
   ++  // later than that before the flood's end, so every command that takes the
   ++  // port in the window has ended and is counted, and every command counted
   ++  // took the port in the window. The flood fails if a command is still in
   ++  // flight at its last handshake. Counting a command at its request instead
   ++  // would need the same stop, since a command requested near the end can take
   ++  // the port after the last handshake.
   ++  localparam realtime CFG_PERIOD_NS     = 4.0;
   ++  localparam realtime COMMAND_ACCESS_NS = (2 + COMMAND_ACK_CYCLES + ACK_CYCLES) * CFG_PERIOD_NS;
   ++
    +  task automatic command_stream(input int pool [$], input int avoid [$]);
    +    logic [31:0] word;
    +    logic [31:0] unused;
    +    int          stripe;
    +    int          index;
    +    index = 0;
   -+    while (commands_on) begin
   ++    while (commands_on && $realtime + COMMAND_ACCESS_NS <= command_stop) begin
    +      if (index < pool.size()) begin
    +        word = {16'd0, 1'b1, 1'b1, 14'(pool[index])};
    +        board.apply_update(word);
   @@ -162,8 +182,10 @@ diff -ru a/tb/kava_rbe_tb.sv b/tb/kava_rbe_tb.sv
    +        word = {16'd0, 1'b0, 1'b0, 14'(stripe)};
    +      end
    +      index++;
   ++      command_in_flight = 1'b1;
    +      host_access(1'b1, REG_BITMAP_CMD, word, COMMAND_ACK_CYCLES, unused);
    +      command_count++;
   ++      command_in_flight = 1'b0;
    +    end
    +  endtask
    +
   @@ -221,7 +243,10 @@ diff -ru a/tb/kava_rbe_tb.sv b/tb/kava_rbe_tb.sv
    +    // double-loss bits that are not set
    +    for (int row = 24; row < 256; row += 62) commands.push_back(stripe_of_class(row * 64 + 40, 1, 1, board.failed1));
    +    lead.delete();
   -+    commands_on = 1'b1;
   ++    // The flood ends at its first handshake COMMAND_CYCLES_FLOOD core cycles
   ++    // after its first clock edge, which is no earlier than this.
   ++    command_stop = $realtime + COMMAND_CYCLES_FLOOD * core_period;
   ++    commands_on  = 1'b1;
    +    fork
    +      command_stream(commands, avoid);
    +    join_none
   @@ -449,7 +474,7 @@ diff -ru a/tb/kava_rbe_tb.sv b/tb/kava_rbe_tb.sv
       // Main sequence
       // ---------------------------------------------------------------------------
     
   -@@ -2408,6 +2847,8 @@
   +@@ -2408,6 +2872,8 @@
           "test_mode":     test_mode_pulses();
           "chosen_group":  test_chosen_group();
           "coef_access":   test_coef_access();

2. Port trace
=============

``make grade-port-trace`` ran ``+test=scan_flood`` on the release 1.1 RTL
with the fixed testbench and the monitor of ``tests/cases/port_monitor.sv``
beside it, with seeds 1 to 8 and 16 at 1.0 and 0.833 ns, in the simulator of
the RTL-only runs. For each run ``signoff/port_trace.py`` counted the
commands and completion clears granted the port inside the flood, from its
first to its last update handshake, and compared them and the cycles over
the spacing with the testbench's line of the same flood. Every run passed
and every count agreed.

======== ==== ================ ================ ============== =================== ============= ==============
Period   Seed Commands granted Commands counted Clears granted Completions counted Cycles over 3 Cycles allowed
======== ==== ================ ================ ============== =================== ============= ==============
1.0 ns   1    45               45               4              4                   147           147
1.0 ns   2    45               45               4              4                   147           147
1.0 ns   3    45               45               4              4                   147           147
1.0 ns   4    45               45               4              4                   147           147
1.0 ns   5    45               45               4              4                   147           147
1.0 ns   6    45               45               4              4                   147           147
1.0 ns   7    45               45               4              4                   147           147
1.0 ns   8    45               45               4              4                   147           147
1.0 ns   16   45               45               4              4                   147           147
0.833 ns 1    37               37               4              4                   123           123
0.833 ns 2    37               37               4              4                   123           123
0.833 ns 3    37               37               4              4                   123           123
0.833 ns 4    37               37               4              4                   123           123
0.833 ns 5    37               37               4              4                   123           123
0.833 ns 6    37               37               4              4                   123           123
0.833 ns 7    37               37               4              4                   123           123
0.833 ns 8    37               37               4              4                   123           123
0.833 ns 16   37               37               4              4                   123           123
======== ==== ================ ================ ============== =================== ============= ==============

Each seed draws its own flood words and ``cfg_clk`` phase, yet the counts are
the same for every seed at each period. The cycles over 3 equal the
allowance in every run, so the port spends exactly 3 cycles on each command
and clear, as the rule of the Block specification, section 3.4, gives, and
the check has no margin for a further cycle. Before the fix seeds 1, 4, 7
and 16 counted one command fewer than took the port at 0.833 ns and failed
(Run grade_waits, section 3).

3. Deliberate faults
====================

Two copies of the release 1.1 RTL hold a deliberate fault in the bitmap
port, and each is run as the port trace with seed 16 at both periods. The
target passes only when its check fails at both.

``tests/cases/command_hold.patch`` makes each ``BITMAP_CMD`` write hold the
port one cycle after its write, one longer than the rule. ``make
command-hold`` needs the testbench's spacing check to fail, and it failed at
both periods::

   BENCH FAIL scan_flood: update flood with commands: updates taken 192 cycles later than one every 3 cycles, with 4 completion clears and 45 commands (at 7769.600 ns)
   BENCH FAIL scan_flood: update flood with commands: updates taken 172 cycles later than one every 3 cycles, with 4 completion clears and 40 commands (at 6558.259 ns)

The first line is at 1.0 ns (147 allowed) and the second at 0.833 ns (132
allowed). The trace of the same runs shows gaps of 7 cycles around single
commands, one more than 3 plus 3.

``tests/cases/command_turn.patch`` inverts the command turn, as mutant 100
of sign-off's control draw does. Commands then go ahead of a held update
whenever the turn is clear, and each still costs the updates 3 cycles, so
the fixed testbench passes this copy at both periods (50 commands and 162
cycles over 3 at 1.0 ns, 41 and 135 at 0.833 ns). Before the fix the
mutant failed ``scan_progress`` only through the command left out of the
count (Run eco_bench, section 5). The port monitor therefore logs each
granted command's wait and whether an update took the port while it waited,
and ``signoff/port_trace.py`` fails a command that waited more than the 8
cycles of the Block specification, section 3.4, or that was granted ahead of
a held update without the command turn. ``make command-turn`` needs the
order check to fail, and it failed at both periods::

   PORT TRACE FAIL 1.0 ns seed 16: ... command granted at cycle 5783 ahead of a held update without the command turn
   PORT TRACE FAIL 0.833 ns seed 16: ... command granted at cycle 5876 ahead of a held update without the command turn

On the release 1.1 RTL the longest command wait is 5 or 6 cycles in every
run of section 2. Each target reported a miss on a copy with only a comment
changed, and the wait check failed on a trace with one wait raised to 9.

4. Release 1.0
==============

``make release10-scan`` ran ``scan_flood``, ``scan_sets``, ``scan_sweep``,
``scan_meet`` and ``scan_progress`` with seed 16 on the release 1.0 RTL with
the fixed testbench. Each ended on the same BENCH FAIL line as in Run
eco_bench, section 2, which ``tests/cases/release_1_0_scan_fails.txt``
holds, and the target was seen to fail once on a copy of that file with one
figure changed (4408 for 4409). Release 1.0 fails ``scan_flood`` on its wait
bound before the commands start, so the fix does not reach its failure.

5. Grade against release 1.1
============================

``make grade-waits`` ran the twelve runs of the grade's sign-off bench, the
five RTL-only runs and ``scan_sets``, ``scan_sweep`` and ``scan_meet`` alone
on the release 1.1 and grade RTL at 0.833 ns, 40 runs, and found every
printed line the same in all 20 pairs, ``scan_progress`` seed 16 among
them with 8 lines. ``grade/waits_accepted.toml`` accepts no difference.

6. Sign-off bench
=================

Sign-off's bench check passed on both configurations with the fixed
testbench, each in a run of its own with the working tree's layouts (out
folders ``so_bench_eco`` and ``so_rec_1200``)::

   kava_rbe_eco   PASS  bench  16 of 16 items passed, 131 s
   kava_rbe_1200  PASS  bench  16 of 16 items passed, 130 s

The grade's run printed ``bench_scan_flood_wait_cycles`` 9,
``bench_scan_sets_wait_cycles`` 9 and ``bench_scan_sweep_wait_cycles`` 775,
and wrote these three figures to runs/signoff.csv, where the grade had none
before. Coverage, mutants and netlist runs are in the whole sign-off of Run
release_2_0b.

7. Weaknesses
=============

A separate probe of the fixed count read the host tasks, the acknowledge
path and the port order, and ran the port trace on the unchanged testbench
at 0.6, 0.75, 0.8325, 0.9, 1.25 and 2.0 ns with twelve seeds each, 72 runs
beside the 18 above. Every count agreed with the grants. It also ran
changed copies of the testbench, kept outside the repository, which show the
limits below.

- The testbench checks the end of the window but not its start. A command
  that took the port before the flood's first handshake would be counted.
  The first grant came 10 to 19 core cycles after the first handshake in all
  90 runs, and a copy that held the first handshake back 40 cycles passed
  the testbench while the port trace failed on it.
- The testbench alone catches a command left out but not one counted too
  many, since an extra count only gives the block 3 more cycles. Only the
  port trace, which continuous integration runs, compares the count with
  the grants.
- Completions are counted from 8 cycles before the flood to its end, not
  between its first and last handshakes. With the flood shortened to 1,804
  to 1,806 cycles a clear was granted after the last handshake and still
  counted. At the flood's length completions fall about every 512 cycles and
  none came within 196 cycles of either end.
- The check of a command in flight at the last handshake cannot fire on a
  passing block, since a passing access takes at most 220 ns against the
  224 ns stop. A copy with no stop margin failed on it in 4 of 6 runs.
- The seeds move the ``cfg_clk`` phase and the flood words only, and every
  seed gave the same counts at each period.

8. Not run
==========

The stop keeps commands out of the flood's last 224 ns, so the end of the
window is measured with updates and completions only. No seed was tried
beyond 1 to 8 and 16, and no other fabric latency or back pressure.
