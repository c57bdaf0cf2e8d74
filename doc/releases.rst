.. ============================================================================
.. releases.rst
.. Releases of KAVA-RBE and their sign-off figures
.. ============================================================================

=====================================
KAVA-RBE Releases
=====================================

1. Release 1.0
==============

Release 1.0 is the first full-layer release of the block, signed off as
level ``kava_rbe``. It is commit bf79f41, whose RTL, testbench and flow are
those of commit 0427c9a. Run ``release_record``, a fresh clone of 0427c9a,
renewed the sign-off record, and run ``release_1_0``, a fresh clone of
bf79f41 with an empty build folder, built the block to GDS, gave SIGNOFF
PASS under the release bars with every own check passing, and built and
checked every hand-off view (Runs release_record and release_1_0).

Release 1.0 stays as it was signed off. ``rtl/``, ``tb/``, ``constraints/``
and its flow scripts are unchanged, and ``make final gds`` still builds its
layout. Runs ``release_1_1``, ``release_2_0``, ``release_2_0b`` and
``release_3_0`` rebuilt it (final DEF 28e5080e) and signed it off again by
its own level. Its figures are given beside those of release 1.1 in the
table of section 2, in parentheses where they differ.

``ACC_ENTRIES`` is 16. The entry count was chosen on the routed count with
well taps, 52,025 cells for the frozen RTL, which came nearest the planned
50,000 against the trial synthesis of 12 to 24 entries (KAVA-RBE
Implementation Runs, section 1).

The known weaknesses of release 1.0 are listed below. Releases 1.1 to 3.0
keep them, and none of them fails a check.

- A register read that completed in the core just before a core reset may
  return its value rather than zero, and the register port's ``armed`` flag
  is undefined at power-up when ``rp_req`` is held high through the reset.
  Release 3.1 is the fix of the flag (section 5).
- After a pattern change the reconstruction lane loses about three cycles,
  which lowers East throughput for N of 3 or less when stripes interleave.
- The timing models carry the block's derates in setup and hold only, so the
  top level derates the block's clock-to-output and insertion delay as one of
  its cells. Mirrored instances put pins off the top's track grid unless the
  origin is chosen for it (KAVA-RBE Integration Notes).
- In the simulator of the RTL-only runs the seed does not reach the
  testbench's main process, so the extra seeds of ``make bench-rtl`` vary
  mainly the phase of the configuration clock.
- The sign-off DRC samples the die in windows, as it does for a block of
  this size, and every SRAM figure is an estimate.
- Four faults of the RTL stand in every release from 1.0 to 6.0, and
  release 6.1 mends them (section 9.1): a run after a core reset can take
  late beats of the run before it, a configuration reset in the first
  cycles after a core reset can execute the last access again, a
  single-loss group chosen behind a stalled request can go out ahead of a
  waiting double-loss stripe, and a core reset can change the read data
  while its acknowledge crosses.

2. Release 1.1
==============

Release 1.1 fixes two ways in which bitmap updates from North could hold a
waiting double-loss stripe back, and with it all single-loss work, for as
long as the traffic lasted. Updates took the bitmap port ahead of scan reads,
so an update every two cycles left the scanner no read, and every set moved
the scan back to its row. Scan reads and ``BITMAP_CMD`` writes now take turns
with updates, and a set moves the double-loss scan only when no other
double-loss stripe waits. The KAVA-RBE Block Specification derives the
bounds (section 3.4), and the KAVA-RBE Interface Specification gives the new
``bu_ready`` rule, by which North can rely on one update every 3 cycles
(sections 5.1 and 5.5). The rule change was reviewed against the
requirements and the specification first (KAVA-RBE Design Review,
section 4).

Release 1.1 is a functional ECO on the routed release 1.0 layout, signed off
as level ``kava_rbe_eco``. The RTL and test changes are patches in ``eco/``
that ``make eco`` applies to a copy, and the ECO stages copy the changed
logic into the 1.0 layout with every 1.0 cell held in place (KAVA-RBE Block
Specification, section 12). The level has the same limits, a frozen table
against the 1.0 layout and goals of its own. The ECO is recorded in run
``eco_record``, and the new testbench runs, which fail on the release 1.0
RTL, in run ``eco_bench``.

.. figure:: layout.png
   :width: 480px
   :alt: Final layout of release 1.1

   Final layout of release 1.1 (runs release_1_1, release_2_0b and
   release_3_0, final DEF d299f976), the release 1.1 ECO on the release 1.0
   layout: units by colour, SRAMs named, pin groups on their edges.

The block meets every target of the requirements at 1.0 GHz. The figures
come from run ``release_1_1``, a whole ``make signoff`` with the release bars
from a fresh clone of commit bd187dd with an empty build folder. That run
rebuilt release 1.0 to GDS, then the functional ECO of release 1.1 on its
routed layout, and signed off both. The figures are those of the release 1.1
layout, and the release 1.0 figures stand beside them in parentheses where
they differ. Runs ``release_2_0``, ``release_2_0b`` and ``release_3_0``
rebuilt the same two layouts byte for byte and signed them off again with
the same figures, but for one mutant (last row). Figures that rest on the
SRAMs are estimates, because the macros have a typical timing view only. The
table gives each target, its measured figure and the check that measured it.

