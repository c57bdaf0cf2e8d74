.. ============================================================================
.. compact_trial.rst
.. Outline trial of release 4.0, the compact derivative
.. ============================================================================

==================================
Run compact_trial
==================================

1. Runs
=======

The trial placed the netlist of the release 3.1 sources on the 62% and
65% outlines side by side, each with its own build folder, through clock
tree, repair and global route (``make compact-groute`` with
``COMPACT_DIR`` set to the trial's folder, ``CORE_UTILIZATION`` to the
figure, ``CORE_WIDTH`` and ``CORE_HEIGHT`` empty and ``THREADS=7``, two
runs at a time on the 15 cores). The netlist was synthesized from the
release 3.1 patched copy by the release 1.0 script: 42,397 cells, 8,384
flops and 7 SRAMs, 6,079.9 um2 of cells and 2,879.2 um2 of SRAMs (the
floorplan stage's figures). Scan flops, the clock gates, the OCV derates
and the clock uncertainty are in every run, as in release 1.0.

The outline of each figure is sized by ``flow/floorplan.tcl`` from that
area: the core height is the whole number of 2.16 um periods nearest a
3:2 core, and the width follows from the area at that height.

.. list-table::
   :header-rows: 1

   * - Starting utilization
     - Core (um)
     - Die (um)
     - Die area (um2)
   * - 62%
     - 148.662 x 97.200 (45 periods)
     - 150.822 x 101.520
     - 15,311
   * - 65%
     - 145.044 x 95.040 (44 periods)
     - 147.204 x 99.360
     - 14,626

Two floorplans were tried on each outline:

- A: the macro shares of release 1.0 (staging pairs centred at 0.25 and
  0.62 of the core width, the bitmap pair at 0.36, the coefficient SRAM
  at 0.62 of the height). This puts the bitmap pair over the gap between
  the staging pairs, where release 1.0 held the lanes and the
  accumulator.
- B: the floorplan of the plan for release 4.0 (Block specification,
  section 17): the bitmap pair moved west to 0.19, over the west staging
  pair, so that the region over the east pair and the gap is free of
  macros up to the north edge for the lanes, the accumulator and the
  issue queue under the ``rq_*`` pins.

2. Figures
==========

From the global-route stage (``5_1_global_route``): overflow is the
router's total after the first route, "tightest" the router's fullest
area as a share of what detailed routing can fill, and the slacks are the
flow's timer after repair, setup at SS and hold over SS and FF, with
global-route parasitics. Cells count every instance.

.. list-table::
   :header-rows: 1

   * - Trial
     - Placed setup (ps)
     - Overflow
     - Tightest area
     - Setup (ps)
     - Hold (ps)
     - Cells
     - Wire (um)
   * - A, 62%
     - +62.5
     - 1 (M6)
     - 102% at (47.9, 42.2)
     - +68.3
     - +10.3
     - 51,660
     - 392,305
   * - A, 65%
     - +68.8
     - 0
     - 101% at (66.1, 39.9)
     - +22.1
     - +10.4
     - 51,605
     - 386,902
   * - B, 62%
     - +37.7
     - 0
     - 91% at (35.3, 93.5)
     - +37.9
     - +10.5
     - 52,009
     - 396,130
   * - B, 65%
     - +72.4
     - 0
     - 92% at (41.0, 65.0)
     - +86.3
     - +10.5
     - 51,043
     - 380,573

In every run the worst setup paths at global route start at ``scan_en``,
which the flow's constraints leave free in the functional clock so that
shift paths get hold repair; sign-off times them in the shift and capture
modes at 10 ns. Every path group meets the 1.0 ns period; none is near
the 5% bar (-50 ps).

3. Congestion
=============

The maps (``flow/congestion_map.py``) show, for each 2.28 um bin, the
routing guides' track count over the bin's tracks after the router's
adjustment of 0.25, the higher of the horizontal and vertical layers. A
guide is a whole gcell wide, so the map overstates the use and serves to
compare the floorplans; the router's own figures above are the judge. The
script stops with an error on an empty guide file and on a guide on a layer
that it does not know (M9), and was seen to do so.

.. list-table::

   * - .. image:: compact_trial/congestion_A62.png
     - .. image:: compact_trial/congestion_A65.png
   * - A, 62%
     - A, 65%
   * - .. image:: compact_trial/congestion_B62.png
     - .. image:: compact_trial/congestion_B65.png
   * - B, 62%
     - B, 65%

With floorplan A the strip between the bitmap pair and the staging banks
(about 20 um at 62% and 19 um at 65%) is the hot spot: the scanner, the
issue queue and the register port meet the lanes there, and at 62% one
gcell on M6 overflows. With floorplan B that strip lies over the west
staging pair and holds staging and scanner logic only; the accumulator
spreads over the east pair and the gap with no macro above it, the issue
queue sits under the ``rq_*`` pins, and the fullest areas are the
bitmap channel and the queue's select (91 to 92%).

4. Choice
=========

Floorplan B on the 65% outline is taken: it is the densest candidate, its
global route ends with no overflow, and its setup at SS (+86.3 ps) is
well inside 5% of the period. The outline is fixed in
``flow/compact_settings.mk`` (core 145.044 x 95.040 um, die 147.204 x
99.360 um, 14,626 um2, 17.7% below release 1.0's 17,781 um2 and under the
limit of 15,600) and does not change afterwards.

The layout later moved the bitmap pair from 0.19 to 0.22 of the core
width, within the same outline, so that the register port's flops beside
the ``rp_*`` pins have spare flops within reach (runs compact_2 and
compact_3). Its global route also ended with no overflow, with the fullest
area at 92%.
