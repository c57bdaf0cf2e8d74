.. ============================================================================
.. cts_sram_buffers.rst
.. SRAM clock pins on copied leaf buffers
.. ============================================================================

=====================================
Run cts_sram_buffers
=====================================

1. Cause
========

The eleven SRAM clock pins are taken off their nets before the tree is built
and joined to the register tree afterwards. In run ``cts_leaf_pins`` each pin
went onto the leaf net whose registers lay nearest. The staging banks sit
flush with the south edge, and their nearest leaf registers on the free core
clock were 9 to 35 um away. Each SRAM clock pin also carries 25 fF, about
fifty flop clock pins, so the leaf buffers slowed down and the banks were
clocked late.

::

   225.6         network latency u_accumulator.g_entry[11].desc[0]$_DFFE_PP_/CLK
           387.3 network latency u_staging.g_stream[1].u_bank1.u_macro/rclk

2. Fix
======

Each SRAM now gets a copy of that leaf buffer, fed from the leaf's parent net
and placed beside the SRAM's pin column. The copy is sized from the tree's
buffer list so that the SRAM's arrival comes nearest the mean arrival at the
registers (``4_cts_sram_clocks.rpt``). The configuration tree is short (93 ps
against about 270 ps), and both clocks come from one source in the test
modes, so a chain of LVT buffers at its root (eight or nine in these runs)
brings its mean within 20 ps of the core tree's mean.

3. Results
==========

The table gives the insertion delay and skew over all register and SRAM
clock pins, without the OCV derates, before and after the fix. The RTL
differs slightly between the two runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cts_leaf_pins``
     - ``cts_sram_buffers``
   * - Insertion at SS, most (ps)
     - 356.3
     - 304.2
   * - Skew at SS (ps)
     - 107.5
     - 55.7
   * - Insertion at FF, most (ps)
     - 207.5
     - 185.6
   * - Skew at FF (ps)
     - 60.2
     - 38.6

Registers alone span 260 to 295 ps at SS (5th to 95th percentile 268 to
283 ps). The latest SRAM is the fourth staging bank at 299 ps against a mean
of 275 ps.

4. Open points
==============

The unit clock gates sit at the die centre, so their clock pins see the core
clock about 207 ps before the last register (CTS-0927). Reports of clock skew
that count gate enables show this as skew. The setup misses left after the
tree (-4.9 ps) all start at ``core_rst_n``, see run ``route_pin_column``.
