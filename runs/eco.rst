.. ============================================================================
.. eco.rst
.. Release 1.1 functional ECO on the release 1.0 layout
.. ============================================================================

=====================================
Run eco_record
=====================================

1. Change
=========

Release 1.1 changes the bitmap port order and the scan's move on a set
(KAVA-RBE Block Specification, section 3.4). The change is
``eco/rtl.patch``, applied by ``make eco`` to a copy of the release 1.0 RTL,
and the ECO stages copy the changed logic into the routed 1.0 layout
(section 12 of the same specification). The run was made in the working
tree at commit e7b8106 with the bench of commit 74e47d1. ``make eco`` built
the ECO layout, and ``signoff run signoff/kava_rbe_eco.toml --record``
judged it and wrote its rows of ``runs/signoff.csv``. The layout was built
again from the same sources afterwards and its final DEF was identical.

2. Comparison and patch
=======================

The comparison of the two synthesized netlists, endpoint by endpoint, gave
the figures below (``eco_0_compare.rpt``).

=============================== ========
Figure                          Value
=============================== ========
endpoints compared              9,566
changed endpoints               94
  shown to differ by simulation 89
  neither proved nor shown      3
  new flops                     2
registers removed               0
1.0 nets reused by the cones    112
cells copied                    285
=============================== ========

The changed endpoints are the scanner's row pointers, update register and
ready flag, the SRAM inputs, and the register file's read data, command
flag and access flags, which follow ``bmc_ready``. The three undecided ones
(``command_turn`` and two row pointer bits) were copied, which costs cells
and nothing else.

3. Before and after
===================

The table gives the figures of the release 1.0 layout (run release_record,
whose layout run base_check rebuilt and signed off again) and those of the ECO
layout. Slacks, IR drop and power are sign-off's, and insertion, skew, the
SLVT share and the idle ratio are the own checks'.

=============================== ============= =============
Figure                          Release 1.0   Release 1.1
=============================== ============= =============
standard cells                  49,401        49,538
cells added, removed            --            335, 198
nets rerouted                   --            1,100
wire length (um)                299,018       302,690
setup slack (ps, func SS)       +96.6         +59.8
hold slack (ps, FF)             +8.5          +8.3
IR drop                         2.03%         2.03%
power (mW, TT, with SRAMs)      54.88         54.88
core insertion, skew (ps, SS)   291.0, 46.6   291.0, 46.3
SLVT share                      1.8%          1.9%
idle ratio                      8.0%          8.0%
scan chains (flops)             523 to 524    523 to 525
=============================== ============= =============

Of the 1,100 rerouted nets, 826 had pins that changed, and the router
rewired 274 neighbours around them. The ECO's own route ended with no
violation and no antenna finding.

The worst setup path is new. It runs from the update's row register
through the compare with the 16 descriptors, which now gates the scan's
move, into the double-loss row pointer:

::

   setup/func/SS  0.059756 ns (at least 0), u_scanner.w_row[6]$_DFFE_PP_/QN
                  to u_scanner.row_pointer[0][3]$_DFFE_PP_/D

4. Sign-off
===========

The whole run passed, with the frozen table holding the ECO to the 1.0
final layout:

::

   PASS  frozen       7 of 7 items passed
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS kava_rbe_eco: 29 passed; not applicable: antenna, rebuilt,
                levels, faults, record

   frozen ports | 0 changes           frozen placement  | 0 changes
   frozen pins  | 0 changes           frozen clock_tree | 0 changes
   frozen pin_order | 0 changes       frozen outline    | 0 changes
   goals cells_added | 335 (at most 400)
   goals nets_rerouted | 1100 (at most 1330)
   goals bench_scan_flood_wait_cycles | 9 (at most 16)
   goals bench_scan_sets_wait_cycles | 9 (at most 16)
   goals bench_scan_sweep_wait_cycles | 775 (at most 786)

The six own checks passed on the ECO layout in run release_1_1, which built
the same layout from a fresh clone (``make signoff-own-eco``):

::

   SCAN SHIFT PASS final.v: 16 chains of 523 to 525 flops, 9618 bits compared at 100 MHz
   RESET X PASS final.v: 4473 checks of 9 control outputs, resets of 16 ns
   CLOCK TREE PASS SS (extracted, no clock slew limit set): core_clk 8304 sinks
              insertion 291.0 ps skew 46.3 ps; cfg_clk 90 sinks insertion 255.6 ps skew 14.0 ps
   SLVT SHARE PASS 1.9% (962 SLVT, 2804 LVT, 45772 RVT of 49538 standard cells)
   POWER RATIO PASS 8.0% (idle 1.128 mW, sustained 14.115 mW, standard cells, TT, extracted)
   FLOORPLAN PASS utilization 53.2%, core 159.246 x 105.840 um (aspect 1.505)

An earlier run of the own checks on a layout of an older ECO script read
958 SLVT cells and 255.4 ps of cfg_clk insertion.

5. What failed on the way
=========================

- The first RTL patch moved no scan on a single-loss set. Three of the
  twelve 1.0 runs then failed (``cfg_reset``, ``double_first``,
  ``drop_rounds``), because a new single-loss stripe waited up to a pass of
  the bitmap where the runs allow 16 to 200 cycles. The patch keeps the move
  for a single-loss stripe that no descriptor holds.
- The equivalence tool refused the comparison of the two netlists, because
  the patch adds registers without a partner in the 1.0 netlist
  (``INCONCLUSIVE: unmatched-registers``). A miter that ABC reduces stands in
  for it (``tools/eco.mk``).
- An early rule of the ECO named 1.0 outputs as prerequisites, so a changed
  settings file made the ECO run the 1.0 stages again. Their results were
  byte-identical. The rule now only sums 1.0 outputs by name, and the ECO
  settings stand in ``flow/eco_settings.mk``.
- With a patch that also removed a register, setup repair moved a 1.0 cell
  and the frozen placement check would have failed. Every 1.0 cell is now
  locked through repair.
- The first whole ECO sign-off (run eco_full) passed every check but record,
  which had no row for the configuration yet. This run wrote the rows.
- A first version of the new testbench runs took over 18 minutes to build
  in sign-off's simulator. It was restructured before any figure was taken.

6. Not checked
==============

- A patch that adds or removes a clock gate, a latch or an SRAM, or moves a
  register to another clock, stops the ECO with an error. Only a removed
  register was tried besides this patch, and only in a scratch build.
- The retry of the detailed route on a pin without access was never needed
  and has not run.
- The ECO repairs from placement estimates, not extracted wires, and
  legalization moved one new cell 8.1 um from the place that repair chose.
