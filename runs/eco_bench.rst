.. ============================================================================
.. eco_bench.rst
.. Release 1.1 scan progress runs on both RTL releases
.. ============================================================================

=============
Run eco_bench
=============

1. Inputs
=========

The release 1.1 RTL is the repository's RTL with ``eco/rtl.patch`` applied
to a copy, which changes ``rbe_scanner`` alone. The testbench is the release
1.0 testbench with ``eco/tb.patch`` applied to a copy, which adds the runs
``scan_flood``, ``scan_sets``, ``scan_sweep`` and ``scan_meet`` and runs them
together as ``scan_progress`` (KAVA-RBE Verification, section 9). The copies
and every log of this record are under ``build/eco_bench``.

Sections 2 to 4 ran in the simulator of the RTL-only runs, four-state from X,
one thread per run, with the cell and macro models of those runs. Sections 5
and 6 ran sign-off's function group with private configurations that include
the project's limits and name the copies as the design and the testbench.

2. Release 1.0 RTL
==================

Every new run fails on the release 1.0 RTL, each on its own check. The last
lines of each log follow, with seed 16.

::

   scan_flood:    update flood: 2501 updates in 5001 cycles, spacing at most 2, 0 cycles over 3 with 0 completions and 0 commands
                  FIGURE scan_flood_wait_cycles 4409
                  BENCH FAIL scan_flood: double-loss stripe 2368 waits 4409 cycles from its set, bound 16 (at 5768.302 ns)
   scan_sets:     FIGURE scan_sets_wait_cycles 3113
                  BENCH FAIL scan_sets: double-loss stripe 7680 waits 3113 cycles from its set, bound 16 (at 4870.500 ns)
   scan_sweep:    sweep flood: 1251 updates in 2501 cycles, spacing at most 2, 0 cycles over 3 with 0 completions and 0 commands
                  FIGURE scan_sweep_wait_cycles 2507
                  BENCH FAIL scan_sweep: double-loss stripe 9536 waits 2507 cycles from its set, bound 786 (at 3159.500 ns)
   scan_meet:     BENCH FAIL scan_meet: stripe 3840 cleared 0 cycles after its set rebuilt 0 times, expected 1 (at 5652.500 ns)
   scan_progress: BENCH FAIL scan_progress: double-loss stripe 2368 waits 4409 cycles from its set, bound 16 (at 5768.302 ns)

Release 1.0 takes an update every 2 cycles and gives the scanner no read, so
the waiting stripes of ``scan_flood`` and ``scan_sweep`` start only once
their floods end. In ``scan_sets`` the stripe starts about 110 cycles after
the sets end, about the time a scan from the held stripe's row needs for
the 100 rows to the waiting one. In ``scan_meet`` a stripe cleared right
after its set is not rebuilt, which is the outcome of a clear written before
the read of the stripe's row.

Two further copies of the testbench were run on the release 1.0 RTL, each
with one line changed, and are kept beside the others. With the wait bound of
``scan_flood`` raised to 100,000 cycles the run fails on the first command
beside the flood. With the waiting stripe of ``scan_sets`` in row 22, two
rows past the held stripe, instead of row 120, the run passes.

::

   BENCH FAIL scan_flood: no acknowledge for write of 0x03c within 29 cycles (at 5888.302 ns)
   FIGURE scan_sets_wait_cycles 13

3. Release 1.1 RTL
==================

Every new run passes on the release 1.1 RTL. The lines of
``+test=scan_progress +seed=16`` follow. Seeds 1 to 8 also pass, with the
same three waits.

::

   update flood: 1761 updates in 5001 cycles, spacing at most 6, 21 cycles over 3 with 7 completions and 0 commands
   FIGURE scan_flood_wait_cycles 9
   update flood with commands: 614 updates in 2001 cycles, spacing at most 9, 162 cycles over 3 with 4 completions and 50 commands
   FIGURE scan_sets_wait_cycles 9
   sweep flood: 833 updates in 2502 cycles, spacing at most 6, 6 cycles over 3 with 2 completions and 0 commands
   FIGURE scan_sweep_wait_cycles 775
   stripe 9600 sent its last request 237 cycles before the first request of stripe 9536
   BENCH PASS

4. Whole testbench on the release 1.1 RTL
=========================================

The twelve runs of the sign-off bench of release 1.0, the four RTL-only runs
and the new runs were run with the patched testbench on the release 1.1 RTL.
All of them end with BENCH PASS, as listed below.

