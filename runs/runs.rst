.. ============================================================================
.. runs.rst
.. Implementation runs of KAVA-RBE
.. ============================================================================

=====================================
KAVA-RBE Implementation Runs
=====================================

1. Runs
=======

Each run that decided something is listed below with the last stage it
reached. Slacks are in ps at the slow corner for setup and over both corners
for hold, from the flow's own timer (placement and global-route estimates,
extracted wires after detailed routing), and from sign-off over every mode
and corner for the runs named ``signoff``. Overflow is that of the final global
route, in tracks. DRC is the router's violation count. Cells count every
instance but the fillers, well taps included. Area is the standard cell and
SRAM area with its share of the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Cells
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - placement
     - placement
     - 47,128
     - +44.3
     - 0
     - not timed
     - not routed
     - not routed
     - 10,177 (58.9%)
   * - ``cts_leaf_pins``
     - clock tree
     - 53,979
     - -14.1
     - not read
     - not read
     - not routed
     - not routed
     - not read
   * - ``cts_sram_buffers``
     - clock tree
     - 51,348
     - -4.9
     - -19.7
     - +10.0
     - not routed
     - not routed
     - 10,145 (60%)
   * - ``route_pin_access``
     - detailed route (stopped)
     - 52,436
     - -21.6
     - -503.9
     - +10.0
     - 0
     - no access to 983 SRAM pins
     - 10,274 (61%)
   * - ``route_pin_column``
     - detailed route
     - 52,173
     - +9.5
     - 0
     - +7.6
     - 0
     - 411, then 0
     - 10,252 (61%)
   * - ``signoff_func_only``
     - final, sign-off timing
     - 52,173
     - +30.2
     - 0
     - -23.3
     - 0
     - 0
     - 10,252 (61%)
   * - ``signoff_all_modes``
     - final, sign-off timing
     - 52,111
     - +25.6
     - 0
     - +9.2
     - 0
     - 0
     - 10,239 (61%)
   * - ``final_no_bypass``
     - final, sign-off timing
     - 51,729
     - +89.3
     - 0
     - +9.5
     - 0
     - 0
     - 10,225 (61%)
   * - ``signoff_full``
     - final, whole sign-off
     - 51,682
     - +75.8
     - 0
     - +9.8
     - not kept
     - 0
     - 10,208 (61%)
   * - ``scan_out_buffers``
     - final, whole sign-off
     - 51,462
     - +77.7
     - 0
     - +9.8
     - 1
     - 0
     - 10,203 (61%)
   * - ``frozen_record``
     - final, whole sign-off
     - 52,025
     - +83.7
     - 0
     - +9.5
     - 0
     - 0
     - 10,159 (60%)
   * - ``frozen_signoff``
     - final, whole sign-off, PASS
     - 52,025
     - +83.7
     - 0
     - +9.5
     - 0
     - 0
     - 10,159 (60%)
   * - ``waiting_rule``
     - final, whole sign-off
     - not kept
     - +61.7
     - 0
     - +9.0
     - not kept
     - 0
     - not kept
   * - ``slot_select``
     - final, whole sign-off
     - 52,489
     - +96.6
     - 0
     - +8.5
     - 2
     - 0
     - 10,228 (61%)
   * - ``release_record``
     - final, whole sign-off, PASS
     - 52,489
     - +96.6
     - 0
     - +8.5
     - 2
     - 0
     - 10,228 (61%)
   * - ``release_1_0``
     - final, whole sign-off, PASS
     - 52,489
     - +96.6
     - 0
     - +8.5
     - 2
     - 0
     - 10,228 (61%)
   * - ``base_check``
     - final, whole sign-off, PASS
     - 52,489
     - +96.6
     - 0
     - +8.5
     - 2
     - 0
     - 10,228 (61%)
   * - ``eco_full``
     - ECO final, whole sign-off
     - 52,626
     - +59.8
     - 0
     - +8.3
     - incremental
     - 0
     - 10,330 (61%)
   * - ``eco_record``
     - ECO final, whole sign-off, PASS
     - 52,626
     - +59.8
     - 0
     - +8.3
     - incremental
     - 0
     - 10,330 (61%)
   * - ``release_check``
     - both layouts, whole sign-off, PASS
     - 52,626
     - +59.8
     - 0
     - +8.3
     - incremental
     - 0
     - 10,330 (61%)
   * - ``release_1_1``
     - both layouts, whole sign-off, PASS
     - 52,626
     - +59.8
     - 0
     - +8.3
     - incremental
     - 0
     - 10,330 (61%)
   * - ``grade_1``
     - grade, final, timing and frozen sign-off
     - 52,893
     - +20.5
     - 0
     - +9.4
     - not kept
     - 0
     - 10,371 (62%)
   * - ``grade_2``
     - grade, final, timing and frozen sign-off
     - 53,345
     - +4.7
     - 0
     - +8.9
     - 10
     - 0
     - 10,381 (62%)
   * - ``grade_3``
     - grade, final, timing and frozen sign-off
     - 52,747
     - +15.4
     - 0
     - +9.4
     - 2
     - 0
     - 10,339 (61%)
   * - ``grade_record``
     - grade, whole sign-off, open on the testbench
     - 52,747
     - +15.4
     - 0
     - +9.4
     - 2
     - 0
     - 10,339 (61%)
   * - ``release_2_0``
     - three layouts, whole sign-off; 1.0 and 1.1 PASS, grade FAIL on the testbench
     - 52,747
     - +15.4
     - 0
     - +9.4
     - 2
     - 0
     - 10,339 (61%)
   * - ``release_2_0b``
     - three layouts, whole sign-off on the fixed testbench; all three PASS
     - 52,747
     - +15.4
     - 0
     - +9.4
     - 2
     - 0
     - 10,339 (61%)
   * - ``spare_1``
     - spare-cell base, whole sign-off; FAIL on frozen, clocks and record
     - 53,691
     - +118.6
     - 0
     - +3.3
     - incremental
     - 0
     - 10,468 (62%)
   * - ``spare_2``
     - spare-cell base, whole sign-off with ``--record``, PASS
     - 53,691
     - +117.6
     - 0
     - +5.1
     - incremental
     - 0
     - 10,468 (62%)
   * - ``release_3_0``
     - four layouts, whole sign-off under the release bars; all four PASS
     - 53,691
     - +117.6
     - 0
     - +5.1
     - incremental
     - 0
     - 10,468 (62%)
   * - ``metal_1``
     - release 3.1, whole sign-off; FAIL on record alone
     - 53,691
     - +117.6
     - 0
     - +5.6
     - incremental
     - 0
     - 10,468 (62%)
   * - ``metal_2``
     - release 3.1, whole sign-off with ``--record``, PASS
     - 53,691
     - +117.6
     - 0
     - +5.6
     - incremental
     - 0
     - 10,468 (62%)
   * - ``release_3_1``
     - five layouts, whole sign-off under the release bars; all five PASS
     - 53,691
     - +117.6
     - 0
     - +5.6
     - incremental
     - 0
     - 10,468 (62%)
   * - ``compact_trial``
     - release 4.0 outline trial, global route, four builds; row: 65%, floorplan B
     - 51,043
     - +86.3
     - 0
     - +10.5
     - 0
     - not routed
     - 10,204 (74%)
   * - ``compact_spares_2``
     - release 4.0 with repair aiming 110 ps, spares placed, flow only
     - 51,604
     - +135.4
     - 0
     - +8.7
     - 0
     - 0
     - 10,249 (74%)
   * - ``compact_1``
     - release 4.0, whole sign-off with ``--record``, PASS; drop 2.18%
     - 49,797
     - +137.1
     - 0
     - +7.7
     - 0
     - 0
     - 10,301 (75%)
   * - ``compact_2``
     - top straps at 10.8 um, whole sign-off with ``--record``, PASS; spare check FAIL
     - 49,817
     - +144.8
     - 0
     - +9.6
     - 0
     - 0
     - 10,300 (75%)
   * - ``compact_3``
     - bitmap pair at 0.22, whole sign-off, PASS; every own check PASS
     - 50,044
     - +137.0
     - 0
     - +5.4
     - 0
     - 0
     - 10,314 (75%)
   * - ``release_4_0``
     - six layouts, whole sign-off under the release bars; all six PASS
     - 50,044
     - +137.0
     - 0
     - +5.4
     - 0
     - 0
     - 10,314 (75%)
   * - ``power_4_0``
     - power figure and attribution of the 4.0 layout of ``release_4_0``
     - 50,044
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 10,314 (75%)
   * - ``low_power_1``
     - release 5.0, first power patch, flow and own checks; East data X in the netlist
     - not counted
     - +130.1
     - 0
     - +7.0
     - 9
     - 0
     - not counted
   * - ``low_power_2``
     - whole sign-off, 29 PASS, record missing; power figure FAIL on idle SRAM clock nets
     - 47,380
     - +141.3
     - 0
     - +6.4
     - 0
     - 0
     - 10,138 (74%)
   * - ``low_power_3``
     - SRAMs on gated unit clocks, whole sign-off with ``--record``, PASS; spare check FAIL
     - not counted
     - +145.5
     - 0
     - +9.0
     - 0
     - 0
     - not counted
   * - ``low_power_4``
     - rows kept free for spares, whole sign-off with ``--record``, PASS; every own check PASS
     - 46,755
     - +148.1
     - 0
     - +7.7
     - 0
     - 0
     - 10,089 (74%)
   * - ``low_power_5``
     - the same layout, whole sign-off under the release bars, PASS (30 checks)
     - 46,755
     - +148.1
     - 0
     - +7.7
     - 0
     - 0
     - 10,089 (74%)
   * - ``release_5_0``
     - seven layouts, whole sign-off under the release bars; all seven PASS
     - 46,755
     - +148.1
     - 0
     - +7.7
     - 0
     - 0
     - 10,089 (74%)
   * - ``lp1200_1``
     - release 6.0 at 0.833 ns, spares with SLVT swaps; own clock-tree check FAIL (core skew 82.6 ps), sign-off stopped
     - 47,852
     - not read
     - not read
     - not read
     - 0
     - 0
     - not counted
   * - ``lp1200_2``
     - core reset stage behind its own buffer; every own check PASS, sign-off FAIL on the bench's ``cfg_reset`` run
     - 47,868
     - +31.8
     - 0
     - +6.2
     - 0
     - 0
     - not counted
   * - ``lp1200_3``
     - register-port acknowledge one core cycle late, whole sign-off with ``--record``, PASS; spare check FAIL on reach
     - 48,413
     - +29.0
     - 0
     - +6.9
     - 0
     - 0
     - 10,213 (74%)
   * - ``lp1200_4``
     - second spare box by the register port, whole sign-off with ``--record``, PASS; every own check PASS
     - 47,602
     - +17.8
     - 0
     - +9.0
     - 0
     - 0
     - 10,174 (74%)
   * - ``release_6_0``
     - eight layouts, whole sign-off under the release bars; all eight PASS
     - 47,602
     - +17.8
     - 0
     - +9.0
     - 0
     - 0
     - 10,174 (74%)
   * - ``fix_1``
     - release 6.1, spare swap stage, stopped on 105 endpoints below the ECO margin without a margin list
     - 47,171
     - +22.7
     - 0
     - +5.4
     - 2 (M6, adjusted capacity; tracks free)
     - 0
     - 10,148 (74%)
   * - ``fix_2``
     - margin list, GDS, whole sign-off, 29 PASS and the record missing; every own check PASS
     - 48,251
     - +26.9
     - 0
     - +6.8
     - 2 (M6, adjusted capacity; tracks free)
     - 0
     - 10,148 (74%)
   * - ``fix_3``
     - whole sign-off with ``--record``, PASS
     - 48,251
     - +26.9
     - 0
     - +6.8
     - 2 (M6, adjusted capacity; tracks free)
     - 0
     - 10,148 (74%)
   * - ``release_6_1``
     - nine layouts, whole sign-off under the release bars; all nine PASS, the 6.1 printed-line comparison failing on missing review rows at that commit
     - 48,251
     - +26.9
     - 0
     - +6.8
     - 2 (M6, adjusted capacity; tracks free)
     - 0
     - 10,148 (74%)