.. list-table::
   :header-rows: 1
   :widths: 18 24 36 22

   * - Target
     - Limit
     - Measured, release 1.1 (1.0)
     - Check
   * - Core clock
     - 1.0 GHz, setup at SS with 5% OCV and 30 ps
     - +59.8 ps worst setup slack (+96.6)
     - sign-off slack, all modes
   * - Hold
     - SS and FF, 8 ps uncertainty
     - +8.3 ps worst hold slack at FF (+8.5)
     - sign-off slack, all modes
   * - Port budgets
     - 400, 500, 450, 550 ps in func; register port 45%
     - every budget met; worst output +233.1 ps (``rq_data``) at SS; port
       registers within 13.7 ps of the mean clock arrival
     - sign-off sdc, slack and clocks
   * - Clock insertion delay
     - at most 350 ps
     - 291.0 ps core, 255.6 ps cfg (SS)
     - own clock-tree check
   * - Clock skew
     - at most 80 ps
     - 46.3 ps core (46.6), 14.0 ps cfg (SS)
     - own clock-tree check
   * - SLVT share
     - at most 28% of cells
     - 1.9% (962 of 49,538 routed standard cells)
     - own SLVT check
   * - Idle power
     - at most 15% of sustained
     - 8.0% (1.128 of 14.115 mW, TT, from reset)
     - own power-ratio check
   * - Starting utilization, outline
     - 53%, about 3:2, die at most 17,781 um2
     - 53.2%, 159.2 x 105.8 um core, 161.4 x 110.2 um die
     - own floorplan check, sign-off goals
   * - Routing layers
     - signals M1 to M7, power M8 and M9
     - no signal above M7
     - sign-off routing
   * - Static IR drop
     - at most 3% per rail
     - 2.03%
     - sign-off ir
   * - Scan
     - 16 chains within 10%
     - 16 chains of 523 to 525 flops, shift passes at 100 MHz
     - own scan check
   * - Stripe time
     - at most 4,200 cycles
     - 4,154 cycles
     - testbench ``workload``
   * - Sustained rate
     - 2.0 beats per cycle
     - 2.000 (N = 16 and N = 15)
     - testbench ``workload``, ``n15``
   * - Double-loss first
     - single-loss stripes only when none remain
     - no single-loss group starts while a double-loss stripe waits; wait
       35 cycles at most with every slot in use (36)
     - testbench ``double_first``
   * - Scan progress under update traffic
     - a waiting double-loss stripe admitted within a fixed bound
     - 9 cycles under a flood of updates and under a stream of sets (bound
       16), 775 cycles in a pass of the bitmap (bound 786)
     - testbench ``scan_progress``, sign-off goals
   * - Size
     - about 50,000 cells
     - 42,549 synthesized, 49,538 routed standard cells without taps and
       fill
     - sign-off size, placement
   * - ECO size
     - cells added at most 400, nets rerouted at most 1,330
     - 335 added, 198 removed, 1,100 nets rerouted
     - sign-off frozen and goals
   * - DRC and LVS
     - clean
     - 0 markers beyond stock, LVS clean
     - sign-off drc, lvs
   * - Coverage
     - 90% of lines and branches
     - 100% of lines, 100% of branches (99.5%)
     - sign-off coverage
   * - Mutants
     - 85% over all, 70% in control
     - 27 of 30 and 17 of 20 in run ``release_2_0b`` (18 of 20 before the
       fixed flood count; 1.0: 27 of 30 and 18 of 20)
     - sign-off mutants

Run ``release_1_1`` gave SIGNOFF PASS for both levels, ``kava_rbe`` (the 1.0
layout) and ``kava_rbe_eco`` (the 1.1 layout), with every own check passing
on both layouts, and runs ``release_2_0``, ``release_2_0b`` and
``release_3_0`` gave the same. ``make views`` then built every hand-off view
from the 1.1 layout and checked it (Runs release_check and release_1_1).

The following items are closed on release 1.1.

- Every target above, on the release 1.1 layout, with SIGNOFF PASS, and the
  release 1.0 layout still signed off by its own level.
- The hand-off views of release 1.1 (GDS, LEF, Liberty at SS, TT and FF,
  netlist, SPEF, standalone SDC of each mode, scan chain table), built by
  ``make views`` and checked by the project's own view check. What changed
  for the top level is given in the KAVA-RBE Integration Notes, section 1.1.
- The gap between the port slacks of ``make paths`` and those of sign-off is
  traced to the two timers (Run worst_paths, section 8). The layout tool
  times an output port against the reference register's early clock with
  reconvergence credit, where sign-off takes the data path's own side (21 to
  34 ps at SS), picks another register near the mean clock arrival (2.9 ps
  on inputs) and times gate inputs on one net as switching together (0.5 ps
  at the worst path). Sign-off's port figures stand.

The known weaknesses of release 1.1 are listed below. None of them fails a
check.

- Three mutants over all modules and three in control survive the sign-off
  bench. Five have the reason that no port shows them (KAVA-RBE
  Verification, section 7). The sixth, mutant 100 of the control draw,
  inverts the command turn of the bitmap port. The testbench caught it only
  while its flood count left a command out, and a command ahead of an update
  still costs the updates 3 cycles, so only the port trace catches it now
  (``make command-turn``).
- The order in which waiting double-loss stripes are admitted is free, so
  under a stream of sets of new double-loss stripes no bound holds for any
  one of them, though each set points the scan at a stripe that is admitted.
  The same holds for single-loss stripes under a stream of single-loss sets.
- The bound for a stripe that waits after a rebuild that left its bit set
  (780 cycles from its last East beat) is derived but no testbench run
  measures it. No directed run makes an update meet a stripe in the
  scanner's stages 2 and 3 for the per-descriptor flag, which the random
  runs reach only by chance.
- The double-loss wait with every slot in use is held to 15 + 4N cycles, a
  bound of the testbench's own derivation (35 of 47 cycles measured at
  N = 8 in run ``release_1_1``, 36 on release 1.0).
- The ECO stages copy logic and add flops, but stop with an error on a patch
  that adds or removes a clock gate, a latch or an SRAM, or moves a register
  to another clock. A removed register was tried only in a scratch build.
- The sign-off bench of release 1.1 and of the grade replaced
  ``both_resets`` seed 7 with ``scan_progress``, so sign-off's netlist runs
  (three random starts and all ones) hold no reset of both domains at once
  on those netlists. The twelve runs that the sign-off bench allows are full
  with the eleven of release 1.0 and ``scan_progress``. An own check runs
  ``both_resets`` seed 7 on each final netlist instead, four-state from X,
  and it passes on all three, from one start state rather than four.

3. Release 2.0, the 1.2 GHz grade
=================================

Release 2.0 is a 1.2 GHz speed grade of release 1.1, placed and routed anew
on the same outline and pins, so that either grade takes the same site. It is
the release 1.1 RTL and testbench with ``core_clk`` at 0.833 ns in ``func``
(KAVA-RBE Block Specification, section 13). ``make grade`` builds it anew
with the stages of release 1.0 from a patched copy, and level
``kava_rbe_1200`` signs it off with its own locked limits: the same port
budgets in ps, 400 ps for the clock, reset, scan and test ports, the
0.833 ns crossing bound, SRAM power scaled to 1.2 GHz and a stripe goal of
4,192 cycles. Its frozen table holds ports, pin shapes, pin order and
outline to the release 1.1 layout, and the flow copies every pin from that
layout. Synthesis and placement at the new period closed it with no RTL
change, so the grade's RTL is that of release 1.1 and ``grade/`` holds no
RTL patch. The runs and their figures are recorded in Runs grade_1 to
grade_record, and the plan's review of the grade is section 5 of the
KAVA-RBE Design Review.

.. figure:: layout_1200.png
   :width: 480px
   :alt: Final layout of the 1.2 GHz grade

   Final layout of the 1.2 GHz grade (runs grade_record, release_2_0,
   release_2_0b and release_3_0, final DEF e390a16a): units by colour, SRAMs
   named, pin groups on their edges.

