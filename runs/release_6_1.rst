.. ============================================================================
.. release_6_1.rst
.. Release run of 6.1: nine levels from a fresh clone
.. ============================================================================

=================
Run release_6_1
=================

1. Run
======

The run starts from a fresh clone of commit 6acc0ba beside the project,
with an empty build folder, so the lock check runs. ``make signoff`` built
releases 1.0 to 6.0 as in run release_6_0 and then release 6.1 on the
outline and pins of the 6.0 layout. It ran the whole sign-off of each of
the nine configurations under the release bars, two at a time
(``SIGNOFF_JOBS=2``, 8 threads each), then the own checks on each layout
and the checks between releases. The views of 6.1 were built and compared
in the project's build folder from the same final DEF.

::

   git clone <repository> release && cd release
   make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=2

``make signoff`` took 194.2 minutes (11,649 s): the nine layouts about
27 minutes, the nine sign-off runs about 109 minutes and the own checks
about 58 minutes, of which the two-state runs of 6.1 and its lockstep
report took most of the growth against run release_6_0. Continuous
integration ran on another fresh clone beside it. Free disk before the run
was 104 GB of 252 GB, and the build folder held 38 GB at the end.

The final DEFs, by the first eight digits of their MD5 sums, are 28e5080e
(1.0), d299f976 (1.1), e390a16a (grade), f89cdd0b (base), 4422fc8b (3.1),
4386dc60 (4.0), 38db3635 (5.0) and 54f53a71 (6.0), byte-identical to those
of run release_6_0, and 3317cca1 for release 6.1, as in run fix_2.

2. Sign-off
===========

All nine configurations gave SIGNOFF PASS under the release bars, with no
open item.

::

   SIGNOFF PASS kava_rbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kava_rbe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kava_rbe_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kava_rbe_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kava_rbe_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kava_rbe_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kava_rbe_low_power: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kava_rbe_low_power_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kava_rbe_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults

   kava_rbe_fix:
   setup/func/SS   0.026918 ns (at least 0), rq_ready to u_issue_queue.busy_q$_DFF_P_/D
   hold/func/FF    0.00678 ns (at least 0), rp_wdata[1] to u_regport.held_wdata[1]$_DFFE_PP_/D
   goals           bench_stripe_cycles 4154 (at most 4192), die_area_um2 14626 (at most 14630)
   ir              0.96671 % (at most 2.03), 6.77 mV at u_staging.g_stream[0].u_bank1.u_macro
   mutants         27 of 30 caught, control 16 of 20
   record          bench_beats_per_cycle 2, recorded as 2 (within 0.04)

The log also holds the ``SIGNOFF PARTIAL kava_rbe_compact`` line of the 4.0
flow through placement (``ci-compact-flow``), which runs only the checks
that apply before routing and is not a verdict on the layout.

3. Own checks
=============

Every own check of the nine layouts passed, 16 PASS lines each and 144 in
all. The spare check and its faults passed on the base, 4.0, 5.0, 6.0 and
6.1, the armed-flag power-up run failed on 3.0 as expected and passed on
3.1 to 6.1, and the checks of 5.0 against 4.0 and of 6.0 against 5.0
passed with their faults as in run release_6_0. The lines of release 6.1:

::

   FLOORPLAN PASS utilization 63.3% (target 63%), core 145.044 x 95.040 um, die 147.204 x 99.360 um
   SCAN SHIFT PASS final.v: 16 chains of 530 to 538 flops, 9677 bits compared at 100 MHz
   RESET X PASS final.v: 4423 checks of 9 control outputs, resets of 16 ns, core period 0.833 ns
   BOTH RESETS PASS final.v: +test=both_resets +seed=7 +period_ns=0.833, 4 stripe signatures matched
   CLOCK TREE PASS func SS (extracted, no clock slew limit set): core_clk 8445 sinks insertion 286.8 ps
   skew 60.4 ps tree slew 64.2 ps; cfg_clk 98 sinks insertion 262.3 ps skew 36.9 ps tree slew 46.8 ps
   SLVT SHARE PASS 6.1% (2936 SLVT, 5033 LVT, 40282 RVT of 48251 standard cells)
   POWER RATIO PASS 3.9% (idle 0.490 mW, sustained 12.532 mW, standard cells, TT)
   SPARE CHECK PASS 72 groups, 936 spares, 1468 control flops within reach of all 9 types, spare flops
   in 16 chains, setup within reach worst +27.5 ps (margin 100 ps, 5 untimed, 104 listed below it, ...)
   SPARE FAULT list_dropped PASS the check fails on table (1), margin (1)
   SPARE FAULTS PASS 3 of 3 faults caught
   METAL TESTS NETLIST PASS powerup passes on 6.1 as expected
   FIX TESTS RTL PASS every outcome of 4 runs on 6.0 and 6.1 as expected
   POWER FIGURE PASS kava_rbe_fix: sustained 12.372 mW and idle 0.488 mW of standard cells,
   0.123 and 0.000 mW of them on SRAM clock-pin nets, SRAMs 13.806 and 0.902 mW, idle ratio 3.9%
   LOCKSTEP PASS release 6.1 against release 6.0, only rq_valid rq_data rc_tvalid rc_tdata rc_tuser
   rc_tlast bu_ready rp_ack rp_rdata rp_irq may differ

Two checks failed in the run, ``fix-waits`` and with it ``fix-waits-delayed``,
and ``make signoff`` exited 2:

::

   FAIL /work/release/fix/waits_accepted.toml: entry 1 names no row of the design review, or no reason
   DELAYED CHECK FAIL the delayed copy was not caught, see build/waits/fix_delayed/waits.log

The accepted list names the review row of finding 56, which commit 6acc0ba
did not yet hold: the rows of the review's section 12 came with commit
8181ed7. In the same clone, moved to commit 7f8e03f without another
change of its build folder, ``make fix-waits fix-waits-delayed
fix-tests-rtl`` passed in 4 minutes: the comparison with its 22 accepted
lines, the delayed copy failing the comparison, and the fault runs, 8 of 8
outcomes as expected. The other checks of the run are those of commit
6acc0ba, whose code the later commits change only in a comment of the
fault bench and in CI.

::

   WAITS PASS
   DELAYED CHECK PASS the delayed copy fails the comparison on lines that differ
   FIX TESTS RTL PASS every outcome of 4 runs on 6.0 and 6.1 as expected

The views of release 6.1, built in the project's build folder from the
same DEF, passed the view check 19 of 19, and their LEF equals that of
release 6.0 (465 pins and 544 pin shapes).

4. After the run
================

The commits after 6acc0ba add the rows of the review that the accepted list
names, the 6.1 flow through placement to CI (step ``ci-fix-flow``), which
make signoff does not run, a comment of the fault bench, and documents. CI
passed on a fresh clone of commit 515896c in 17 min 15 s beside this run.