The RTL changed between runs, so the cell counts move with it as well as with
the flow. Run ``final_no_bypass`` is the first on RTL whose reset
synchronizers have no test-mode bypass. On it the clock tree measured, without
OCV derates, 233 to 281 ps of insertion and 48 ps of skew at SS, and 138 to
167 ps and 29 ps at FF, SRAM clock pins included. Sign-off read a mean
register arrival of 258 ps, 23 ps of clock skew, 13 ps of port skew and 24.6
ps of clock slew at TT. Runs ``signoff_full`` and ``scan_out_buffers`` are the
first with a gate on every scan output, and the second also buffers those
ports. Their record gives the failures of the first whole sign-off and the
fixes. Run ``frozen_record`` is the frozen RTL (``rc_tlast`` reset) on the
fixed core, with each synchronizer's two stages kept adjacent in its scan
chain. Its first attempt failed the crossing check, because the configuration
reset's first stage fed a lockup latch as well as its second stage
(``stage 1 of 2 (u_cfg_reset.stage) must feed one flip-flop of its own clock
and nothing else``). After the stitching fix every check passed, and the run
wrote runs/signoff.csv. The project's own checks on the same layout read 282.8
ps of insertion and 44.4 ps of skew at SS, 1.2% SLVT cells, an idle ratio of
8.3% and 53.2% starting utilization. Run ``waiting_rule`` is the first RTL with the rule that a waiting double-loss
stripe holds back single-loss work. It failed only the record, since its
figures moved (setup +61.7 ps against +83.7 ps recorded). Run ``slot_select``
adds the condition that a group is chosen only with a slot free, and the four
new testbench runs. It failed the design check, because the bench held 16
runs where sign-off takes 12, and gate-level simulation, because the
test-mode run cannot run on a netlist, where ``scan_en`` shifts the chains.
The bench then went back to 12 runs, with the others in ``make bench-rtl``.
Runs ``release_record`` and ``release_1_0`` are fresh clones with empty build
folders, and built the same layout as ``slot_select``. The first renewed
runs/signoff.csv and the second ran with the release bars (runs/release.rst).
The final global route of these layouts, like that of the frozen layout, ends
with 2 tracks of overflow on 2 gcell edges, which detailed routing clears
with no violation. The rows of the frozen layout give that overflow as 0.