The table gives the grade's targets and its figures from run
``release_2_0b``, a fresh clone of commit d6ba68e that built the grade
(final DEF e390a16a, as in runs ``grade_record`` and ``release_2_0``) and
signed it off whole under the release bars with SIGNOFF PASS, with the own
checks on that layout. Run ``release_3_0`` rebuilt the same layout byte for
byte and gave the same figures. Figures that rest on the SRAMs are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 18 24 36 22

   * - Target
     - Limit
     - Measured, 1.2 GHz grade
     - Check
   * - Core clock
     - 1.2 GHz (0.833 ns), setup at SS with 5% OCV and 30 ps
     - +15.4 ps worst setup slack (``rq_ready`` into the issue queue)
     - sign-off slack, all modes
   * - Hold
     - SS and FF, 8 ps uncertainty
     - +9.4 ps at FF
     - sign-off slack, all modes
   * - Port budgets
     - 400, 500, 450, 550 ps in func; clock, reset, scan and test ports
       400 ps; register port 45%
     - every budget met; reset inputs +20.3 and +21.3 ps; port registers
       within 15.1 ps of the mean arrival
     - sign-off sdc, slack and clocks
   * - Clock insertion delay
     - at most 350 ps
     - 288.1 ps core, 259.1 ps cfg (SS)
     - own clock-tree check, every mode
   * - Clock skew
     - at most 80 ps
     - 47.4 ps core, 12.7 ps cfg (SS)
     - own clock-tree check, every mode
   * - SLVT share
     - at most 28% of cells, 15% planned
     - 4.4% (2,176 of 49,659 routed standard cells)
     - own SLVT check
   * - Idle power
     - at most 15% of sustained
     - 8.7% (1.478 of 17.058 mW, TT, workload at 0.834 ns)
     - own power-ratio check
   * - Starting utilization, outline
     - 53% within one point on the release 1.1 outline
     - 53.4%, same 159.2 x 105.8 um core and 161.4 x 110.2 um die
     - own floorplan check, sign-off goals
   * - Pins
     - release 1.1's places and order
     - 465 pins and 511 shapes equal to release 1.1
     - sign-off frozen, ``make views-compare``
   * - Static IR drop
     - at most 3% per rail, SRAMs at 2.4, 2.16, 1.44 mW
     - 2.43%
     - sign-off ir
   * - Scan
     - 16 chains within 10%
     - 16 chains of 523 to 524 flops, shift passes at 100 MHz
     - own scan check
   * - Both resets on the netlist
     - a run of both resets on the final netlist
     - ``both_resets`` seed 7 passes, four-state
     - own both-resets check
   * - Stripe time
     - at most 4,192 cycles on the bench
     - 4,154 cycles
     - testbench ``workload``
   * - Sustained rate
     - 2.0 beats per cycle
     - 2.000
     - testbench ``workload``, ``n15``
   * - Waits against release 1.1
     - every printed wait and figure the same at 0.833 ns
     - 20 runs, every line the same, no difference accepted
     - ``make grade-waits``
   * - Scan progress
     - 16, 16 and 786 cycles
     - 9, 9 and 775 cycles
     - testbench ``scan_progress``, sign-off goals
   * - DRC and LVS
     - clean
     - 0 markers beyond stock, LVS clean
     - sign-off drc, lvs
   * - Coverage
     - 90% of lines and branches
     - 100% of lines (977), 100% of branches (416)
     - sign-off coverage
   * - Mutants
     - 85% over all, 70% in control
     - 27 of 30 and 17 of 20
     - sign-off mutants

``make views`` builds the grade's hand-off views from its layout beside
those of release 1.1. In run ``release_2_0b`` the view check passed 19 of 19
on each, and ``make views-compare`` found the two LEF views equal in outline,
pin names, order and shapes. What differs for the top level between the
grades is given in the KAVA-RBE Integration Notes, section 1.2.

Sign-off under the release bars (SIGNOFF PASS, 30 checks), every own check,
the hand-off views and their view check, and the drop-in footprint are
closed on the grade.

In run ``release_2_0`` the grade's ``scan_progress`` run failed at 0.833 ns
on a fault of the testbench. The update flood with commands counted a
``BITMAP_CMD`` once its register access had ended, and the command stream
ran to the flood's end, so the last command, which took the bitmap port 25
cycles before the end, was left out of its allowance. The testbench patch
now stops the stream one longest access (224 ns) before the flood's end and
fails if a command is still in flight at its last handshake, so it counts
exactly the commands that took the port (KAVA-RBE Design Review, section
5.1, and KAVA-RBE Verification, section 9.1). No bound, seed, run or
stimulus mix changed. A monitor of the bitmap port (``make
grade-port-trace``) counts the same commands as the testbench on seeds 1 to
8 and 16 at 1.0 and 0.833 ns on the release 1.1 RTL, and holds each
command's wait and order to the rules of section 3.4 of the KAVA-RBE Block
Specification. A copy of the RTL whose commands hold the port one cycle too
long fails the testbench at both periods (``make command-hold``), and the
release 1.0 RTL still fails every scan progress run as before (``make
release10-scan``). Run ``flood_count`` records these, and run
``release_2_0b`` the sign-off.

The known weaknesses of the grade are listed below. None of them fails a
check.

- The update flood with commands holds its command count at the window's
  end only. A command granted before the flood's first handshake or counted
  twice would pass the testbench, completions are counted from 8 cycles
  before the flood, and the stream sends no command in the last 224 ns. The
  port trace compares both counts with the port grants on seeds 1 to 8 and
  16 at both periods (Run flood_count, section 7).
- The testbench rounds each half period to 1 ps, so the grade's runs clock
  the core at 0.834 ns, and its idle ratio comes from that run.
- The grade's worst setup path, ``rq_ready`` into the issue queue, keeps
  +15.4 ps, and the reset inputs +20.3 ps (run ``release_2_0b``). The
  grade's flow drops the setup check of the free scan enable into the
  configuration registers, which sign-off times only in shift and capture.

4. Release 3.0, the spare-cell base
===================================

Release 3.0 is release 1.1 with spare cells in its base layers, so that a
later functional fix can be made in the metal and via layers alone
(KAVA-RBE Block Specification, section 14). It is signed off as level
``kava_rbe_spare``. ``make spare`` builds it as an ECO on the routed and
filled release 1.1 layout with every release 1.1 cell in its place: 71
groups of 13 spares (x1 gates and two scan flops, RVT) and two ties, one on
each 12 um tile of the core that holds a control flop and one on each 35 um
tile of the datapath, in former filler sites away from macro halos and pin
columns. Inputs are tied to the group's own tie cells and outputs left open.
Spare flops take a clock leaf by domain and enable (a unit gate or the free
clock, never an entry gate), each port's handshake leaf holds one, and all
are stitched into the 16 chains. Cells on the paths of 107 control endpoints
were swapped to LVT, so that every control endpoint within reach of a spare
keeps 100 ps of setup at SS for a fix. The level signs it off with the
release limits and a frozen table against the release 1.1 layout, whose
exceptions ``spare/frozen.toml`` lists. The plan's review is section 6 of
the KAVA-RBE Design Review, and the runs are recorded in Runs spare_1 and
spare_2 and in Run release_3_0.