================================================ ============================
Runs                                             Result
================================================ ============================
``workload``, ``n15`` (seed 1), ``mixed`` 1,     BENCH PASS
``backpressure`` 2, ``errors`` 4, ``core_reset``
5, ``cfg_reset`` 6, ``both_resets`` 7,
``drive_failure`` 8, ``double_first`` 11,
``drop_rounds`` 12, ``coef_access`` 15
RTL-only: ``backpressure`` 3, ``core_reset`` 10, BENCH PASS
``both_resets`` 9, ``test_mode`` 13
``scan_progress``, ``scan_flood``,               BENCH PASS
``scan_sets``, ``scan_sweep``, ``scan_meet``,
all with seed 16
================================================ ============================

The workload and double-first runs print the same figures on the release
1.0 RTL with the same testbench, ``stripe_cycles`` 4154 and
``double_wait_cycles`` 36 among them. The ``backpressure`` runs with seeds 2
and 3 printed the same latencies, gaps and ready shares for all four
layouts, which shows that the seed does not reach the random generator of
the testbench's main process.

5. Sign-off function group
==========================

Sign-off's design, bench, coverage and mutant checks ran on the release 1.1
RTL with the patched testbench. The bench held the proposed list, the
twelve runs of release 1.0 with ``+test=both_resets +seed=7`` replaced by
``+test=scan_progress +seed=16``. The verdict lines follow.

::

   PASS  design       14 of 14 items passed, 19 s
   PASS  bench        16 of 16 items passed, 222 s
   PASS  coverage     3 of 3 items passed, 225 s
   PASS  mutants      2 of 2 items passed, 417 s
   figures: bench_stripe_cycles=4154 bench_sustained_start_ns=4912.5 bench_sustained_end_ns=17200
     bench_beats_per_cycle=2 bench_idle_start_ns=21688 bench_idle_end_ns=23688 bench_double_wait_cycles=35
     bench_scan_flood_wait_cycles=9 bench_scan_sets_wait_cycles=9 bench_scan_sweep_wait_cycles=775
   SIGNOFF PARTIAL eco (not signed off): 4 passed

The same testbench also ran sign-off's bench check on the release 1.0 RTL
with the twelve runs of release 1.0. The table below compares the figures
with those of run ``release_1_0`` and of that check.

========================== ===================== ==========================
Figure                     Release 1.0           Release 1.1, this run
========================== ===================== ==========================
lines                      100%                  100% (977 of 977)
branches                   99.5%                 100% (416 of 416)
mutants over all           27 of 30              27 of 30
mutants in control logic   18 of 20              18 of 20
twelve runs, simulated     14.1 s                15.4 s
``double_wait_cycles``     36                    35
========================== ===================== ==========================

The two branches that release 1.0 left open are the writes of a double-loss
bit while its stripe is in stage 2 or stage 3 of the scanner, which
``scan_meet`` now reaches. The mutants that survive are numbers 8, 19 and 21
of the full draw and 92 and 95 of the control draw, the same places as in
release 1.0, none of them in the new port order. KAVA-RBE Verification,
section 7, gives why the sign-off runs cannot catch them. Mutant
100 of the control draw inverts the command turn of the new port order.
Only ``scan_progress`` catches it, where the updates beside the commands
were taken 180 cycles over one every 3 against 3 for each of 4 completions
and 55 commands. The other eleven runs and ``both_resets +seed=7`` were run
on the mutant build with this mutant on, and all passed.

Since the testbench was the same in both bench checks, the change of
``double_wait_cycles`` from 36 to 35 comes from the release 1.1 RTL. The
simulator of the RTL-only runs prints 36 on both.

6. Release 1.0 without both_resets
==================================

Sign-off's design, coverage and mutant checks also ran on the release 1.0
RTL and testbench with the eleven runs that remain once
``+test=both_resets +seed=7`` leaves the list. The results are those of the
twelve runs: 100% of lines (970 of 970), 99.517% of branches (412 of 414,
both open branches those named in section 5), 27 of 30 mutants and 18 of 20
in control logic, with the same five survivors.

7. Not run
==========

Gate-level simulation of the new runs was not run, since no netlist of the
release 1.1 RTL was built for this record. The new runs were not measured
at other fabric latencies, with back pressure or at N above 2.
