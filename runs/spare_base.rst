.. ============================================================================
.. spare_base.rst
.. First layouts and sign-off runs of the spare-cell base
.. ============================================================================

=============================
Runs spare_1 and spare_2
=============================

1. Runs
=======

Both runs built the spare-cell base of release 3.0 (specification, section
14) with ``make spare`` on the release 1.1 layout of run release_2_0b (final
DEF d299f976) and ran the whole sign-off of ``kava_rbe_spare`` on it. Run
``spare_1`` was the first layout of the base and failed three checks. Run
``spare_2`` is the layout with the fixes below, signed off with
``--record``, which wrote the base's rows of ``runs/signoff.csv``. Its final
DEF (f89cdd0b) is the one that run release_3_0 rebuilds.

2. Run spare_1
==============

The base placed 71 groups, 57 on control tiles and 14 on datapath tiles, and
swapped 368 cells to LVT, flops included. Sign-off failed as below.

::

   FAIL  frozen       6 of 7 items passed, 172 s
         fail listed: 486 frozen.except names that match no change:
         g_lane[0].u_lane.m_q[26]$_DFFE_PP_, u_accumulator.busy_q$_DFF_P_, ...
   FAIL  clocks       21 of 24 items passed, 937 s
         fail slew/func/TT: 77.111 ps (at most 60), spare_03_flop1/CLK; 4 of 8525 pins over
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for kava_rbe_spare
   SIGNOFF FAIL kava_rbe_spare (not signed off): 27 passed; failed: frozen, clocks, record

The frozen table kept ports, pins, pin order, outline, placement and clock
tree, and none of those shows a rewired scan input or a threshold swap, so
the exceptions for the chain flops and the swapped cells matched nothing.
The clock slew came from the leaf choice, which took the nearest leaf of the
wanted unit gate measured from the group's target, however far its flops
lay. Four spare flops hung on stubs of 50 to 85 um. Hold at FF fell to
+3.3 ps on the scan path from ``u_issue_queue.spare_data[0]`` into
``u_staging.new_desc[3]`` in ``capture``, because that flop had been swapped
to LVT and the flow checked hold again in ``func`` only, where the scan
inputs are not timed.

3. Fixes
========

* The frozen table also keeps the netlist, so that every connection counts,
  and the exceptions list the spare groups (``spare_*``), the chain flops
  that a spare flop now precedes and the swapped cells. Each then matches a
  change.
* A spare flop takes the first leaf of its choices (free clock, unit gate of
  the region's main unit, any unit gate) that has a flop within 8 um of it,
  and only where none has, the nearest of any choice.
* Flops keep their threshold, and only gates are swapped. Hold after the
  swaps is read in every mode.
* The group nearest ``u_regport.armed`` puts both flops on its ``cfg_clk``
  leaf, because the armed-flag fix of release 3.1 takes two ``cfg_clk``
  flops (specification, section 14.9).

4. Run spare_2
==============

Sign-off gave SIGNOFF PASS with 29 checks and wrote 23 figures to
``runs/signoff.csv``. The own checks, the spare check and its three faults,
the hand-off views with their view check and ``make views-compare`` passed
on the same layout. The table compares the two runs.

============================== ===================== =====================
Figure                         Run spare_1           Run spare_2
============================== ===================== =====================
groups, spares, ties           71, 923, 142          71, 923, 142
cells swapped to LVT           368, flops included   220 gates
longest clock stub             85.5 um               12.3 um
clock slew at a spare flop, TT 77.1 ps (limit 60)    within the limit
chains                         525 to 540 flops      527 to 537 flops
worst setup, sign-off          +118.6 ps             +117.6 ps
worst hold, sign-off           +3.3 ps               +5.1 ps
frozen check                   FAIL, 486 unmatched   PASS, 142 clock-tree
                                                     and 1,410 netlist
                                                     changes allowed
sign-off verdict               FAIL                  PASS
============================== ===================== =====================

The spares of run spare_2 are counted by type and region in the table
below. Each group holds the same cells, so the columns differ only in the
number of groups, 57 on control tiles and 14 on datapath tiles.

============ ============ ============ ============
Cell         Control      Datapath     All
============ ============ ============ ============
INVx2        114          28           142
NAND2x1      114          28           142
NOR2x1       114          28           142
AOI22x1      57           14           71
OAI22x1      57           14           71
XOR2x1       57           14           71
AO21x1       57           14           71
BUFx4        57           14           71
SDFHx1       114          28           142
spares       741          182          923
TIELOx1      57           14           71
TIEHIx1      57           14           71
============ ============ ============ ============

By the unit whose flops are most numerous in its region, the control groups
lie over staging (27), the issue queue (10), the register port (8), the
reconstruction lane (7) and the scanner (5), and the datapath groups over
the accumulator (6), staging (4), the issue queue (3) and the
reconstruction lane (1).

In the flow's extraction 107 control endpoints read less than the 110 ps
target before the swaps, and 220 gates on their worst paths went to LVT.
The endpoints that called for them are listed below by register, with the
number of swaps that each register's paths took.

=========================================== =====
Register                                    Swaps
=========================================== =====
``u_regport.u_regfile.access_rdata``        66
``u_scanner.row_pointer``                   55
``u_scanner.again_valid``                   12
``u_staging.g_stream.in_window``            11
``u_issue_queue.clr_stripe``                10
``u_issue_queue.win``                       9
``u_scanner.s3_double_bit``                 9
other registers of the scanner              26
other registers of the issue queue          22
=========================================== =====

The worst hold of run spare_2 is ``sv1_tuser[7]`` into
``u_staging.g_stream[1].in_tag[7]`` at FF, 3.4 ps below release 1.1. Port
budgets count from the register nearest the mean clock arrival, and the
spare flops moved the mean, so every input's hold moved by a few picoseconds.

5. Not run
==========

The metal-only fix of release 3.1 was not made. Its connections were made
in memory and timed with parasitics estimated from placement (``make
spare-armed-map``), and were not routed. The sign-off DRC ran on 41 of the
die's 204 windows, as for the other layouts, so the deck's density rules
were not read over the whole die. Leaf-to-leaf skew at FF is covered only by
the own clock-tree check's skew figure (32.7 ps at FF).
