.. ============================================================================
.. grade_waits.rst
.. Testbench waits of release 1.1 and the grade at 0.833 ns
.. ============================================================================

================
Run grade_waits
================

1. Inputs
=========

The 1.2 GHz grade may retime the seven cycles from a bitmap read to the first
survivor request, but every wait that the testbench prints must stay as in
release 1.1. ``make grade-waits`` runs the release 1.1 testbench on two RTL
copies at the grade's core period of 0.833 ns and compares the logs line by
line. The reference is the release 1.1 RTL (``make eco-src``) and the
candidate the grade's RTL (``make grade-src``). No grade patch exists yet, so
both copies hold the same RTL in this run.

The runs are the twelve of the grade's sign-off bench and the five RTL-only
runs of release 1.1 (``backpressure`` 3, ``core_reset`` 10, ``both_resets`` 7
and 9, ``test_mode`` 13). Each runs in the simulator of the RTL-only runs,
four-state from X, with the cell and macro models of those runs. The
simulator was seen to keep four threads and about 2.3 cores busy per run
even when asked for one, so the runs are not single-threaded. Every run is
pinned to the four cores of ``OWN_CPUS`` and four run at a time, so the
target never keeps more than four cores busy. The logs are under
``build/waits``.

2. Runs at 0.833 ns
===================

The table below gives the outcome and figures of each run on the release
1.1 RTL, from ``make grade-waits``. The grade's copy printed the same lines
in every run.

==================== ============ ===============================================
Run                  Result       Figures and waits
==================== ============ ===============================================
``workload``         BENCH PASS   ``stripe_cycles`` 4154, ``beats_per_cycle``
                                  2.0000, sustained 4176.3 to 14424.4 ns, idle
                                  18186.6 to 19854.6 ns
``n15``              BENCH PASS   ``beats_per_cycle`` 2.0000, first stripe 3898
                                  cycles
``mixed`` 1          BENCH PASS   64 stripe signatures matched
``backpressure`` 2   BENCH PASS   latencies, gaps and ready shares as at 1.0 ns
``errors`` 4         BENCH PASS   7 stripe signatures matched
``core_reset`` 5     BENCH PASS   21, 27 and 16 bursts outstanding at the resets
``cfg_reset`` 6      BENCH PASS   6 stripe signatures matched
``drive_failure`` 8  BENCH PASS   20 stripe signatures matched
``double_first`` 11  BENCH PASS   ``double_wait_cycles`` 36, wait 9 cycles on an
                                  idle block (limit 11)
``drop_rounds`` 12   BENCH PASS   two drops on each of descriptors 1 to 15
``coef_access`` 15   BENCH PASS   2976 coefficient reads, 160 stripes
``scan_progress`` 16 BENCH FAIL   ``scan_flood_wait_cycles`` 9, then the update
                                  spacing check fails (section 3)
``backpressure`` 3   BENCH PASS   as seed 2
``core_reset`` 10    BENCH PASS   21, 26 and 17 bursts outstanding at the resets
``both_resets`` 7    BENCH PASS   4 stripe signatures matched
``both_resets`` 9    BENCH PASS   4 stripe signatures matched
``test_mode`` 13     BENCH PASS   11264 East beats
==================== ============ ===============================================

The figures counted in cycles are those of 1.0 ns. ``double_wait_cycles``
is 36 in this simulator at both periods, as run eco_bench found, where
sign-off's simulator prints 35. Lines that count beats, bursts or
coefficient reads at a reset or a register access move with the period,
because ``cfg_clk`` stays at 4 ns. The same target at 1.0 ns
(``make grade-waits WAITS_DESIGN=build/eco/design.json WAITS_PERIOD_NS=1.0
WAITS_DIR=build/waits/period_1_0``) passed all seventeen runs and ended with
WAITS PASS.

A first version of the comparison failed on ``scan_progress`` alone, since a
run that does not end with BENCH PASS fails it. The failure is the
testbench's (section 3), and it is now accepted in
``grade/waits_accepted.toml`` for that run and that last line only, with the
row of the design review (section 5.1) that gives the reason. The three later
parts of ``scan_progress`` (``scan_sets``, ``scan_sweep`` and ``scan_meet``)
were added to the run list as runs of their own, so that their waits are
compared too. Some lines of the verdict of the run that followed::

   grade-waits: 40 runs, 4 at a time, in 39 s
   PASS workload: 14 bench lines the same
   PASS double_first.11: 48 bench lines the same
   PASS scan_progress.16: 3 bench lines the same, failing alike on both as accepted
   PASS scan_sets.16: 2 bench lines the same
   PASS scan_sweep.16: 4 bench lines the same
   PASS scan_meet.16: 1 bench line the same
   WAITS PASS

3. scan_progress at 0.833 ns
============================

This section records the testbench before its fix. The testbench now stops
the command stream one longest register access before the flood's end and
counts every command that took the port, and ``make grade-port-trace`` now
compares its count with the grants on seeds 1 to 8 and 16 at both periods
(Run flood_count).

The second flood of ``scan_flood`` sends an update in every cycle that
``bu_ready`` allows while ``BITMAP_CMD`` writes run beside it. The testbench
sums the cycles by which the update spacing exceeds 3 and allows 3 for each
completion clear and each command of the flood. It counts a command when the
host's access has ended, after the acknowledge and the fall of ``rp_ack``.

