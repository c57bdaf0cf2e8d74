.. ============================================================================
.. release_4_0.rst
.. Release 4.0 sign-off of all six layouts
.. ============================================================================

=================
Run release_4_0
=================

1. Run
======

The run starts from a fresh clone of commit 971ce12 beside the project, with
an empty build folder, so the lock check runs. ``make signoff`` built
release 1.0 to GDS, the functional ECO of release 1.1, the 1.2 GHz grade,
the spare-cell base of release 3.0, release 3.1 on the base, and release
4.0 anew on its compact outline with its spare groups. It ran the whole
sign-off of each of the six configurations under the release bars, the own
checks on each layout, the spare check and its deliberate faults on the
base and on 4.0, and the armed flag's power-up run on the netlists of 3.0,
3.1 and 4.0. ``make views`` then built and checked the hand-off views of
release 1.1, the grade, the base, 3.1 and 4.0, and ``make views-compare``
compared their LEF views with that of release 1.1.

::

   git clone <repository> release && cd release
   make signoff SIGNOFF_FLAGS=--release
   make views views-compare spare-armed-map metal-picture compact-picture

Sign-off took 189 minutes on 8 threads (11,320 s), with the CI run of the
same commit beside it for its first 20 minutes, and the views, map and
pictures 6 minutes. The final DEFs are 28e5080e (1.0), d299f976 (1.1),
e390a16a (grade), f89cdd0b (base) and 4422fc8b (3.1), byte-identical to
those of run release_3_1, and 4386dc60 for release 4.0, as in run
compact_3. The 4.0 picture equals the committed ``doc/layout_compact.png``
(commit cacd047), and the 3.1 picture the committed
``doc/layout_metal.png``.

Two earlier attempts did not finish. The first, on commit 916ace4, was
stopped when the spare check failed on the 4.0 layout of that commit (run
compact_2). The second, on commit 541616a, stopped when the machine's disk
filled during the sign-off of release 1.0; old build folders of earlier
release and trial runs were deleted, and this run started again on commit
971ce12, which adds documents only.

2. Sign-off
===========

All six configurations gave SIGNOFF PASS under the release bars, with no
open item. The verdicts and the main lines of release 4.0 follow.

::

   SIGNOFF PASS kava_rbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kava_rbe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kava_rbe_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kava_rbe_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kava_rbe_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kava_rbe_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

   kava_rbe_compact:
   PASS  frozen       2 of 2 items passed, 167 s
   PASS  equiv        6 of 6 items passed, 197 s
   PASS  lvs          7 of 7 items passed, 241 s
   PASS  drc          3 of 3 items passed, 1302 s
   PASS  ir           2 of 2 items passed, 1401 s
   PASS  mutants      2 of 2 items passed, 1534 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s

Release 4.0 read +137.0 ps of setup and +5.4 ps of hold, 54.8 mW, a static
drop of 1.10% and a die of 14,626 um2, as in run compact_3. Release 3.1
read +117.6 ps, +5.6 ps and 2.04%, as in run release_3_1.

3. Own checks
=============

Every own check passed on the six layouts (96 PASS lines, none failed).
The lines of release 4.0 and the checks that the releases share:

::

   FLOORPLAN PASS utilization 65.0% (target 65%), core 145.044 x 95.040 um (aspect 1.526), die 147.204 x
   99.360 um, cells 6079.9 um2 and macros 2879.2 um2 from synth.v, spares and ties 1080 cells, 139.6 um2
   or 1.01 points of utilization in final.v
   SCAN SHIFT PASS final.v: 16 chains of 531 to 536 flops, 9648 bits compared at 100 MHz
   CLOCK TREE PASS func SS (extracted, no clock slew limit set): core_clk 8445 sinks insertion 282.8 ps
   skew 45.5 ps tree slew 72.5 ps; cfg_clk 95 sinks ...
   SLVT SHARE PASS 3.0% (1498 SLVT, 3404 LVT, 45142 RVT of 50044 standard cells, ...)
   POWER RATIO PASS 8.8% (idle 1.225 mW ..., sustained 13.974 mW ...)

   SPARE CHECK PASS 71 groups, 923 spares, 1463 control flops within reach of all 9 types, ... (base)
   SPARE FAULTS PASS 3 of 3 faults caught
   SPARE CHECK PASS 72 groups, 936 spares, 1465 control flops within reach of all 9 types, spare flops in
   16 chains, setup within reach worst +142.3 ps (margin 100 ps, 5 untimed) (4.0)
   SPARE FAULTS PASS 3 of 3 faults caught

   METAL TESTS NETLIST PASS powerup fails on 3.0 and passes on 3.1 as expected
   METAL TESTS NETLIST PASS powerup passes on 4.0 as expected

The floorplan check read 53.2% on releases 1.0, 1.1, the base and 3.1, and
53.4% on the grade, each against 53%.

4. Views
========

::

   VIEW CHECK PASS 19 passed, 0 failed      (each of 1.1, the grade, the base, 3.1 and 4.0)
   VIEWS COMPARE PASS .../kava_rbe_1200/views/kava_rbe.lef against .../kava_rbe_eco/views/kava_rbe.lef ...
   VIEWS COMPARE PASS .../kava_rbe_spare/views/kava_rbe.lef against ...
   VIEWS COMPARE PASS .../kava_rbe_metal/views/kava_rbe.lef against .../kava_rbe_eco/views/kava_rbe.lef:
   kava_rbe 161.406 x 110.16 um, 465 pins and 511 pin shapes alike in name, order, direction, use, layer
   and shape; blockages alike
   VIEWS COMPARE PASS .../kava_rbe_compact/views/kava_rbe.lef against .../kava_rbe_eco/views/kava_rbe.lef:
   kava_rbe 147.204 x 99.36 um, 463 signal pins alike in name, direction, use, edge, order along the edge
   and layer (west 118, east 95, south 166, north 84)

5. Release 4.0 against release 3.1
==================================

=============================== ===================== =====================
Figure                          Release 4.0           Release 3.1
=============================== ===================== =====================
die                             147.204 x 99.360 um,  161.406 x 110.160 um,
                                14,626 um2            17,781 um2
starting utilization            65.0%                 53.2%
setup at SS                     +137.0 ps             +117.6 ps
hold at FF                      +5.4 ps               +5.6 ps
port-register skew (core, cfg)  10.4 ps, 0.9 ps       16.9 ps, 2.0 ps
insertion, skew (core, SS)      282.8 ps, 45.5 ps     291.2 ps, 46.4 ps
static drop                     1.10%                 2.04%
power at TT, workload           54.8 mW               55.1 mW
idle ratio                      8.8%                  8.4%
SLVT share                      3.0%                  1.9%
standard cells (placed)         50,044                50,603
spare groups                    72                    71
scan chains                     531 to 536 flops      527 to 537 flops
top straps (M7 to M9)           10.8 um               21.6 um
=============================== ===================== =====================