Run ``base_check`` rebuilt the release 1.0 layout from commit f90f681 and
ran the whole sign-off on it again with the sign-off command of this
release, which gave the figures of ``release_record``. The runs named
``eco`` are the functional ECO of release 1.1 on that layout, with 335 cells
added and 198 removed. Run ``eco_full`` failed only the record, since the
ECO configuration had no rows yet, and run ``eco_record`` wrote them
(runs/eco.rst). The ECO routes globally only the nets that it touched, so it
gives no overflow of its own. Runs ``release_check`` and ``release_1_1`` are fresh clones
that built both layouts and signed both off under the release bars. The rows
give the release 1.1 layout, and the release 1.0 layout gave the figures of
``release_1_0`` (runs/release_1_1.rst).

The runs named ``grade`` are the 1.2 GHz grade, placed and routed anew at
0.833 ns on the release 1.1 outline, and their slacks are sign-off's at
0.833 ns. Run ``grade_1`` failed the frozen check on 83 moved pins, run
``grade_2`` copies the pins from release 1.1, and run ``grade_3`` adds a
setup repair margin of 20 ps and drops the flow-only check of ``scan_en``.
Run ``grade_record`` is that layout signed off whole, open on one testbench
fault (runs/grade.rst). Run ``release_2_0`` is a fresh clone that built all
three layouts and signed them off under the release bars. Its row gives the
grade, and its release 1.0 and 1.1 layouts are byte-identical to those of
``release_1_1`` (runs/release_2_0.rst). Run ``release_2_0b`` is a fresh
clone after the testbench's count of the update flood with commands was
fixed (runs/flood_count.rst). It rebuilt the same three layouts byte for
byte and gave SIGNOFF PASS on all three (runs/release_2_0b.rst).

