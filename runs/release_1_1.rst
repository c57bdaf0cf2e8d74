.. ============================================================================
.. release_1_1.rst
.. Release 1.1 sign-off of both layouts and hand-off views
.. ============================================================================

=====================================
Runs release_check and release_1_1
=====================================

1. Runs
=======

Both runs start from a fresh clone with an empty build folder. ``make
signoff`` builds release 1.0 to GDS, then the functional ECO of release 1.1
on its routed layout, and runs the whole sign-off of each configuration and
the own checks on each layout. Both ran with the release bars.

::

   git clone <repository> release && cd release
   make signoff SIGNOFF_FLAGS=--release
   make views

Run ``release_check`` is a clone of commit dd642af in a folder outside the
project's workspace, where the locked limits cannot be found, so its lock
check had nothing to compare and stood as not applicable. Every other check
of both configurations passed, and so did the own checks. Run
``release_1_1`` is a clone of commit bd187dd, which adds only a run record
to dd642af, in a folder beside the project, where the lock check runs. It
took 52 minutes on 8 threads. Both runs built the same two layouts as the
working tree: the final DEF of release 1.0 has the checksum 28e5080e and
that of release 1.1 d299f976 in all three.

2. Sign-off
===========

Run ``release_1_1`` gave SIGNOFF PASS for both configurations under the
release bars, with no open item. The main verdict lines follow.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 197 s
   PASS  slack        54 of 54 items passed, 449 s
   PASS  rtl          6 of 6 items passed, 562 s
   PASS  bench        16 of 16 items passed, 957 s
   PASS  drc          3 of 3 items passed, 1129 s
   PASS  gatesim      24 of 24 items passed, 1162 s
   PASS  mutants      2 of 2 items passed, 1286 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS kava_rbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 170 s
   PASS  slack        54 of 54 items passed, 437 s
   PASS  equiv        6 of 6 items passed, 513 s
   PASS  rtl          6 of 6 items passed, 595 s
   PASS  bench        16 of 16 items passed, 791 s
   PASS  drc          3 of 3 items passed, 1018 s
   PASS  gatesim      24 of 24 items passed, 1177 s
   PASS  mutants      2 of 2 items passed, 1268 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS kava_rbe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks on the release 1.1 layout:

::

   SCAN SHIFT PASS final.v: 16 chains of 523 to 525 flops, 9618 bits compared at 100 MHz
   RESET X PASS RTL: 4473 checks of 9 control outputs, resets of 16 ns
   RESET X PASS final.v: 4473 checks of 9 control outputs, resets of 16 ns
   CLOCK TREE PASS SS (extracted, no clock slew limit set): core_clk 8304 sinks
     insertion 291.0 ps skew 46.3 ps; cfg_clk 90 sinks insertion 255.6 ps skew 14.0 ps
   SLVT SHARE PASS 1.9% (962 SLVT, 2804 LVT, 45772 RVT of 49538 standard cells)
   POWER RATIO PASS 8.0% (idle 1.128 mW, sustained 14.115 mW, standard cells, TT)
   FLOORPLAN PASS utilization 53.2%, core 159.246 x 105.840 um (aspect 1.505),
     die 161.406 x 110.160 um

The own checks on the release 1.0 layout gave the lines of run release_1_0
(runs/release.rst) unchanged.

3. Views
========

``make views`` then built every hand-off view from the release 1.1 layout
and checked them in fresh sessions with the kit alone.

::

   PASS lef pins against def: 465 pins alike in name, direction, use, layer and shape
   PASS lef pins against gds: 511 pin shapes and 465 labels alike
   PASS ports: 463 netlist ports alike in the LEF and the 3 Liberty models, supplies VDD VSS
   PASS scan chains: 16 chains of 523 to 525 flops, 1 lockup latches, every cell in the netlist
   PASS liberty timing SS: 886 port slacks within 5 ps of flat timing, largest gaps -4.2 ps setup and -0.3 ps hold
   PASS liberty timing FF: 886 port slacks within 5 ps of flat timing, largest gaps -2.3 ps setup and -0.2 ps hold
   PASS sdc func: 1411 commands read with no warning, 3253 objects all found
   VIEW CHECK PASS 19 passed, 0 failed

The LEF of release 1.1 is identical to that of release 1.0. The Liberty
models differ as doc/integration.rst, section 1.1, gives. The hand-off is
accepted only when the controller's top-level team accepts it.

4. Results
==========

The table compares the two layouts of run release_1_1.

========================== ================= =================
Figure                     Release 1.0       Release 1.1
========================== ================= =================
Verdict                    PASS, release     PASS, release
Setup slack, worst (ps)    +96.6             +59.8
Hold slack, worst (ps)     +8.5              +8.3
Synthesized cells          42,445            42,549
Routed standard cells      49,401            49,538
Cells added, removed       --                335, 198
Nets rerouted              --                1,100
Static IR drop (%)         2.03              2.03
Insertion, skew at SS (ps) 291.0, 46.6       291.0, 46.3
SLVT share (%)             1.8               1.9
Idle ratio (%)             8.0               8.0
Coverage, lines, branches  100, 99.5         100, 100
Mutants, all and control   27/30, 18/20      27/30, 18/20
========================== ================= =================

The SRAM figures rest on typical-only views with a 10% derate and are
estimates.