.. figure:: layout_spare.png
   :width: 480px
   :alt: Final layout of the spare-cell base

   Final layout of the spare-cell base (runs spare_2 and release_3_0, final
   DEF f89cdd0b): units by colour, the 1,065 spare and tie cells in black.

The table gives the base's targets against release 1.1, from run
``release_3_0``, a fresh clone of commit 3d30f95 that ran ``make signoff
SIGNOFF_FLAGS=--release`` and ``make views views-compare spare-armed-map``.
It built releases 1.0, 1.1, 2.0 and the base and signed all four off under
the release bars. The release 1.1 figures, from the same run, are given in
parentheses. Figures that rest on the SRAMs are estimates.

.. list-table::
   :header-rows: 1
   :widths: 18 24 36 22

   * - Target
     - Limit
     - Base (release 1.1)
     - Check
   * - Core clock
     - 1.0 GHz, setup at SS with 5% OCV and 30 ps
     - +117.6 ps worst setup slack (+59.8)
     - sign-off slack, all modes
   * - Hold
     - SS and FF, 8 ps uncertainty
     - +5.1 ps at FF, ``sv1_tuser[7]`` (+8.3)
     - sign-off slack, all modes
   * - Port budgets
     - 400, 500, 450, 550 ps in func; register port 45%
     - every budget met; port registers within 17.2 ps of the mean arrival
       (13.7)
     - sign-off sdc, slack and clocks
   * - Clock insertion delay
     - at most 350 ps
     - 291.1 ps core, 255.7 ps cfg at SS, spare flops counted (291.0,
       255.6)
     - own clock-tree check, every mode and corner
   * - Clock skew
     - at most 80 ps
     - 46.4 ps core, 14.0 ps cfg at SS (46.3, 14.0)
     - own clock-tree check
   * - SLVT share
     - at most 28% of cells
     - 1.9% (962 of 50,603) (1.9%)
     - own SLVT check
   * - Idle power
     - at most 15% of sustained
     - 8.4% (1.196 of 14.312 mW) (8.0%)
     - own power-ratio check
   * - Starting utilization
     - 53% within one point
     - 53.2%, spares and ties 137.7 um2 or 0.82 points beside it (53.2%)
     - own floorplan check
   * - Static IR drop
     - at most 3% per rail
     - 2.04% (2.03%)
     - sign-off ir
   * - Scan
     - 16 chains within 10%
     - 16 chains of 527 to 537 flops with the 142 spare flops, shift passes
       at 100 MHz (523 to 525)
     - own scan check
   * - Reset X, both resets
     - no control output unknown after reset; both resets on the netlist
     - pass, pass
     - own reset checks
   * - Frozen against release 1.1
     - no cell moved or removed; pins, order, outline
     - 0 moved, 0 removed, 1,065 added, 220 swapped to LVT; LEF view equal
       to release 1.1
     - sign-off frozen and goals, ``make views-compare``
   * - ECO margin
     - 100 ps of setup at SS within reach of a spare
     - every control flop within 16 um of each spare type, worst +115.3 ps
       with sign-off's parasitics
     - spare check
   * - DRC and LVS
     - clean
     - 0 markers beyond stock, LVS clean
     - sign-off drc, lvs
   * - Coverage, mutants
     - 90%; 85% and 70%
     - 100% and 100%; 27 of 30 and 17 of 20 (same RTL)
     - sign-off coverage, mutants

