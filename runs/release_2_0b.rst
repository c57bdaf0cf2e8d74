.. ============================================================================
.. release_2_0b.rst
.. Release 2.0 sign-off of all three layouts on the fixed testbench
.. ============================================================================

=================
Run release_2_0b
=================

1. Run
======

The run starts from a fresh clone of commit d6ba68e beside the project, with
an empty build folder, so the lock check runs. That commit holds the fixed
count of the update flood with commands (Run flood_count) and no
``tb/pending``. ``make signoff`` built release 1.0 to GDS, the functional ECO
of release 1.1 on its routed layout and the 1.2 GHz grade anew, and ran the
whole sign-off of each configuration under the release bars and the own
checks on each layout. ``make views`` then built and checked the hand-off
views of release 1.1 and of the grade, and ``make views-compare`` compared
their LEF views.

::

   git clone <repository> release && cd release
   make signoff SIGNOFF_FLAGS=--release
   make views
   make views-compare

Sign-off took 77 minutes on 8 threads and the views 96 s. The final DEFs
are those of run release_2_0: 28e5080e for release 1.0, d299f976 for release
1.1, as in run release_1_1, and e390a16a for the grade. The clone's work tree
was unchanged at the end.

2. Sign-off
===========

All three configurations gave SIGNOFF PASS under the release bars, with no
open item. The main verdict lines follow.

::

   SIGNOFF PASS kava_rbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  bench        16 of 16 items passed, 881 s
   PASS  coverage     3 of 3 items passed, 648 s
   PASS  gatesim      24 of 24 items passed, 1158 s
   PASS  mutants      2 of 2 items passed, 1257 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS kava_rbe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 130 s
   PASS  slack        54 of 54 items passed, 297 s
   PASS  bench        16 of 16 items passed, 563 s
   PASS  coverage     3 of 3 items passed, 686 s
   PASS  gatesim      24 of 24 items passed, 1055 s
   PASS  mutants      2 of 2 items passed, 1129 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS kava_rbe_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

The grade's goals read 4,154 stripe cycles (at most 4,192), 2 beats per
cycle, a die of 17,780 um2 (at most 17,781), and scan waits of 9, 9 and 775
cycles (at most 16, 16 and 786).

3. Release 1.1 and the grade against run release_2_0
====================================================

The layouts and their timing, power and drop figures are those of run
release_2_0. The table gives the figures of the function checks that the
testbench change reaches. Release 1.1 was run at 1.0 ns and the grade at
0.833 ns.

============================ ================ ================ ================ ================
Figure                       1.1, release_2_0 1.1, this run    grade,           grade, this run
                                                               release_2_0
============================ ================ ================ ================ ================
bench                        16 of 16         16 of 16         15 of 16         16 of 16
lines                        100%             100% (977)       not run          100% (977)
branches                     100%             100% (416)       not run          100% (416)
mutants over all             27 of 30         27 of 30         not run          27 of 30
mutants in control logic     18 of 20         17 of 20         not run          17 of 20
netlist runs                 24 of 24         24 of 24         22 of 24         24 of 24
scan waits (cycles)          9, 9, 775        9, 9, 775        none             9, 9, 775
============================ ================ ================ ================ ================

The mutant that no longer fails is number 100 of the control draw, which
inverts the command turn of the bitmap port. Before the fix the testbench
caught it only through the command that it left out of the count. It
survives on both configurations, and the port trace catches it (``make
command-turn``, Run flood_count, section 3). The other survivors are numbers
8, 19 and 21 of the full draw and 92 and 95 of the control draw, as before.

Setup and hold slack, power and drop are unchanged: release 1.1 at +59.8 ps,
+8.3 ps, 54.9 mW and 2.03%, and the grade at +15.4 ps, +9.4 ps, 65.7 mW and
2.43%.

4. Own checks and views
=======================

Every own check passed on the three layouts, with the lines of run
release_2_0. Those of the grade follow.

::

   SCAN SHIFT PASS final.v: 16 chains of 523 to 524 flops, 9602 bits compared at 100 MHz
   BOTH RESETS PASS final.v: +test=both_resets +seed=7 +period_ns=0.833, 5033 East beats, 13304 survivor beats, 4 stripe signatures matched
   CLOCK TREE PASS func SS (extracted, no clock slew limit set): core_clk 8304 sinks insertion 288.1 ps skew 47.4 ps ...
   SLVT SHARE PASS 4.4% (2176 SLVT, 4480 LVT, 43003 RVT of 49659 standard cells, ...)
   POWER RATIO PASS 8.7% (idle 1.478 mW over 18198.3 to 19866.3 ns, sustained 17.058 mW over 4176.3 to 14424.4 ns, ...)
   FLOORPLAN PASS utilization 53.4%, core 159.246 x 105.840 um (aspect 1.505), die 161.406 x 110.160 um, ...

The view check passed 19 of 19 on the views of release 1.1 and 19 of 19 on
those of the grade, and the LEF views compared equal::

   VIEWS COMPARE PASS .../kava_rbe_1200/views/kava_rbe.lef against .../kava_rbe_eco/views/kava_rbe.lef:
   kava_rbe 161.406 x 110.16 um, 465 pins and 511 pin shapes alike in name, order, direction, use,
   layer and shape

5. Not run
==========

The port trace, the deliberate-fault copies and ``make release10-scan`` are
not part of ``make signoff``. They ran in the working tree (Run flood_count)
and run in continuous integration.

Continuous integration (``.ci/run``) ran from a fresh clone of commit
9dd4d56 with an empty home folder and passed its 14 steps in 11 minutes,
the port trace and the three deliberate-fault and release 1.0 targets among
them. Later commits change records and the README only.