A trace of the scanner's port grants was taken in a separate simulation of
``+test=scan_flood +seed=16`` with a monitor module added as a second top,
and without any change to the testbench. ``make grade-port-trace`` repeats
it on the grade's RTL with the monitor of ``tests/cases/port_monitor.sv``
and counts the grants with ``signoff/port_trace.py``::

   update flood with commands: 622 updates in 2001 cycles, spacing at most 6, 138 cycles over 3 with 4 completions and 41 commands
   PORT TRACE PASS 622 updates in cycles 5863 to 7863, 138 cycles over 3, 42 commands and 4 clears granted, 41 commands counted by the testbench, allowance 138

At 1.0 ns (``PORT_TRACE_PERIOD=1.0``) it reads 162 cycles over 3 with 50
commands granted and 50 counted. The trace fails where a gap between two
updates is longer than 3 cycles plus 3 for each command or clear granted in
it, and it was seen to fail on the same events with the command grants
taken out (a gap of 6 cycles with no operation). In the flood, 42 commands and 4
completion clears took the port, and every gap between two updates was at
most 3 cycles plus 3 for each operation between them. The last command took the
port 25 core cycles before the flood ended, and a command is counted about
22 to 25 ns after it takes the port. At 1.0 ns those 25 cycles are 25 ns and
the command is counted, while at 0.833 ns they are 20.8 ns and it is not.
The table below compares the two periods.

================================= =========== ===========
Item                              1.0 ns      0.833 ns
================================= =========== ===========
updates in the flood              614         622
commands that took the port       50          42
commands counted by the testbench 50          41
completion clears                 4           4
cycles over 3                     162         138
cycles allowed                    162         135
================================= =========== ===========

The RTL keeps the spacing rule of the KAVA-RBE Interface Specification
(section 5.5) at both periods. The check has no margin at 1.0 ns either, and
at 0.833 ns it fails whenever the last command of the flood is still in
flight when the flood ends. Seeds 1 to 8 and 16 of ``scan_flood``, run by
hand, give 138 cycles over 3 at 0.833 ns for every seed. Seeds 1, 4, 7 and
16 count 41 commands and fail, while seeds 2, 3, 5, 6 and 8 count 42 and
pass. At 1.0 ns every one of these seeds passes. The fault
lies in the testbench's count and not in the RTL. Since the testbench is
locked, the run stays in as a listed miss.

Because ``scan_progress`` stops at this check, the waits of ``scan_sets``,
``scan_sweep`` and ``scan_meet`` are never printed in that run at 0.833 ns.
Run alone, as ``make grade-waits`` now runs them, they print
``scan_sets_wait_cycles`` 9 and ``scan_sweep_wait_cycles`` 775 and end with
BENCH PASS on both copies. The sign-off command's own simulator gave the same
failure in the grade's bench check, with 41 commands counted (runs
grade_bench and grade_function), and its coverage, mutants and netlist runs
stop on it, since they need every run to pass.

4. Delayed copy
===============

``make grade-waits-delayed`` applies a test patch to a copy of the grade's
sources and runs the comparison against release 1.1. The patch lets a new
descriptor be chosen only through the registered winner of the issue queue,
a cycle after its write, which adds one cycle from a bitmap read to the
first request. Every run but ``scan_progress`` still ended with BENCH PASS.
The target passes only when the comparison fails on lines that differ, and
it passed. Ten runs differed. The lines that carry a wait follow.

::

   FAIL double_first.11: 13 differing lines
     line 2    reference: double-loss set on an idle block: wait 9 cycles, limit 11
               candidate: double-loss set on an idle block: wait 10 cycles, limit 11
     line 33   reference: double-loss set after request 7 of group 14 in steady state: wait 9 cycles, bound 47
               candidate: double-loss set after request 7 of group 14 in steady state: wait 10 cycles, bound 47
   FAIL scan_progress.16: both end with 'BENCH FAIL scan_progress: ...'; 1 differing line
     line 3    reference: FIGURE scan_flood_wait_cycles 9
               candidate: FIGURE scan_flood_wait_cycles 10
   FAIL workload: 2 differing lines
     line 9    reference: FIGURE sustained_start_ns 4176.3
               candidate: FIGURE sustained_start_ns 4177.1
   WAITS FAIL
   DELAYED CHECK PASS the delayed copy fails the comparison on lines that differ

The other differences are beat, burst and coefficient-read counts of
``core_reset`` 5 and 10, ``both_resets`` 7 and 9, ``drive_failure``,
``drop_rounds`` and ``coef_access``. ``double_wait_cycles`` stayed at 36,
and why the worst steady-state wait kept its length was not traced.

5. Run time
===========

Run one at a time by hand with the same simulator command, each run took
0.7 to 4.2 s at 0.833 ns. In three calls of ``make grade-waits`` the 34 runs,
four at a time, took 25 s, 40 s and 43 s, and the whole make call 32 s to
49 s. The machine was shared with layout runs, up to a load of 15 on its 15
cores, which explains the spread. ``make grade-waits-delayed`` took 39 s and
49 s in two calls, and the call at 1.0 ns 44 s.

6. Not run
==========

No grade patch exists, so the comparison has not yet seen two different RTLs
except the delayed copy. Gate-level runs of the comparison were not made.