The runs named ``spare`` are the spare-cell base of release 3.0 on the
release 1.1 layout, with 71 spare groups, 923 spares and 142 ties. Run
``spare_1`` failed the frozen check on exceptions that matched no change,
the clock slew limit at four spare flops on long stubs, and the record.
Run ``spare_2`` has the fixes and wrote the base's rows of
runs/signoff.csv (runs/spare_base.rst). Run ``release_3_0`` is a fresh
clone that built all four layouts, with those of releases 1.0, 1.1 and 2.0
byte-identical to run ``release_2_0b`` and the base to run ``spare_2``, and
gave SIGNOFF PASS on all four under the release bars. Its row gives the base
(runs/release_3_0.rst).

The runs named ``metal`` are release 3.1, the armed-flag fix made in the
metal and via layers of the base on the seven spares of group 28. Run
``metal_1`` failed only on the record, and run ``metal_2`` wrote the rows
of runs/signoff.csv (runs/metal_fix.rst). Run ``release_3_1`` is a fresh
clone that built all five layouts, with those of releases 1.0 to 3.0
byte-identical to run ``release_3_0`` and release 3.1 to run ``metal_2``,
and gave SIGNOFF PASS on all five under the release bars. Its row gives
release 3.1 (runs/release_3_1.rst).

