.. ============================================================================
.. signoff_full.rst
.. First whole sign-off of the routed block
.. ============================================================================

============================================
Runs signoff_full and scan_out_buffers
============================================

1. Runs
=======

Run ``signoff_full`` is the first whole sign-off of the block, on RTL that
keeps ``rc_tlast`` defined after reset and has no reset bypass. Each scan
chain now leaves through an AND2 with ``test_mode``, so that ``scan_out``
stays low in operation, as the RTL ties it. Before that gate, 10 of the 16
scan outputs were unknown after reset in the final netlist, because those
chains end on flops without a reset. The configuration gained, before the
run, the crossings of the register handshake and of both resets, the unread
input bits that the interface specification ignores, the lockup latch of
chain 0, and a patience of 3.

Run ``scan_out_buffers`` is the same flow with a buffer added at each scan
output. Its layout went through a second whole run, and through a run of
every check group but the RTL bench, coverage and mutants.

2. Failures of signoff_full
===========================

The sign-off command passed 26 checks and failed three.

::

   FAIL  electrical   18 of 19 items passed, 438 s
           fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], ...
   FAIL  gatesim      18 of 24 items passed, 1000 s
           fail final/test=errors,seed=4: fails from ones: BENCH FAIL errors: after reset: register 0x02c reads 00000008, expected 00000000 (at 829.609 ns)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for kava_rbe: run once with --record, and commit it
   SIGNOFF FAIL kava_rbe (not signed off): 26 passed; failed: gatesim, electrical, record

The port buffers are missing because the placement step's ``buffer_ports``
skips an output that case analysis holds constant. The functional
constraints set ``test_mode`` to 0, so the new gate holds every scan output
at 0 there. The scan stitching therefore adds a ``BUFx2_ASAP7_75t_R`` behind
each gate, at the port, and marks it dont-touch so that repair keeps it.

The gate-level runs failed in ``test=workload``, ``test=errors`` and
``test=cfg_reset``, on both netlists and from the all-ones and two random
start states, while the RTL runs passed. The testbench's fabric model was
changed while the run went on, so that it ignores port handshakes until the
reset has acted. The second whole run, with the same synthesized netlist,
passed all 24 gate-level runs, so these misses are put down to the testbench
in flux and not to the netlists.

The record check has no row to compare with, since ``runs/signoff.csv`` has
not been written yet. It stays on the pending list until a whole run with
``--record`` on the final layout.

3. Results
==========

The table gives the figures of both layouts, slacks over every mode and
corner. Crossings, structure, equivalence, LVS and DRC passed on both.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_full``
     - ``scan_out_buffers``
   * - Ports without a buffer
     - 16
     - 0
   * - Gate-level runs failed, of 24
     - 6
     - 0
   * - Setup slack, func, SS (ps)
     - +75.8
     - +77.7
   * - Hold slack, worst, FF (ps)
     - +9.8
     - +9.8
   * - Clock skew (ps)
     - 32.3
     - 24.1
   * - Port skew (ps)
     - 20.7
     - 10.5
   * - Clock slew at TT (ps)
     - 25.4
     - 24.5
   * - Standard cells, no taps or fill
     - 48,594
     - 48,374
   * - Power at TT, workload (mW)
     - 54.7
     - 54.7
   * - IR drop (%)
     - 2.03
     - 2.03
   * - Router and DRC markers judged
     - 0
     - 0

The crossings check found 82 crossings, all listed: 2 on the request side, 3
on the acknowledge side, 43 held access fields, 32 read-data bits and 2
reset pins. The structure check matched the 18 unread inputs and the lockup
latch to their entries.

The project's own checks on ``scan_out_buffers`` gave the results below.

========================  ======  ==============================================
Check                     Result  Figure
========================  ======  ==============================================
scan shift                PASS    16 chains of 522 to 523 flops, 9607 bits
outputs after reset       FAIL    ``rc_tlast`` unknown at 3.0 ns, RTL and netlist
clock trees               PASS    core_clk skew 42.5 ps at SS, 28.9 ps at FF
SLVT share                PASS    1.5%
idle power ratio          PASS    8.4%
outline                   PASS    utilization 53.2%
========================  ======  ==============================================

Every scan output is now known after reset. ``rc_tlast`` is still unknown for
one core cycle, the first edge at which the synchronized reset acts, since it
loads through ``out_load`` before that edge resets ``pair_count``. This is a
matter of the RTL and stays on the pending list. Equivalence of the stitched
netlist with the RTL (the equivalence checker, scan_en held at 0) and the placement rules
passed on both layouts.

4. Unchecked
============

The second whole run was started by ``make -n signoff``, because the recipe
then held the sub-make on the same line as the sign-off command. The target
now calls the two in separate make goals. That run was not pinned to cores.
``runs/signoff.csv`` was not written. The run of the check groups left out
the bench, so its goals had no figures and it ended in an error there, while
the 22 checks that it ran passed, the 24 gate-level runs among them. DRC covered 41 of the die's 204
windows. Paths through the SRAMs rest on their typical-only views, and power
and IR drop on their stated macro power, so those figures are estimates. The
RTL of the staging unit gained two changed assertions after the flow had
run, so the next ``make`` synthesizes again.
