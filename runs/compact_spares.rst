.. ============================================================================
.. compact_spares.rst
.. Spare groups on the compact outline: runs compact_spares_1 and _2
.. ============================================================================

=====================================
Runs compact_spares_1 and _2
=====================================

1. Runs
=======

After the outline was fixed (run compact_trial), ``make compact`` built
release 4.0 to the end: the release 1.0 stages to the routed and filled
layout, then the spare stages of release 3.0 on it (placement of the groups
in free rows, ties, clocks and scan, routing of the new nets, LVT swaps for
the ECO margin, fill). Run ``compact_spares_1`` is the set of first
attempts, on 7 or 8 threads, each in its own build folder with the bitmap
pair's centre as the only setting changed; run ``compact_spares_2`` added
the repair margin that the layout keeps.

2. Run compact_spares_1
=======================

.. list-table::
   :header-rows: 1

   * - Bitmap centre
     - Tile growth
     - Routed setup (ps)
     - Groups
     - Outcome
   * - 0.19 (trial B)
     - up to 3 steps
     - +85.9
     - \-
     - no free site for a spare flop in 1.1 54.2 21.1 82.2: the control
       tile of the register port's flops between the west edge and the
       bitmap pair, whose 6.6 um strip the macro and pin keep-outs (3 um
       each) leave no room in
   * - 0.23
     - up to 3 steps
     - +15.7 at global route
     - placed
     - 6 control endpoints within reach below 100 ps after 397 LVT swaps,
       worst 62.7 ps, all from ``rq_ready`` or the staging slot pointer
       into the issue queue
   * - 0.25
     - up to 3 steps
     - +81.9 at global route
     - \-
     - no free site in 17.1 78.2 45.1 97.2, the bitmap channel
   * - 0.19
     - up to 7 steps
     - +85.9
     - 69
     - 1 control endpoint below 100 ps after 27 swaps:
       ``u_issue_queue.busy_q`` at 99.2 ps
   * - 0.21
     - up to 7 steps
     - +82.4 before swaps
     - 71
     - 2 below, worst 89.9 ps; one gcell of overflow in the first global
       route

Causes read from the layouts and paths:

- The spare stage grows a tile whose free sites are taken by 2 um a side.
  On the denser rows three steps were not enough by the bitmaps; seven
  steps (``COMPACT_SPARE_GROW_STEPS``) placed every group, and the spare
  check then holds each control flop to the 16 um reach.
- The remaining miss is a port path: ``rq_ready`` (input budget 550 ps
  after the mean clock arrival) through the input buffer, two hold buffers
  and five SLVT gates (``OR2``, ``INV``, ``OA33``, ``OR4``, ``OR4``,
  ``OR5``, ``OR5``) into ``u_issue_queue.busy_q``, whose clock comes 33 ps
  before the mean. Every gate is SLVT already, so the swap stage had
  nothing to swap, and the hold buffers serve ``out_data[14]``, whose hold
  at FF is +13.8 ps with them. Moving the bitmap pair changes where the
  issue queue sits but not this path's gates.

3. Run compact_spares_2
=======================

Repair in placement and global routing aims 110 ps above zero
(``SETUP_SLACK_MARGIN`` of the compact level) instead of zero, with the
bitmap pair at 0.19 and seven growth steps:

.. list-table::
   :header-rows: 1

   * - Figure
     - compact_spares_1 (0.19, 7 steps)
     - compact_spares_2
   * - Placed setup (ps)
     - +72.4
     - +140.0
   * - Routed setup / hold (ps)
     - +85.9 / +9.6
     - +135.4 / +8.7
   * - Router violations
     - 0
     - 0
   * - Cell area at placement (um2)
     - 9,868
     - 9,894
   * - Groups, spares
     - 69, 897
     - 70, 910
   * - Worst control endpoint within reach (ps)
     - 99.2 after 27 swaps
     - 136.6 with no swap
   * - Hold after the spares (ps)
     - +8.3
     - +8.8

The margin is kept in ``flow/compact_settings.mk``. The layout of release
4.0 is built with it on 8 threads (run compact_1).
