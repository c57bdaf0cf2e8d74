.. ============================================================================
.. route_pin_column.rst
.. SRAM pin access in detailed routing
.. ============================================================================

==========================================
Runs route_pin_access and route_pin_column
==========================================

1. Cause
========

The first detailed route stopped at pin access (run ``route_pin_access``).

::

   [ERROR DRT-0073] No access point for u_scanner.u_double_map.u_macro/rd_out[0]
   (fakeram_256x64). 983 pins have none

Every SRAM signal pin is a 24 nm square on M4 at the SRAM's west edge (east
edge when mirrored), with its centre 60 nm above a multiple of 48 nm in the
SRAM's frame. It can be reached only by an M4 wire on a track, and the M4
tracks lie at 12 nm plus a multiple of 48 nm. The core started at 1.08 um and
the staging banks sat flush on it, so their pins lay half a track off the
grid. The bitmaps, flush with the core's upper edge, and the coefficient SRAM
were off the grid too.

With the SRAMs on track (below), the route ended with 411 violations, all on
M4 at the pin column of ``u_staging.g_stream[1].u_bank0``.

::

   Violations left: 230 Metal Spacing on M4, 91 Lef58SpacingEndOfLine on M4,
   46 Corner Spacing on M4, 44 Lef58EolKeepOut on M4.
   27 at ( 89.58 15.94 ) - ( 89.65 17.26 ): pins or wires hemmed in by
   obstructions or supply wires

An M5 track (x = 89.676 um) crossed the pins of that mirrored bank, so the
router dropped a via into each pin. The via's M4 cover reached within
spacing of the bank's own M4 supply stripes, which end 24 nm inside the pin
column. The other banks had no M5 track across their pins and were reached
along M4.

2. Fix
======

The floorplan now starts the core 2.16 um above the die edge and rounds the
core height to a multiple of 2.16 um, the common period of the rows (0.27 um)
and the M4 tracks (0.048 um). SRAMs flush with either core edge then have
their pins on track, and the coefficient SRAM's position is rounded to the
M4 track period. The die grows by 2.16 um in height.

Before global routing, an M5 routing obstruction covers each SRAM's pin
column (pins widened by 50 nm on each side), so every pin is left along M4.

3. Results
==========

The table gives the routed results before and after the obstruction, both on
the SRAMs placed on track.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without obstruction
     - With obstruction
   * - Router violations
     - 411
     - 0
   * - Setup WNS at SS, extracted (ps)
     - not read
     - +9.5
   * - Hold WNS over SS and FF, extracted (ps)
     - not read
     - +7.6
   * - Detailed route time (s)
     - 19
     - about 20

Global routing ended without overflow. The first routes overflowed on 1,943
gcell edges, and five rounds cleared them. Setup read -12.0 ps at global
route and +9.5 ps once the wires were extracted.

The ECO stage found nothing to repair on this layout. Tried on it with a
bound on the reset paths tightened by 20 ps, it found every cell of the
failing paths already SLVT and left them, so the misses of those paths stay a
matter for synthesis (below). It mends hold only where a data path cell has
a slower flavour, which the scan paths (flop to flop) do not.

4. Open points
==============

All setup misses at placement, tree and global route started at
``core_rst_n``. The reset synchronizer's test-mode bypass
(``test_mode ? ~rst_n : ~held``) had been merged by synthesis into an OA222
that also takes other logic, so case analysis on ``test_mode`` no longer cut
the pin-to-register path. That path carried the 400 ps input delay on top of
the reference register's clock arrival (about 300 ps) and had to reach more
than 8,000 registers within the 1 ns bound of the functional constraints. It
met by 9.5 ps after extraction. The RTL has since dropped the bypass, and the
run on that RTL (``final_no_bypass`` in the table of runs) has no such path.
