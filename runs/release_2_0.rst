.. ============================================================================
.. release_2_0.rst
.. Release 2.0 sign-off of the three layouts and hand-off views
.. ============================================================================

=====================================
Run release_2_0
=====================================

1. Run
======

The run starts from a fresh clone of commit 93db95b beside the project, with
an empty build folder, so the lock check runs. ``make signoff`` built release
1.0 to GDS, the functional ECO of release 1.1 on its routed layout and the
1.2 GHz grade anew, and ran the whole sign-off of each configuration under
the release bars and the own checks on each layout. ``make views`` then built
the hand-off views of release 1.1 and of the grade and checked both, and
``make views-compare`` compared their LEF views.

::

   git clone <repository> release && cd release
   make signoff SIGNOFF_FLAGS=--release
   make views
   make views-compare

The run took 94 minutes on 8 threads, of which the three layouts took about
10. It built the same three layouts as the working tree: the final DEF of
release 1.0 has the checksum 28e5080e, that of release 1.1 d299f976 and that
of the grade e390a16a, the first two as in run release_1_1 and the third as
in run grade_record.

2. Sign-off
===========

Releases 1.0 and 1.1 gave SIGNOFF PASS under the release bars with no open
item. The grade passed 25 checks and failed the five that rest on the
testbench fault listed in ``tb/pending`` (``runs/grade_waits.rst``,
section 3). Under the release bars a listed item is not allowed, so these
stand as failures where run grade_record showed them open. The main verdict
lines follow.

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        54 of 54 items passed, 488 s
   PASS  bench        16 of 16 items passed, 928 s
   PASS  gatesim      24 of 24 items passed, 1328 s
   PASS  mutants      2 of 2 items passed, 1445 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS kava_rbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 170 s
   PASS  slack        54 of 54 items passed, 410 s
   PASS  bench        16 of 16 items passed, 1145 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS kava_rbe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  frozen       4 of 4 items passed, 159 s
   PASS  equiv        6 of 6 items passed, 215 s
   PASS  rtl          6 of 6 items passed, 625 s
   PASS  slack        54 of 54 items passed, 768 s
   ERROR coverage     1 of 2 items passed, 955 s
   FAIL  bench        15 of 16 items passed, 1056 s
   ERROR mutants      0 of 1 items passed, 1204 s
   PASS  drc          3 of 3 items passed, 1218 s
   FAIL  gatesim      22 of 24 items passed, 1279 s
   PASS  power        4 of 4 items passed, 1305 s
   PASS  sdc          33 of 33 items passed, 1467 s
   PASS  ir           2 of 2 items passed, 1481 s
   ERROR goals        3 of 6 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL kava_rbe_1200 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, goals

The failing bench item is ``test=scan_progress,seed=16``, the two gatesim
items are the same run on the synthesized and final netlists, coverage and
mutants stop because that run fails, and the goals are the three scan waits
that the run does not reach.

3. Own checks and views
=======================

Every own check passed on the three layouts. The lines of the grade follow.

::

   SCAN SHIFT PASS final.v: 16 chains of 523 to 524 flops, 9602 bits compared at 100 MHz
   BOTH RESETS PASS final.v: +test=both_resets +seed=7 +period_ns=0.833, 5033 East beats, 13304 survivor beats, 4 stripe signatures matched
   SLVT SHARE PASS 4.4% (2176 SLVT, 4480 LVT, 43003 RVT of 49659 standard cells, ...)
   SLVT PLAN 4.4% against the planned 15%, 10.6 points below it, limit 28%
   POWER RATIO PASS 8.7% (idle 1.478 mW over 18198.3 to 19866.3 ns, sustained 17.058 mW over 4176.3 to 14424.4 ns, standard cells, TT, core_clk 834.0 ps in the run and 833.0 ps in the constraints, ...)
   FLOORPLAN PASS utilization 53.4%, core 159.246 x 105.840 um (aspect 1.505), die 161.406 x 110.160 um, ...

The view check passed 19 of 19 on the views of release 1.1 and 19 of 19 on
those of the grade, and the LEF views of the two compared equal::

   VIEWS COMPARE PASS .../kava_rbe_1200/views/kava_rbe.lef against .../kava_rbe_eco/views/kava_rbe.lef:
   kava_rbe 161.406 x 110.16 um, 465 pins and 511 pin shapes alike in name, order, direction, use,
   layer and shape; blockages alike

4. Not run
==========

The grade's coverage and mutants were not measured, since the testbench
fault stops both checks. CI was run from a fresh clone of the same commit
with an empty home folder and passed its 10 steps in 13 minutes.
