.. ============================================================================
.. integration.rst
.. Notes for placing KAVA-RBE in the controller
.. ============================================================================

=====================================
KAVA-RBE Integration Notes
=====================================

1. Hand-off views
=================

The block is delivered as a hard macro. ``make views`` builds the views below
from the signed-off database under ``build/kava_rbe/views/``.

=================== =========================================================
View                Contents
=================== =========================================================
GDS                 layout with the standard cells; the SRAMs are the
                    platform's abstract macros and are merged at the top
LEF                 abstract with pins, obstructions and supply pins on M9
Liberty             one file each for SS, TT and FF, each written with only
                    its own corner loaded
Verilog             final netlist with the scan chains stitched
SPEF                extracted parasitics for each corner
SDC                 the ``func``, ``shift`` and ``capture`` constraints
=================== =========================================================

The SRAM macros have a typical timing view only. Sign-off derates them by 10%,
and every timing and power figure that rests on them is an estimate.

2. Placement
============

The controller places two instances, one for each drive-side fabric half.
An instance may be mirrored about either axis, and it must not be turned by
90 degrees, because the SRAMs inside it are never turned. Signal pins are on
M4 and M5 along the edges given in the interface specification, so the
survivor streams enter from the south, the reconstructed stream leaves on
the east, and the request and bitmap-update ports face north. Signals inside
the block use M1 to M7, so the top may route over it on M8 and M9 only where
its own supply straps allow.

3. Power
========

VDD and VSS are pins on the M9 straps of the block. The top grid connects to
them on M9. The static drop of the block is judged against the whole 3% of
the supply with the block's pins as ideal sources, so the top must hold its
own drop to the share left after the block's measured figure (see the run
table).

4. Clocks and resets
====================

``core_clk`` and ``cfg_clk`` enter on the west edge. Their insertion delays
inside the block are in the Liberty views, so the top tree can balance the
block's registers against its own. In the test modes both clocks come from
the tester in phase, and the block's ``cfg_clk`` tree is built to arrive with
``core_clk`` there.

Both resets are asynchronous inputs, synchronized inside the block. Each must
be low for at least 16 ns with both clocks running. ``test_mode`` and
``scan_en`` must be tied low in operation.

5. Firmware start
=================

After a core reset, firmware waits until ``STATUS.CLEARING`` is clear, loads
the 171 used coefficient words, writes ``LAYOUT``, ``FAILED0`` and
``FAILED1``, and sets ``CTRL.RUN``. To change the layout or the failed drives
it clears ``CTRL.RUN``, waits until ``STATUS.BUSY`` is clear and the fabric
holds no read of the block, writes the registers and sets ``CTRL.RUN`` again.