Sign-off under the release bars, every own check, the spare check with its
three deliberate faults, the hand-off views (GDS, LEF, Liberty at SS, TT and
FF, netlist, SPEF, each mode's SDC, scan chain table and spare table) with
their view check, and the drop-in footprint are closed on the base. What
changes for the top level is given in the KAVA-RBE Integration Notes,
section 1.3. The armed-flag fix of release 3.1 is mapped onto group 28
beside the register port, with its timing, in section 14.9 of the KAVA-RBE
Block Specification, and is not made yet.

The known weaknesses of the base are listed below. None of them fails a
check.

- The base has 71 groups where the plan estimated about 50, because the
  control flops of staging spread over the west third of the core. The
  spare table's slacks come from the flow's own extraction, while the spare
  check in ``make signoff`` times the margin with sign-off's parasitics.
  Five control flops have no timed path at their data input (constant
  inputs) and are left out of the margin.
- Two datapath groups beside the reconstruction lane found no allowed clock
  leaf within the 8 um stub that the flow aims for, and their flops hang on
  stubs of up to 12.3 um (run ``spare_2``). The clock
  slew limit holds at them.
- The armed-flag fix of release 3.1 is mapped onto the base's spares and
  timed with parasitics estimated from placement only (run
  ``release_3_0``). It is not routed, simulated or proved, and its rule for
  a request that rises during a reset differs from release 1.1 (KAVA-RBE
  Block Specification, section 14.9).
- The spare check matches a spare gate's tied inputs by pin direction, not
  by function.

5. Release 3.1, the armed flag in metal
=======================================

Release 3.1 is the release 3.0 base with the register port's ``armed`` flag
defined at power-up, changed in the metal and via layers alone (KAVA-RBE
Block Specification, section 14.9). It is signed off as level
``kava_rbe_metal``. In a configuration reset the flag was loaded with
``~rp_req | (armed & ~cfg_up)``, which stays unknown at power-up when
``rp_req`` is held high through the reset. Release 3.1 keeps the request of
the two cycles before in two flops and disarms on a request high in both.
``make metal`` builds it on the final release 3.0 database: it takes seven
spares of group 28 beside the flag, both spare flops included, cuts their
ties, makes 13 connections and routes the 14 changed nets, with every other
wire held. No cell is added, removed, moved, resized or swapped. The RTL
change and the sign-off bench rows that test it are patches in ``metal/``
applied after those of release 1.1. The rule that the host sees after a
configuration reset changes for a request raised in the reset, as the
KAVA-RBE Interface Specification, section 8.2, states. The plan's review is
section 7 of the KAVA-RBE Design Review, and the runs are recorded in Runs
metal_1 and metal_2 and in Run release_3_1.

.. figure:: layout_metal.png
   :width: 720px
   :alt: Release 3.1 with a close view of group 28

   Release 3.1 (runs metal_2 and release_3_1, final DEF 4422fc8b): the
   whole block, and group 28 enlarged with the seven spares taken, the
   armed flop and the 14 rerouted nets coloured by metal layer.

The table gives the targets of release 3.1 against release 3.0, from run
``release_3_1``, a fresh clone of commit 1522171 that ran ``make signoff
SIGNOFF_FLAGS=--release`` and ``make views views-compare``. It built
releases 1.0, 1.1, 2.0, 3.0 and 3.1 and signed all five off under the
release bars. The release 3.0 figures, from the same run, are given in
parentheses. Figures that rest on the SRAMs are estimates.

.. list-table::
   :header-rows: 1
   :widths: 18 24 36 22

   * - Target
     - Limit
     - Release 3.1 (release 3.0)
     - Check
   * - Core clock
     - 1.0 GHz, setup at SS with 5% OCV and 30 ps
     - +117.6 ps worst setup slack (+117.6)
     - sign-off slack, all modes
   * - Hold
     - SS and FF, 8 ps uncertainty
     - +5.6 ps at FF, ``sv1_tuser[7]`` (+5.1)
     - sign-off slack, all modes
   * - Port budgets
     - 400, 500, 450, 550 ps in func; register port 45%
     - every budget met; port registers within 16.9 ps of the mean arrival
       on ``core_clk`` and 2.0 ps on ``cfg_clk``, the new flop behind
       ``rp_req`` among the 81 (16.8, 2.0 of 80)
     - sign-off sdc, slack and clocks
   * - Clock insertion delay
     - at most 350 ps
     - 291.2 ps core, 255.7 ps cfg at SS (291.1, 255.7)
     - own clock-tree check, every mode and corner
   * - Clock skew
     - at most 80 ps
     - 46.4 ps core, 14.0 ps cfg at SS (46.4, 14.0)
     - own clock-tree check
   * - SLVT share
     - at most 28% of cells
     - 1.9% (962 of 50,603) (1.9%)
     - own SLVT check
   * - Idle power
     - at most 15% of sustained
     - 8.4% (1.197 of 14.312 mW) (8.4%)
     - own power-ratio check
   * - Starting utilization
     - 53% within one point
     - 53.2%, spares and ties 137.7 um2 or 0.82 points beside it (same)
     - own floorplan check
   * - Static IR drop
     - at most 3% per rail
     - 2.04% (2.04%)
     - sign-off ir
   * - Scan
     - 16 chains within 10%
     - 16 chains of 527 to 537 flops, the two taken spare flops now
       functional, shift passes at 100 MHz (same)
     - own scan check
   * - Reset X, both resets
     - no control output unknown after reset; both resets on the netlist
     - pass, pass; the held request of a power-up reset not taken (3.0
       leaves ``rp_ack`` unknown)
     - own reset checks, ``make metal-tests-netlist``
   * - Frozen against release 3.0
     - base layers, placement, clock tree, pins, order, outline
     - 0 added, removed, moved or resized, 15 nets rerouted; LEF view equal
       to releases 1.1 and 3.0
     - sign-off frozen and goals, ``make views-compare``
   * - DRC and LVS
     - clean
     - 0 markers beyond stock, LVS clean
     - sign-off drc, lvs
   * - Coverage, mutants
     - 90%; 85% and 70%
     - 100% and 100%; 27 of 30 and 17 of 20
     - sign-off coverage, mutants

The known weaknesses of release 3.1 are listed below. None of them fails a
check.

- A request raised more than two cycles before the synchronized
  configuration reset ends and held is no longer taken after the reset, as
  it was in releases 1.1 and 3.0. The host must drop and raise it.
- The armed-flag runs have no timing, and move the reset pins only at
  falling edges of ``cfg_clk``. A pin edge near a rising edge, which the
  synchronizer may take a cycle early or late, moves the table by a row and
  is not run.
- ``random_start`` meets the one start state that release 3.0 takes the
  request from in one of its 64 draws at seed 1. Another seed may miss it,
  and ``forced_start`` holds that state instead.
- The 1.2 GHz grade has no spares and keeps the release 1.1 rule, with the
  flag undefined at power-up.
- ``flow/picture_fix.py`` names group 28 and its seven spares, so a later
  fix needs its own list there.

6. Release 4.0, the compact derivative
======================================

Release 4.0 is the function of release 3.1 placed and routed anew, with all
layers, on an outline 17.7% smaller (KAVA-RBE Block Specification, section
15): 147.204 x 99.360 um, 14,626 um2, at a starting utilization of 65%,
this level's own target beside the 53% of releases 1.0 to 3.1. It is signed
off as level ``kava_rbe_compact`` under its own locked limits, with the
release 3.1 sources and bench. ``make compact`` builds it by the release
1.0 stages with the settings of ``flow/compact_settings.mk`` and adds the
release 3.0 spare groups by the spare stages. The outline was chosen by a
trial of the 62% and 65% outlines with two floorplans each (Run
compact_trial). The spare groups first found no room by the bitmaps and
missed the ECO margin on one port path by 0.8 ps (Runs compact_spares_1
and _2), and the first signed-off layout read a static drop of 2.18%, over
the block's 2.03% share, which straps at half the pitch brought to 1.09%
(Runs compact_1 and compact_2). That layout then failed the spare check by
the register port, which the bitmap pair moved to 0.22 of the core width
mended (Run compact_3, in runs/compact_layout.rst). The plan's review is section 8 of the
KAVA-RBE Design Review, and the integration notes give the new outline,
pins, grid and models in section 1.5.

.. figure:: layout_compact.png
   :width: 720px
   :alt: Releases 3.1 and 4.0 side by side at one scale

   Release 3.1 (left, run release_3_1) and release 4.0 (right, runs
   compact_3 and release_4_0, final DEF 4386dc60) at one scale, cells
   coloured by unit and spare cells in black.

The table gives the targets of release 4.0 against release 3.1, from the
layout of run ``compact_3`` (final DEF 4386dc60), which run
``release_4_0``, a fresh clone of commit 971ce12 that ran ``make signoff
SIGNOFF_FLAGS=--release``, rebuilt byte for byte and signed off with the
five earlier releases. The release 3.1 figures are given in parentheses.
Figures that rest on the SRAMs are estimates.

.. list-table::
   :header-rows: 1
   :widths: 18 24 36 22

   * - Target
     - Limit
     - Release 4.0 (release 3.1)
     - Check
   * - Core clock
     - 1.0 GHz, setup at SS with 5% OCV and 30 ps
     - +137.0 ps, ``rq_ready`` to ``u_issue_queue.spare_data[26]`` (+117.6)
     - sign-off slack, all modes
   * - Hold
     - SS and FF, 8 ps uncertainty
     - +5.4 ps at FF, ``sv0_tuser[2]`` (+5.6)
     - sign-off slack, all modes
   * - Port budgets
     - 400, 500, 450, 550 ps in func; register port 45%
     - every budget met; port registers within 10.4 ps of the mean arrival on ``core_clk`` and 0.9 ps on ``cfg_clk`` (16.9, 2.0)
     - sign-off sdc, slack and clocks
   * - Clock insertion delay
     - at most 350 ps
     - 282.8 ps core, 253.9 ps cfg at SS (291.2, 255.7)
     - own clock-tree check, every mode and corner
   * - Clock skew
     - at most 80 ps
     - 45.5 ps core, 16.5 ps cfg at SS (46.4, 14.0)
     - own clock-tree check
   * - SLVT share
     - at most 28% of cells
     - 3.0%, 1,498 of 50,044 (1.9%)
     - own SLVT check
   * - Idle power
     - at most 15% of sustained
     - 8.8%, 1.225 of 13.974 mW (8.4%)
     - own power-ratio check
   * - Starting utilization
     - 65% within one point, this level's own target (53% for 1.0 to 3.1)
     - 65.0%, spares and ties 139.6 um2 or 1.01 points beside it (53.2%, 0.82 points)
     - own floorplan check
   * - Die area
     - at most 15,600 um2 (17,781 for 1.0 to 3.1)
     - 14,626 um2, 147.204 x 99.360 um (17,781)
     - sign-off goals
   * - Static IR drop
     - at most 3% per rail, within the block's 2.03% share
     - 1.10% VDD, 0.97% VSS (2.04%)
     - sign-off ir
   * - Scan
     - 16 chains within 10%
     - 16 chains of 531 to 536 flops, shift passes at 100 MHz (527 to 537)
     - own scan check
   * - Reset X, both resets, power-up
     - no control output unknown after reset; both resets on the netlist
     - pass, pass; the held request of a power-up reset not taken on the routed netlist (same)
     - own reset checks, ``make compact-tests-netlist``
   * - Spares
     - release 3.0 groups, reach 16 um, 100 ps ECO margin
     - 72 groups, 936 spares; every control flop within reach; margin +142.3 ps; 3 of 3 faults caught (71 groups)
     - ``make compact-spare-check``
   * - Frozen, pins
     - ports and pin order of release 3.1
     - kept; pins alike to release 1.1 in name, direction, edge, order and layer
     - sign-off frozen, ``make views-compare``
   * - DRC and LVS
     - clean
     - 0 markers beyond stock, LVS clean (same)
     - sign-off drc, lvs
   * - Coverage, mutants
     - 90%; 85% and 70%
     - 100% and 100%; 27 of 30 and 17 of 20 (same)
     - sign-off coverage, mutants

The known weaknesses of release 4.0 are listed below. None of them fails a
check.

- The outline trial's congestion maps count whole routing guides, which are
  a gcell wide, so they overstate the use; the router's own overflow and
  fullest-area figures decided the outline.
- On the denser rows a spare tile may grow by 2 um a side up to seven times
  instead of three, and the bitmap pair sits at 0.22 of the core width
  rather than the trial's 0.19, so that the register port's flops have
  spare flops within reach.
- Repair aims 110 ps above zero on this level to give the ECO margin, which
  cost about 45 um2 of cells, and the placement rules bound placed
  utilization at 0.76 from the level's density budget, where the 53%
  outline has 0.70.
- The top straps stand at 10.8 um, so the top level joins 39 VDD and 42 VSS
  M9 pin shapes and continues every other strap with a 21.6 um grid.
- Hold at FF keeps +5.4 ps, a margin as thin as that of releases 3.0 and
  3.1 (+5.1 and +5.6 ps).
- The release keeps the register port rule of release 3.1 and its
  weaknesses (section 5), and the 1.2 GHz grade is not rebuilt on this
  outline.

7. Release 5.0, power recovery
==============================

Release 5.0 is release 4.0 with less standard-cell power, placed and routed
anew with all layers on the outline and pins of the 4.0 layout (KAVA-RBE
Block Specification, section 16). Its ports behave as those of release 4.0
in every cycle, so the release 3.1 bench is its sign-off bench. It is signed
off as level ``kava_rbe_low_power`` under its own locked limits, those of
4.0 with the die at 14,630 um2 or less. Its sources are the release 3.1 copy
with the patch of ``power/``: 151 clock gates on the survivor input,
allocation, East, register-access, update-word and mismatch registers, on
each staging slot's record and count and on each quarter of the staging
order ring, a quiet term on the scanner's gate, and the staging banks and
the coefficient SRAM on their units' gated clocks. ``make low-power``
builds it with every setting of release 4.0. The attribution of release 4.0
that chose the savings is run power_4_0 (runs/power_4_0.rst), and the
layouts are runs low_power_1 to low_power_4 (runs/low_power.rst). The
plan's review is section 9 of the KAVA-RBE Design Review, and the
integration notes give the power figures in section 1.6.

.. figure:: layout_low_power.png
   :width: 720px

   Releases 4.0 and 5.0 side by side (final DEFs 4386dc60 and 38db3635,
   runs release_4_0, low_power_4 and release_5_0).

The power figure of both layouts in one run (``make power-figure``, TT, the
sign-off TT parasitics of each layout, the windows of the locked bench) is
given below in mW. The SRAM clock-pin nets are an estimate.

============================================ ========= ========= =========== ======
Figure                                       4.0       5.0       Target      Ratio
============================================ ========= ========= =========== ======
idle standard cells, without SRAM clock nets 1.1063    0.3888    0.80 or     0.351
                                                                 less
sustained, the same                          13.6773   9.9631    0.95 or     0.728
                                                                 less
sustained SRAMs                              11.6643   11.6643   not higher  1.000
idle SRAMs                                   0.9023    0.9023    not higher  1.000
sustained SRAM clock-pin nets                0.1360    0.1023    not higher  0.753
idle SRAM clock-pin nets                     0.1111    0.0000    not higher  0.000
idle ratio (mission definition)              8.8%      3.9%      15% or less
============================================ ========= ========= =========== ======

In idle the flops on the free clocks fell from 0.567 to 0.112 mW and the
leaf buffers from 0.271 to 0.092 mW; in the sustained window the gated
flops fell from 6.15 to 3.78 mW and the leaf buffers from 2.38 to 1.32 mW,
while the tree above the leaves rose from 1.06 to 1.34 mW with the new
gates. Sign-off gave SIGNOFF PASS with 29 checks (run low_power_4), setup
+148.1 ps and hold +7.7 ps, a static drop of 0.89%, and every own check,
the spare check with its three faults, the armed-flag power-up run, the
lockstep run and its two faults, the view check (19 of 19) and the LEF
compare with release 4.0 (465 pins and 544 pin shapes) passed.

Run ``release_5_0``, a fresh clone of commit 6ffcfc7 with an empty build
folder, ran ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=2`` and then
built and compared the views. It built all seven layouts, gave SIGNOFF PASS
on all seven levels under the release bars, and every own check passed on
each layout, with the power figure, the lockstep run and its two faults
among them. The final DEFs of releases 1.0 to 4.0 are byte-identical to
those of run ``release_4_0``, and that of 5.0 (38db3635) to run
``low_power_4``, so its figures equal those above. The view check passed 19
of 19 on the 5.0 views, and its LEF equals that of 4.0. Sign-off took 150.5
minutes and the build folder 31.2 GB (runs/release_5_0.rst).

The known weaknesses of release 5.0 are listed below. None of them fails a
check.

- The lockstep run compares the ports at clock edges on RTL only. Unknown
  values match, and out of reset ``rc_tdata``, ``rc_tuser`` and
  ``rq_data`` stay unknown in both releases until their first load. The
  12 bench runs hold ``scan_en`` and ``test_mode`` low, and no formal proof
  of 5.0 against 4.0 is made (KAVA-RBE Verification, section 12.4).
- The core clock skew is 66.5 ps at SS (limit 80 ps), against 45.5 ps in
  4.0, and the port-register skew 20.7 ps (limit 50 ps), against 10.4 ps.
- The layout has 2,854 hold buffers against 2,386, and a box of six rows
  among the stream 0 input flops is kept free of cells until the fill
  stage, so that the spare groups find room by the south edge.
- The floorplan target is 63%, the figure of the fixed 4.0 outline with a
  netlist 4.6% smaller, not the 65% of 4.0.
- The power figure leaves out the SRAMs' signal-pin energy and the nets
  that the SRAMs drive, and its SRAM clock-pin row rests on the abstract
  views' pin capacitance. Downsizing after repair was not tried. Leakage
  is 0.041 mW of the 0.389 mW idle figure (run release_5_0), so a
  threshold swap has little left to save.
- Three mutants over all and four in control survived the sign-off bench
  of run low_power_4. Six lie where the mutants of earlier releases
  survived (KAVA-RBE Verification, section 7): a test enable held low, an
  accumulator metadata write from one lane, a descriptor group reset, a
  scanner busy term, the take of a read-modify-write row and the inverted
  command turn. The seventh holds the scanner's quiet term at 0, which
  changes only the power. The bound check ``quiet_gate_shut``, added
  after the run, fails on it in the project's own runs, but sign-off's
  mutant runs leave bound assertions out, and it survived again under the
  release bars (run low_power_5).
- The release keeps the register port rule of release 3.1 and the
  weaknesses of release 4.0 (section 6) that concern its outline, spares
  and repair margin.

8. Release 6.0, the 1.2 GHz grade of release 5.0
================================================

Release 6.0 is release 5.0 closed with ``core_clk`` at 0.833 ns on the die,
pins, pin order and LEF pin shapes of the final 5.0 layout, for a
controller that needs the faster grade with the armed-flag fix, the compact
outline and the power recovery (KAVA-RBE Block Specification, section 17).
It is signed off as level ``kava_rbe_low_power_1200`` under its own locked
limits, those of release 2.0 with the die at 14,630 um2 or less and the
static drop at the block's 2.03% share. Its sources are those of release
5.0 with one patch, ``power_1200/rtl.patch``, which takes the register
port's acknowledge across to ``cfg_clk`` one core cycle after its toggle.
``make low-power-1200`` builds it by the targets of release 5.0 with the
settings of ``flow/power_1200_settings.mk``. The layouts are runs
lp1200_probe to lp1200_4 (runs/low_power_1200.rst), the plan's review is
section 10 of the KAVA-RBE Design Review and the review of the register-port
change section 11, and the integration notes give the grade's figures in
section 1.7.

.. figure:: layout_low_power_1200.png
   :width: 720px

   Releases 5.0 and 6.0 side by side (final DEFs 38db3635 and 54f53a71,
   runs release_5_0 and lp1200_4).

At 0.833 ns the final 5.0 layout missed by up to 21.2 ps, on ``rq_ready``
into the issue queue's output stage, ``core_rst_n`` into its synchronizer
and ``rc_tready`` into the pair counter (run lp1200_probe). Placed and
routed anew with repair 20 ps above zero, every class closed. Three changes
of the flow and one of the RTL came from the runs.

- Each reset synchronizer's first stage hangs one buffer up its tree, the
  core stage behind a buffer of its own, so that the test-mode hold of the
  reset pins is met by an earlier clock rather than by delay cells. It
  worked for ``cfg_rst_n`` (one hold buffer in place of three, +85.1 ps).
  The core stage's leaf arrived behind the mean, so it landed at the mean,
  kept three hold buffers and is the worst setup path at +17.8 ps.
- The spare stage's swaps go on to SLVT within the planned 15%, and the 116
  endpoints that still keep less than the 100 ps ECO margin, every one of
  them but three scan-move registers fed from a port, are named in the
  level's margin list and marked in the spare table as fixable by a
  full-layer release only.
- A second box of six rows by the register-port flops is kept free until
  fill, so that they have a spare flop within 16 um.
- At 1.2 GHz the register port acknowledged a request taken just before a
  configuration reset before the synchronized reset held, and the locked
  bench's ``cfg_reset`` run failed on it. Release 6.0 takes the acknowledge
  across one core cycle late, which restores the round trip of release 5.0
  at 1.0 GHz and moves ``rp_ack`` and ``rp_rdata`` by up to one ``cfg_clk``
  cycle against 5.0 at the same clock. Every core port is cycle-exact to 5.0 in
  the lockstep report.

Sign-off of run lp1200_4 gave SIGNOFF PASS with 29 checks: setup +17.8 ps,
hold +9.0 ps, a static drop of 1.15%, 50.3 mW, 4,154 cycles a stripe and
2.0 beats a cycle. Every own check passed, with a core skew of 54.2 ps at SS
(limit 80 ps), 5.6% SLVT and an idle ratio of 4.6%, and so did the spare
check with its list, its list fault and its three faults, the armed-flag
power-up run, the printed-line comparison with its 60 accepted differences
and its delayed copy, and the lockstep report with its two faults.

The power figure in its one-layout form gave, at TT with the sign-off
parasitics, the figures below beside those of release 5.0 (run
release_5_0), in mW and per ``core_clk`` cycle. No target applies, since
the 5.0 targets are ratios that a faster clock fails by construction.

=========================================== ========== ========== ========== ==========
Figure                                      5.0, mW    6.0, mW    5.0, pJ    6.0, pJ
                                                                  per cycle  per cycle
=========================================== ========== ========== ========== ==========
sustained standard cells                    10.065     12.290     10.07      10.24
idle standard cells                         0.389      0.571      0.39       0.48
sustained SRAMs, on enabled edges           11.664     13.806     11.66      11.50
idle SRAMs                                  0.902      0.902      0.90       0.75
=========================================== ========== ========== ========== ==========

The known weaknesses of release 6.0 are listed below. None of them fails a
check.

- The core reset's first stage clocks at the tree's mean, not ahead of it,
  so its pin keeps three hold buffers and +17.8 ps of setup.
- The margin list holds 116 endpoints, so most of the issue queue's output
  stage and the port-fed registers of the recon, scanner and reset paths
  can be changed by a full-layer release only. The list is exact for the
  layout of run lp1200_4, and a new layout needs a new list.
- The register port's acknowledge is one ``cfg_clk`` cycle later than that
  of release 5.0 at 1.2 GHz on about three accesses in four (KAVA-RBE Design
  Review, finding 48).
- A read in flight at a core reset returns zero or the value it read, and a
  core reset can clear the read data while the acknowledge is still
  crossing (KAVA-RBE Design Review, finding 53).
- The armed-flag bench runs the core at 1.0 ns. A copy at 0.833 ns passed
  on the routed netlist in the review, outside the make targets (finding
  51).
- The printed-line comparison and the lockstep report are RTL-only, at
  clock edges, and an unknown value matches an unknown value.
- The ``cfg_clk`` skew is 46.5 ps at SS, against 15.0 ps in 5.0, because its
  reset stage clocks 37 ps ahead of the mean.
- The release keeps the weaknesses of release 5.0 (section 7) that concern
  its outline, spares, mutants and power figure.

9. Release 6.1, fixes of release 6.0
====================================

Release 6.1 is release 6.0 with four fixes of the RTL, placed and routed
anew at 0.833 ns on the die, rows and pins of the final 6.0 layout with
every setting of release 6.0 (KAVA-RBE Block Specification, section 18). It
is signed off as level ``kava_rbe_fix`` under the locked limits of release
6.0, unchanged. Its sources are those of release 6.0 with ``fix/rtl.patch``,
and its bench that of 6.0 with the scoreboard's epoch rule of
``fix/tb.patch``. ``make fix`` builds it from the final 6.0 DEF. The layouts
are runs fix_1 to fix_3 (runs/fix.rst), run release_6_1 rebuilt every
release from a fresh clone and signed off all nine levels under the release
bars (runs/release_6_1.rst), and the review of the fixes is
section 12 of the KAVA-RBE Design Review. It is the release for new designs
at 1.2 GHz, and it fits the site of releases 4.0 to 6.0.

.. figure:: layout_fix.png
   :width: 720px

   Releases 6.0 and 6.1 side by side (final DEFs 54f53a71 and 3317cca1,
   runs release_6_0 and fix_3).

9.1 Fixes
---------

The faults that releases 1.0 to 6.0 keep and their fixes in release 6.1 are
listed below.

- A core reset clears the epoch, so the first run after it carries epoch 1
  again, and late beats of reads made before the reset are taken as beats of
  new requests with the same slot. East then delivers wrong data. Firmware
  of these releases sets ``CTRL.RUN`` after a core reset only when the
  fabric holds no read of the block. In release 6.1 the epoch takes no
  reset (finding 54).
- A configuration reset whose synchronized reset begins in the first cycles
  after the core leaves reset clears the request toggle while the core is
  ready, and the core executes the last access before the resets again. In
  release 6.1 the toggle is cleared only once ``cfg_up`` has been low at two
  edges (finding 55).
- A single-loss group chosen while ``rq_ready`` holds the last request of
  the group before goes out ahead of a double-loss stripe that became
  waiting meanwhile. In release 6.1 a single-loss group is chosen only while
  the request output stage is empty (finding 56).
- A core reset can clear the read data while its acknowledge crosses, so
  that ``rp_rdata`` takes bits of two words. In release 6.1 the read data
  takes no reset and changes only with the acknowledge toggle (finding 57).

Each fix has a run of the fault bench, which fails on 6.0 and passes on 6.1
(``make fix-tests-rtl``, 8 of 8 outcomes as expected). The locked bench
passes on 6.1 with the scoreboard of ``fix/tb.patch``. Against 6.0 at
0.833 ns the printed lines of the bench differ in 22 lines of four runs,
all from the single-loss select, which ``fix/waits_accepted.toml`` lists,
and a copy with a delayed first request fails the comparison. The lockstep
report against 6.0 gates only the survivor ready outputs and ``scan_out``,
because the select change reorders the requests of 10 of the 12 bench runs
and the bench answers each release's requests, so the other ports part from
the first differing request.

9.2 Results
-----------

The layout of run fix_2 kept every setting of 6.0. The 6.0 margin list did
not fit a new layout, so the first spare stage stopped on 105 endpoints
below the 100 ps ECO margin (run fix_1), which are named in the level's own
list, ``spare/kava_rbe_fix_margin.txt``. Sign-off of run fix_3 (final DEF
3317cca1) gave SIGNOFF PASS with 29 checks: setup +26.9 ps (``rq_ready`` to
the issue queue's ``busy_q``), hold +6.8 ps at FF (``rp_wdata[1]``), a
static drop of 0.97%, 50.4 mW, 4,154 cycles a stripe and 2.0 beats a cycle.
The core reset's first stage keeps +45.6 ps by the flow's timer with one
hold buffer. Every own check passed, with a core insertion of 286.8 ps and
skew of 60.4 ps at SS, a ``cfg_clk`` skew of 36.9 ps, 6.1% SLVT, an idle
ratio of 3.9% and a starting utilization of 63.3%, and so did the spare
check with its list, its list fault and its three faults (72 groups), the
armed-flag power-up run, the fault runs, the printed-line comparison with
its delayed copy and the lockstep report. The hand-off views pass the view
check, 19 of 19, and the LEF equals that of release 6.0 (465 pins, 544
shapes).

The power figure in its one-layout form gave, at TT with the sign-off
parasitics, the figures below beside those of release 6.0 (run
release_6_0), in mW and per ``core_clk`` cycle. No target applies. The
idle figure is lower because the clock tree above the leaf buffers of the
new layout draws 0.174 mW in idle against 0.256 mW in 6.0.

=========================================== ========== ========== ========== ==========
Figure                                      6.0, mW    6.1, mW    6.0, pJ    6.1, pJ
                                                                  per cycle  per cycle
=========================================== ========== ========== ========== ==========
sustained standard cells                    12.290     12.372     10.24      10.31
idle standard cells                         0.571      0.488      0.48       0.41
sustained SRAMs, on enabled edges           13.806     13.806     11.50      11.50
idle SRAMs                                  0.902      0.902      0.75       0.75
=========================================== ========== ========== ========== ==========

The known weaknesses of release 6.1 are listed below. None of them fails a
check.

- The epoch is one bit. After a second core reset, or a clear of
  ``CTRL.RUN``, within the fabric's latency of the first, firmware must wait
  until the fabric holds no read of the block before it sets ``CTRL.RUN``,
  since the block keeps no count of reads across a core reset (finding 59).
- The epoch and the read data take no reset, so a four-state simulation that
  sets ``CTRL.RUN`` starts the register file in two states, which hides any
  unknown value there (finding 58). The reset X check keeps its four-state
  start.
- The margin list holds 105 endpoints, 99 of them the issue queue's output
  stage behind ``rq_ready``, which can be changed by a full-layer release
  only. The list is exact for the layout of run fix_2.
- The lockstep report against 6.0 gates two outputs and ``scan_out`` only,
  and the printed-line comparison and the report are RTL-only, at clock
  edges, with an unknown value matching an unknown value.
- The fault bench's runs cover one core reset for the epoch, read accesses
  for the read data, and a repeated CTRL write for the reset order.
- The release keeps the other weaknesses of release 6.0 (section 8) that do
  not concern the four fixes: the acknowledge one ``cfg_clk`` cycle later
  than 5.0 at 1.2 GHz and the armed-flag bench at 1.0 ns.
