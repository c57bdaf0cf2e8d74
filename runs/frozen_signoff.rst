.. ============================================================================
.. frozen_signoff.rst
.. Whole sign-off of the frozen design
.. ============================================================================

=====================================
Runs frozen_record and frozen_signoff
=====================================

1. Cause
========

The first whole sign-off with the frozen RTL failed the crossing check. The
last synthesis had changed the scan order, so the configuration reset's first
synchronizer stage ended its clock domain's run of a chain and fed the lockup
latch as well as its second stage.

::

   FAIL  crossings    8 of 9 items passed, 317 s
         fail reset/core_rst_n: cfg_rst_n to u_cfg_reset.stage: stage 1 of 2
         (u_cfg_reset.stage) must feed one flip-flop of its own clock and
         nothing else, and feeds scan_lockup_0, u_cfg_reset.held

2. Fix
======

The stitching script now places every synchronizer's second stage right
after its first stage and never cuts a chain between the two. The flow was
rerun from scan stitching. Run ``frozen_record`` passed every check and wrote
runs/signoff.csv with ``--record``. Its only failure was the open item for
the record itself, which the run filled. With the open items cleared, run
``frozen_signoff`` (``make signoff``, no rebuild) gave the verdict below.

::

   PASS  crossings    9 of 9 items passed, 297 s
   PASS  slack        54 of 54 items passed, 710 s
   PASS  gatesim      24 of 24 items passed, 1045 s
   PASS  ir           2 of 2 items passed, 1175 s
   PASS  mutants      2 of 2 items passed, 1189 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS kava_rbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks on the same layout:

::

   SCAN SHIFT PASS final.v: 16 chains of 522 to 523 flops, 9607 bits compared at 100 MHz
   RESET X PASS final.v: 4473 checks of 9 control outputs, resets of 16 ns
   CLOCK TREE PASS SS (extracted, no clock slew limit set): core_clk 8283 sinks
     insertion 282.8 ps skew 44.4 ps; cfg_clk 90 sinks insertion 264.2 ps skew 13.5 ps
   SLVT SHARE PASS 1.2% (605 SLVT, 2546 LVT, 45786 RVT of 48937 standard cells)
   POWER RATIO PASS 8.3% (idle 1.154 mW, sustained 13.893 mW, standard cells, TT)
   FLOORPLAN PASS utilization 53.2%, core 159.246 x 105.840 um (aspect 1.505)

3. Results
==========

The table compares the layout before the fix with the one that signed off.

========================== ================= =================
Figure                     scan_out_buffers  frozen_signoff
========================== ================= =================
Verdict                    FAIL (record)     PASS
Setup slack, worst (ps)    +77.7             +83.7
Hold slack, worst (ps)     +9.8              +9.5
Synthesized cells          42,487            42,709
Cells with taps            51,462            52,025
Static IR drop (%)         2.03              2.03
Router violations          0                 0
========================== ================= =================

The SRAM figures rest on typical-only views with a 10% derate and are
estimates.
