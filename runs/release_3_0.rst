.. ============================================================================
.. release_3_0.rst
.. Release 3.0 sign-off of all four layouts
.. ============================================================================

=================
Run release_3_0
=================

1. Run
======

The run starts from a fresh clone of commit 3d30f95 beside the project, with
an empty build folder, so the lock check runs. ``make signoff`` built
release 1.0 to GDS, the functional ECO of release 1.1 on its routed layout,
the 1.2 GHz grade anew and the spare-cell base of release 3.0 on the release
1.1 layout. It ran the whole sign-off of each configuration under the
release bars, the own checks on each layout, and the spare check and its
deliberate faults on the base. ``make views`` then built and checked the
hand-off views of release 1.1, the grade and the base, ``make
views-compare`` compared their LEF views, and ``make spare-armed-map`` timed
the armed-flag fix of release 3.1 on the base's spares.

::

   git clone <repository> release && cd release
   make signoff SIGNOFF_FLAGS=--release
   make views views-compare spare-armed-map

Sign-off took 106 minutes on 8 threads and the views and map 177 s. The
final DEFs are 28e5080e for release 1.0, d299f976 for release 1.1 and
e390a16a for the grade, byte-identical to those of run release_2_0b, and
f89cdd0b for the base, as in run spare_2. The clone's work tree was
unchanged at the end.

2. Sign-off
===========

All four configurations gave SIGNOFF PASS under the release bars, with no
open item. The verdicts and the base's main lines follow.

::

   SIGNOFF PASS kava_rbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kava_rbe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kava_rbe_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       8 of 8 items passed, 186 s
   PASS  slack        54 of 54 items passed, 300 s
   PASS  clocks       24 of 24 items passed, 682 s
   PASS  drc          3 of 3 items passed, 882 s
   PASS  gatesim      24 of 24 items passed, 1071 s
   PASS  ir           2 of 2 items passed, 1139 s
   PASS  mutants      2 of 2 items passed, 1182 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS kava_rbe_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

The base's frozen figures are 1,065 cells added (923 spares and 142 ties),
none removed or moved, 220 resized (the LVT swaps) and 752 nets rerouted.

3. Own checks
=============

Every own check passed on all four layouts, 73 PASS lines and no FAIL. The
base's lines follow.

::

   SCAN SHIFT PASS final.v: 16 chains of 527 to 537 flops, 9668 bits compared at 100 MHz
   RESET X PASS final.v: 4473 checks of 9 control outputs, resets of 16 ns
   BOTH RESETS PASS final.v: +test=both_resets +seed=7, 5041 East beats, 13296 survivor beats, 4 stripe signatures matched
   CLOCK TREE PASS func SS (extracted, no clock slew limit set): core_clk 8442 sinks insertion 291.1 ps
       skew 46.4 ps tree slew 59.9 ps; cfg_clk 94 sinks insertion 255.7 ps skew 14.0 ps tree slew 58.7 ps
   SLVT SHARE PASS 1.9% (962 SLVT, 3024 LVT, 46617 RVT of 50603 standard cells, ...)
   POWER RATIO PASS 8.4% (idle 1.196 mW ..., sustained 14.312 mW ...)
   FLOORPLAN PASS utilization 53.2%, ..., spares and ties 1065 cells, 137.7 um2 or 0.82 points of utilization in final.v
   SPARE CHECK PASS 71 groups, 923 spares, 1463 control flops within reach of all 9 types,
       spare flops in 16 chains, setup within reach worst +115.3 ps (margin 100 ps, 5 untimed)
   SPARE FAULT no_group PASS the check fails on table (15), port (1)
   SPARE FAULT output_connected PASS the check fails on tied (1), open (1)
   SPARE FAULT entry_gate PASS the check fails on leaf (2)
   SPARE FAULTS PASS 3 of 3 faults caught

The spare check timed the margin with sign-off's parasitics at SS. The five
untimed control flops have constant data inputs.

4. Views
========

The view check passed 19 of 19 items on the views of release 1.1, of the
grade and of the base, and ``make views-compare`` found the LEF views of
the grade and of the base equal to that of release 1.1 in outline, the 465
pins and 511 pin shapes, and blockages. The base's views also hold its
spare table. The armed-flag map gave the figures of section 14.9 of the
specification.

5. Base against release 1.1
===========================

The table compares the base with release 1.1, both from this run.

=============================== =================== ===================
Figure                          Release 1.1         Base
=============================== =================== ===================
worst setup, sign-off           +59.8 ps            +117.6 ps
worst hold, sign-off            +8.3 ps             +5.1 ps
port registers from the mean    13.7 ps             17.2 ps
core_clk insertion, skew, SS    291.0 ps, 46.3 ps   291.1 ps, 46.4 ps
cfg_clk insertion, skew, SS     255.6 ps, 14.0 ps   255.7 ps, 14.0 ps
SLVT share                      1.9%                1.9%
idle ratio                      8.0%                8.4%
static IR drop                  2.03%               2.04%
scan chains                     523 to 525 flops    527 to 537 flops
standard cells                  49,538              50,603
=============================== =================== ===================

6. Continuous integration
=========================

``make ci`` ran on a second fresh clone of commit 3d30f95 with an empty home
folder, at 4 threads beside this run, and passed its 16 steps in 21 minutes.
The base's lock, design and bench checks took 118 s and the spare check's
hand-written cases 2 s. ``.ci/run`` then ran alone on a fresh clone of
commit 344f5b3, which adds only records and the README, with an empty home
folder and 8 threads, and passed the 16 steps in 782 s.

7. Not run
==========

The metal-only fix of release 3.1 was connected and timed in memory only.
The DRC deck ran on 41 of the 204 windows of each die.