The runs named ``compact`` are release 4.0, the function of release 3.1 on
the compact outline. Run ``compact_trial`` placed and routed globally the
62% and 65% outlines with two floorplans each and chose 65%
(runs/compact_trial.rst). Runs ``compact_spares_1`` and ``_2`` fitted the
spare groups and their ECO margin (runs/compact_spares.rst). Run
``compact_1`` read a drop over the block's share, run ``compact_2`` failed
the spare check by the register port, and run ``compact_3`` passed every
check (runs/compact_layout.rst). Their area column is sign-off's cell and
SRAM area with its share of the 13,785 um2 core. Run ``release_4_0`` is a
fresh clone that built all six layouts, with those of releases 1.0 to 3.1
byte-identical to run ``release_3_1`` and release 4.0 to run ``compact_3``,
and gave SIGNOFF PASS on all six under the release bars. Its row gives
release 4.0 (runs/release_4_0.rst).

The runs named ``low_power`` are release 5.0, release 4.0 with the clock
gates of ``power/`` on the outline and pins of the 4.0 layout. Run
``power_4_0`` computed the power figure of release 4.0 and attributed it by
unit and group (runs/power_4_0.rst). Run ``low_power_1`` failed the netlist
workload run on an East register whose gate could not resolve out of X,
the design check on the held-value checks as a bench file, the rtl check on
arrays read as memories, and the 65% floorplan target. Run ``low_power_2``
failed the power figure on the idle SRAM clock-pin nets, by a tenth of a
microwatt, run ``low_power_3`` the spare check on reach by the south edge,
run ``low_power_4`` passed every check, and run ``low_power_5`` signed
the same layout off again under the release bars (runs/low_power.rst). Their
slacks are sign-off's, but that of ``low_power_1``, which comes from the
flow's extraction after the spares; its overflow is that of its final
global route.

Run ``release_5_0`` is a fresh clone of commit 6ffcfc7 that built all seven
layouts, those of releases 1.0 to 4.0 byte-identical to run
``release_4_0`` and release 5.0 to run ``low_power_4``, gave SIGNOFF PASS on
all seven under the release bars with every own check passing, and is the
release of 5.0. Its row gives release 5.0 (runs/release_5_0.rst).

The runs named ``lp1200`` are release 6.0, release 5.0 closed at 0.833 ns
on the outline and pins of the 5.0 layout (runs/low_power_1200.rst). Run
``lp1200_probe`` timed the final 5.0 layout with the grade's constraints
and is no layout of its own. Run ``lp1200_1`` failed the own clock-tree
check when the core reset stage became the tree's earliest sink, run
``lp1200_2`` the bench's ``cfg_reset`` run on the RTL, which the register
port's late acknowledge of ``lp1200_3`` mended, and run ``lp1200_3`` the
spare check on reach by the register port. Run ``lp1200_4`` passed every
check. The slacks are sign-off's; that of ``lp1200_1`` was not read.

Run ``release_6_0`` is a fresh clone of commit 78ab015 that built all
eight layouts, those of releases 1.0 to 5.0 byte-identical to run
``release_5_0`` and release 6.0 to run ``lp1200_4``, gave SIGNOFF PASS on
all eight under the release bars with every own check passing, and is the
release of 6.0. Its row gives release 6.0 (runs/release_6_0.rst).

The runs named ``fix`` are release 6.1, release 6.0 with four fixes of the
RTL, placed and routed anew on the outline and pins of the 6.0 layout
(runs/fix.rst). Run ``fix_1`` stopped in the spare swap stage for want of a
margin list, run ``fix_2`` passed every check but the sign-off record, and
run ``fix_3`` recorded the same DEF. The slack of ``fix_1`` is the flow's,
those of ``fix_2`` and ``fix_3`` are sign-off's.

Run ``release_6_1`` is a fresh clone of commit 6acc0ba that built all nine
layouts, those of releases 1.0 to 6.0 byte-identical to run
``release_6_0`` and release 6.1 to run ``fix_2``, and gave SIGNOFF PASS on
all nine under the release bars. Every own check passed but the
printed-line comparison of 6.1 and its delayed copy, whose accepted list
names review rows that the commit did not yet hold; both passed on the
same clone at commit 7f8e03f. Its row gives release 6.1
(runs/release_6_1.rst).

The placement run used ``ACC_ENTRIES`` of 16. Trial synthesis gave the
cell counts below for the entry counts that the specification allows.

.. list-table::
   :header-rows: 1

   * - ``ACC_ENTRIES``
     - Synthesized cells
   * - 12
     - 40,404
   * - 16
     - 43,773
   * - 20
     - 46,743
   * - 24
     - 50,136
