.. ============================================================================
.. signoff_test_hold.rst
.. Hold of the test modes in the flow
.. ============================================================================

============================================
Runs signoff_func_only and signoff_all_modes
============================================

1. Cause
========

The first routed layout passed sign-off's electrical and clock checks and
every functional slack, but missed hold in the shift and capture modes at
three endpoints, all on the first stage of the configuration reset
synchronizer.

::

   fail hold/shift/SS: -0.02332 ns (at least 0), scan_in[0] to u_cfg_reset.stage$_DFF_P_/SI
   fail hold/shift/TT: -0.015964 ns (at least 0), cfg_rst_n to u_cfg_reset.stage$_DFF_P_/D
   fail hold/shift/FF: -0.014026 ns (at least 0), cfg_rst_n to u_cfg_reset.stage$_DFF_P_/D

The flow timed the functional constraints alone. There the path from
``scan_in[0]`` (on the core clock) to a register on the configuration clock is
a crossing with its hold check removed, and hold from the reset ports has no
meaning. In the test modes both clocks come from one source, so both paths
keep their hold checks. The synchronizer stage sits on a configuration leaf
about 20 ps later than that tree's mean, and the input buffer alone did not
cover the difference.

2. Fix
======

From the clock tree on, every stage reads the shift and capture constraints
as modes of their own beside the functional one, each with a slow and a fast
scene. Hold repair after the tree and after global routing therefore sees the
test-mode checks too. Setup in the test modes has more than 4.8 ns to spare
and costs nothing.

3. Results
==========

The table gives sign-off's figures on the two layouts, slacks in ns. Both
are routed with no router violation. The netlist of the second differs a
little, since synthesis was run again on changed RTL in between.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_func_only``
     - ``signoff_all_modes``
   * - Setup, func, SS
     - +0.030
     - +0.026
   * - Hold, func, worst corner
     - +0.0095 (FF)
     - +0.0092 (FF)
   * - Hold, shift and capture, worst corner
     - -0.0233 (SS)
     - +0.0092 (FF)
   * - Clock skew (ns)
     - 0.034
     - 0.033
   * - Port skew, worst (ns)
     - 0.021
     - 0.021
   * - Clock slew at TT, worst (ps)
     - 25.2
     - 25.0

Every one of the 54 slack items, 19 electrical items and 24 clock items
passed on the second layout. The worst setup path still starts at
``core_rst_n`` (+25.6 ps at SS), and the worst hold path is a register-port
input at FF (+9.2 ps). The mean register clock arrival is 256 ps at SS.

The layout checks of sign-off were then run on the second layout, and all
passed: placement (4 items), macros (15), grid (7), routing (6), DRC (3) and
LVS (7). Antenna is not applicable, since the kit has no antenna rules.

::

   PASS  routing      6 of 6 items passed, 291 s
   PASS  drc          3 of 3 items passed, 442 s
         note: the deck ran on 41 of the die's 204 windows; --seed draws others
         note: 18698 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed, 136 s
         note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32,
         fakeram_256x64, fakeregfile_128x64

4. Unchecked
============

Power, IR drop, equivalence, crossings, the constraint checks and the
function checks were not run on this layout. DRC covered 41 of 204 windows.
Paths through the SRAMs rest on their typical-only views and are estimates,
and the SRAMs are black boxes in LVS.
