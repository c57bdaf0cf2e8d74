.. ============================================================================
.. release_6_0.rst
.. Release run of 6.0: eight levels from a fresh clone
.. ============================================================================

=================
Run release_6_0
=================

1. Run
======

The run starts from a fresh clone of commit 78ab015 beside the project,
with an empty build folder, so the lock check runs. ``make signoff`` built
releases 1.0 to 5.0 as in run release_5_0 and then release 6.0 on the
outline and pins of the 5.0 layout. It ran the whole sign-off of each of
the eight configurations under the release bars, two at a time
(``SIGNOFF_JOBS=2``, 8 threads each), then the own checks on each layout,
the spare check and its deliberate faults on the base, 4.0, 5.0 and 6.0,
the armed flag's power-up run on the netlists of 3.0 to 6.0, the power
figure and lockstep run of 5.0 against 4.0 with its faults, and the
one-layout power figure, printed-line comparison and lockstep report of 6.0
against 5.0 with their faults. The views of 6.0 were built and compared in
the project's build folder from the same final DEF.

::

   git clone <repository> release && cd release
   make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=2

``make signoff`` took 151.7 minutes (9,099 s): the eight layouts about
31 minutes, the eight sign-off runs about 96 minutes and the own
checks about 23 minutes. Continuous integration ran on another fresh
clone beside the first 15 minutes of the layouts. Free disk before the run
was 76.2 GB of 270.6 GB. The build folder held 35.1 GB at the end,
and free disk fell to 39.0 GB.

The final DEFs, by the first eight digits of their MD5 sums, are 28e5080e
(1.0), d299f976 (1.1), e390a16a (grade), f89cdd0b (base), 4422fc8b (3.1),
4386dc60 (4.0) and 38db3635 (5.0), byte-identical to those of run
release_5_0, and 54f53a71 for release 6.0, as in run lp1200_4.

2. Sign-off
===========

All eight configurations gave SIGNOFF PASS under the release bars, with no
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

   kava_rbe_low_power_1200:
   setup/func/SS   0.01775 ns (at least 0), core_rst_n to u_core_reset.stage$_DFF_P_/D
   hold            0.009011 ns at FF, cfg_rst_n to u_cfg_reset.stage$_DFF_P_/D (shift, capture)
   goals           bench_stripe_cycles 4154 (at most 4192), die_area_um2 14626 (at most 14630)
   ir              1.149 % (at most 2.03)
   mutants         27 of 30 caught, control 16 of 20
   record          bench_beats_per_cycle 2, recorded as 2 (within 0.04)

The log also holds the ``SIGNOFF PARTIAL kava_rbe_compact`` line of the 4.0
flow through placement (``ci-compact-flow``), which runs only the checks
that apply before routing and is not a verdict on the layout.

3. Own checks
=============

Every own check passed on the eight layouts, 16 PASS lines each and 128 in all, none failed. The spare check and its three faults passed on the base, 4.0, 5.0 and 6.0, and on 6.0 the check read the level's margin list and its list fault passed. The armed-flag power-up run failed on 3.0 as expected and passed on 3.1 to 6.0. The power figure of 5.0 against 4.0 and the lockstep run with its two faults passed as in run release_5_0. The lines of release 6.0:

::

   FLOORPLAN PASS utilization 63.2% (target 63%), core 145.044 x 95.040 um, die 147.204 x 99.360 um
   SCAN SHIFT PASS final.v: 16 chains of 530 to 536 flops
   CLOCK TREE PASS func SS (extracted, no clock slew limit set): core_clk 8457 sinks insertion 280.1 ps
   skew 54.2 ps tree slew 60.8 ps; cfg_clk 97 sinks insertion 261.4 ps skew 46.5 ps tree slew 36.4 ps
   SLVT PLAN 5.6% against the planned 15%, 9.4 points below it, limit 28%
   POWER RATIO PASS 4.6% (idle 0.573 mW, sustained 12.448 mW, standard cells, TT)
   SPARE CHECK PASS 78 groups, 1014 spares, 1467 control flops within reach of all 9 types, spare flops
   in 16 chains, setup within reach worst +17.5 ps (margin 100 ps, 5 untimed, 110 listed below it, ...)
   SPARE FAULT list_dropped PASS the check fails on table (1), margin (1)
   SPARE FAULTS PASS 3 of 3 faults caught
   METAL TESTS NETLIST PASS powerup passes on 6.0 as expected
   POWER FIGURE PASS kava_rbe_low_power_1200: sustained 12.290 mW and idle 0.571 mW of standard cells,
   0.123 and 0.000 mW of them on SRAM clock-pin nets, SRAMs 13.806 and 0.902 mW, idle ratio 4.6%
   WAITS PASS
   DELAYED CHECK PASS the delayed copy fails the comparison on lines that differ
   LOCKSTEP PASS release 6.0 against release 5.0, only rp_ack rp_rdata may differ
   LOCKSTEP FAULTS PASS 2 faults, each failed the report

The views of release 6.0, built in the project's build folder from the
same DEF, passed the view check 19 of 19, and their LEF equals that of
release 5.0 (465 pins and 544 pin shapes).

4. Release 5.0 against release 6.0
==================================

The figures of both releases in this run, from sign-off, the own checks and
the power figures, are given below.

=============================== ===================== =====================
Figure                          5.0                   6.0
=============================== ===================== =====================
``core_clk``                    1.000 ns              0.833 ns
setup at SS                     +148.1 ps             +17.8 ps
hold at FF                      +7.7 ps               +9.0 ps
port-register skew (core, cfg)  20.7, 0.9 ps          14.5, 3.0 ps
insertion, skew at SS (core)    290.3, 66.5 ps        280.1, 54.2 ps
insertion, skew at SS (cfg)     260.1, 15.0 ps        261.4, 46.5 ps
static drop                     0.89% (limit 3%)      1.15% (limit 2.03%)
sign-off power                  42.1 mW               50.3 mW
standard cells per cycle,       10.07, 0.39 pJ        10.24, 0.48 pJ
sustained and idle
idle ratio                      3.8%                  4.6%
SLVT                            3.0%                  5.6%
cells                           46,755                47,602
spare groups, listed endpoints  72, none              78, 116
die                             14,626 um2            14,626 um2
stripe cycles, beats per cycle  4,154, 2.0            4,154, 2.0
mutants (all, control)          27/30, 16/20          27/30, 16/20
=============================== ===================== =====================

The path classes before the grade (the 5.0 layout at 0.833 ns) and after
it are given in runs/low_power_1200.rst, section 3.

5. After the run
================

Two later commits change own checks of release 6.0 that this run made in
their earlier form. Commit 45842c7 runs the reset X check at the period of
the layout's constraints, and commit 52d49a4 adds a third deliberate fault
to the lockstep report of 6.0 against 5.0. Both were run on the project's
own build folder, whose layouts of 2.0, 5.0 and 6.0 have the same final
DEFs: the reset X check passed at 0.833 ns on 2.0 and 6.0 and at 1.0 ns on
5.0, and the report caught all three faults. The run's own checks and
sign-off are those of commit 78ab015.
