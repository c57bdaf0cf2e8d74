.. ============================================================================
.. release.rst
.. Release 1.0 sign-off and hand-off views
.. ============================================================================

=====================================
Runs release_record and release_1_0
=====================================

1. Runs
=======

Both runs start from a fresh clone with an empty build folder and build the
block to GDS before the sign-off command runs. Run ``release_record`` is a
clone of commit 0427c9a, which holds the waiting rule for double-loss
stripes, the group choice that needs a free slot and the twelve-run
testbench. It ran ``make signoff SIGNOFF_FLAGS=--record`` and wrote
runs/signoff.csv, since the figures had moved from the frozen layout. The
sign-off command takes ``--record`` and ``--release`` only in separate runs.

Run ``release_1_0`` is a clone of commit bf79f41, which adds that record to
0427c9a and changes nothing else that the flow reads. It built the same
layout (the final DEF has the same checksum), ran
``make signoff SIGNOFF_FLAGS=--release`` and then ``make views``.

::

   git clone <repository> release && cd release
   make signoff SIGNOFF_FLAGS=--release
   make views

2. Sign-off
===========

Run ``release_1_0`` gave SIGNOFF PASS under the release bars, with no open
item. The verdict lines of the sign-off command follow.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 58 s
   PASS  equiv        6 of 6 items passed, 176 s
   PASS  crossings    9 of 9 items passed, 216 s
   PASS  lvs          7 of 7 items passed, 228 s
   PASS  slack        54 of 54 items passed, 291 s
   PASS  routing      6 of 6 items passed, 665 s
   PASS  bench        16 of 16 items passed, 688 s
   PASS  coverage     3 of 3 items passed, 739 s
   PASS  drc          3 of 3 items passed, 778 s
   PASS  power        4 of 4 items passed, 804 s
   PASS  gatesim      24 of 24 items passed, 924 s
   PASS  ir           2 of 2 items passed, 941 s
   PASS  mutants      2 of 2 items passed, 1003 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS kava_rbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks on the same layout:

::

   SCAN SHIFT PASS final.v: 16 chains of 523 to 524 flops, 9604 bits compared at 100 MHz
   RESET X PASS RTL: 4473 checks of 9 control outputs, resets of 16 ns
   RESET X PASS final.v: 4473 checks of 9 control outputs, resets of 16 ns
   CLOCK TREE PASS SS (extracted, no clock slew limit set): core_clk 8302 sinks
     insertion 291.0 ps skew 46.6 ps; cfg_clk 90 sinks insertion 255.3 ps skew 13.8 ps
   SLVT SHARE PASS 1.8% (909 SLVT, 2798 LVT, 45694 RVT of 49401 standard cells)
   POWER RATIO PASS 8.0% (idle 1.127 mW, sustained 14.110 mW, standard cells, TT)
   FLOORPLAN PASS utilization 53.2%, core 159.246 x 105.840 um (aspect 1.505),
     die 161.406 x 110.160 um

The power run now starts the final netlist from X and takes the reset, so the
four-state workload run passes on the final netlist in this check, as it does
in RTL.

3. Views
========

``make views`` then built every hand-off view from the final layout and
checked them in fresh sessions with the kit alone.

::

   PASS no machine path: 13 files name no folder of this machine
   PASS lef pins against def: 465 pins alike in name, direction, use, layer and shape
   PASS lef pins against gds: 511 pin shapes and 465 labels alike
   PASS ports: 463 netlist ports alike in the LEF and the 3 Liberty models, supplies VDD VSS
   PASS scan chains: 16 chains of 523 to 524 flops, 1 lockup latches, every cell in the netlist
   PASS liberty timing SS: 886 port slacks within 5 ps of flat timing, largest gaps -4.2 ps setup and -0.3 ps hold
   PASS liberty timing TT: 886 port slacks within 5 ps of flat timing, largest gaps -2.9 ps setup and -0.3 ps hold
   PASS liberty timing FF: 886 port slacks within 5 ps of flat timing, largest gaps -2.3 ps setup and -0.2 ps hold
   PASS sdc func: 1411 commands read with no warning, 3253 objects all found
   VIEW CHECK PASS 19 passed, 0 failed

The views are built and checked by the project's own view check, and no
more. The hand-off is accepted only when the controller's top-level team
accepts it.

4. Results
==========

The table compares the frozen layout with the release layout.

========================== ================= =================
Figure                     frozen_signoff    release_1_0
========================== ================= =================
Verdict                    PASS              PASS, release bars
Setup slack, worst (ps)    +83.7             +96.6
Hold slack, worst (ps)     +9.5              +8.5
Synthesized cells          42,709            42,445
Routed standard cells      48,937            49,401
Static IR drop (%)         2.03              2.03
Insertion, skew at SS (ps) 282.8, 44.4       291.0, 46.6
SLVT share (%)             1.2               1.8
Idle ratio (%)             8.3               8.0
Mutants, all and control   26/30, 18/20      27/30, 18/20
Router violations          0                 0
========================== ================= =================

The SRAM figures rest on typical-only views with a 10% derate and are
estimates. The sign-off DRC ran on 41 of the die's 204 windows.
