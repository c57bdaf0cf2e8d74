# KAVA-RBE

KAVA-RBE is the double-erasure rebuild prioritizer and reconstruction engine
of a RAID controller. It scans two bitmaps of a 16,384-stripe window for
declustered RAID-6 stripes (up to 16 data chunks plus P and Q, 4 KiB chunks)
that lost one or two chunks, rebuilds double-loss stripes first, requests the
surviving chunks from the drive fabric on North, takes them on two 64-bit
survivor streams on South, folds them into the P and Q syndromes in GF(2^8)
and returns the lost chunks on East. The block is closed flat on ASAP7 at
1.0 GHz with about 50,000 standard cells and seven SRAM macros, as one hard
macro that the controller places twice. Release 2.0 adds a 1.2 GHz speed
grade of release 1.1, placed and routed anew on the same outline and pins,
so that either grade takes the same site. Release 3.0 is release 1.1 with
spare cells in its base layers, ready for fixes in metal alone.

![Final layout of release 1.1 (runs release_1_1, release_2_0b and release_3_0, final DEF d299f976), the release 1.1 ECO on the release 1.0 layout: units by colour, SRAMs named, pin groups on their edges](doc/layout.png)

Status, from run `release_3_0` (a fresh clone of commit 3d30f95, `make
signoff SIGNOFF_FLAGS=--release` and `make views views-compare
spare-armed-map`):

- Closed: releases 1.0, 1.1, 2.0 and 3.0 are signed off. Sign-off gave
  SIGNOFF PASS under the release bars for all four layouts (`kava_rbe`,
  `kava_rbe_eco`, the 1.2 GHz grade `kava_rbe_1200` and the spare-cell base
  `kava_rbe_spare`), every own check passed on each, the spare check passed
  on the base and failed on its three deliberate faults, and the final DEFs
  of releases 1.0, 1.1 and 2.0 are byte-identical to those of run
  `release_2_0b`. The hand-off views of release 1.1, the grade and the base
  pass the view check, and the LEF views of the grade and the base equal
  that of release 1.1.
- Open: the hand-off of each release is not accepted until the controller's
  top-level team accepts it. The known weaknesses below fail no check.

## Targets and results

The block meets every target of the requirements at 1.0 GHz. The figures
below come from run `release_1_1`, a whole `make signoff` with the release
bars from a fresh clone of commit bd187dd with an empty build folder, and
runs `release_2_0`, `release_2_0b` and `release_3_0` rebuilt the same two
layouts byte for byte and signed them off again with the same figures, but
for one mutant (see Mutants). That run rebuilt release 1.0 to GDS, then the
functional ECO of release 1.1 on its routed layout, and signed off both. The
figures are those of the release 1.1 layout, which is the one handed off,
and its release 1.0 figures stand beside them where they differ. Figures that rest on the SRAMs are estimates,
because the macros have a typical timing view only. The table gives each
target, its measured figure and the check that measured it.

| Target | Limit | Measured, release 1.1 (1.0) | Check |
|---|---|---|---|
| Core clock | 1.0 GHz, setup at SS with 5% OCV and 30 ps | +59.8 ps worst setup slack (+96.6) | sign-off slack, all modes |
| Hold | SS and FF, 8 ps uncertainty | +8.3 ps worst hold slack at FF (+8.5) | sign-off slack, all modes |
| Port budgets | 400, 500, 450, 550 ps in func; register port 45% | every budget met; worst output +233.1 ps (rq_data) at SS; port registers within 13.7 ps of the mean clock arrival | sign-off sdc, slack and clocks |
| Clock insertion delay | at most 350 ps | 291.0 ps core, 255.6 ps cfg (SS) | own clock-tree check |
| Clock skew | at most 80 ps | 46.3 ps core (46.6), 14.0 ps cfg (SS) | own clock-tree check |
| SLVT share | at most 28% of cells | 1.9% (962 of 49,538 routed standard cells) | own SLVT check |
| Idle power | at most 15% of sustained | 8.0% (1.128 of 14.115 mW, TT, from reset) | own power-ratio check |
| Starting utilization, outline | 53%, about 3:2, die at most 17,781 um2 | 53.2%, 159.2 x 105.8 um core, 161.4 x 110.2 um die | own floorplan check, sign-off goals |
| Routing layers | signals M1 to M7, power M8 and M9 | no signal above M7 | sign-off routing |
| Static IR drop | at most 3% per rail | 2.03% | sign-off ir |
| Scan | 16 chains within 10% | 16 chains of 523 to 525 flops, shift passes at 100 MHz | own scan check |
| Stripe time | at most 4,200 cycles | 4,154 cycles | testbench workload |
| Sustained rate | 2.0 beats per cycle | 2.000 (N = 16 and N = 15) | testbench workload, n15 |
| Double-loss first | single-loss stripes only when none remain | no single-loss group starts while a double-loss stripe waits; wait 35 cycles at most with every slot in use (36) | testbench double_first |
| Scan progress under update traffic | a waiting double-loss stripe admitted within a fixed bound | 9 cycles under a flood of updates and under a stream of sets (bound 16), 775 cycles in a pass of the bitmap (bound 786) | testbench scan_progress, sign-off goals |
| Size | about 50,000 cells | 42,549 synthesized, 49,538 routed standard cells without taps and fill | sign-off size, placement |
| ECO size | cells added at most 400, nets rerouted at most 1,330 | 335 added, 198 removed, 1,100 nets rerouted | sign-off frozen and goals |
| DRC and LVS | clean | 0 markers beyond stock, LVS clean | sign-off drc, lvs |
| Coverage | 90% of lines and branches | 100% of lines, 100% of branches (99.5%) | sign-off coverage |
| Mutants | 85% over all, 70% in control | 27 of 30 and 17 of 20 in run `release_2_0b` (18 of 20 before the fixed flood count; 1.0: 27 of 30 and 18 of 20) | sign-off mutants |

`ACC_ENTRIES` is 16. The entry count was chosen on the routed count with
well taps, 52,025 cells for the frozen RTL, which came nearest the planned
50,000 against the trial synthesis of 12 to 24 entries (`runs/runs.rst`).

## Release 1.1

Release 1.1 fixes two ways in which bitmap updates from North could hold a
waiting double-loss stripe back, and with it all single-loss work, for as
long as the traffic lasted. Updates took the bitmap port ahead of scan reads,
so an update every two cycles left the scanner no read, and every set moved
the scan back to its row. Scan reads and `BITMAP_CMD` writes now take turns
with updates, and a set moves the double-loss scan only when no other
double-loss stripe waits. The specification derives the bounds (section 3.4),
and the interface gives the new `bu_ready` rule, by which North can rely on
one update every 3 cycles (sections 5.1 and 5.5). The rule change was
reviewed against the requirements and the specification first
(`doc/design_review.rst`, section 4).

Release 1.0 stays as it was signed off: `rtl/`, `tb/`, `constraints/` and its
flow scripts are unchanged, and `make final gds` still builds its layout.
Release 1.1 is a functional ECO on that routed layout. The RTL and test
changes are patches in `eco/` that `make eco` applies to a copy, and the ECO
stages copy the changed logic into the 1.0 layout with every 1.0 cell held in
place (specification, section 12). `signoff/kava_rbe_eco.toml` signs it off
with the same limits, a frozen table against the 1.0 layout and goals of its
own. The run record is `runs/eco.rst`, and `runs/eco_bench.rst` records the
new testbench runs, which fail on the release 1.0 RTL.

Run `release_1_1` gave SIGNOFF PASS for both configurations, `kava_rbe` (the
1.0 layout) and `kava_rbe_eco` (the 1.1 layout), with every own check
passing on both layouts, and runs `release_2_0`, `release_2_0b` and
`release_3_0` gave the same (`runs/release_2_0.rst`, `runs/release_2_0b.rst`,
`runs/release_3_0.rst`). `make views` then built every hand-off view from
the 1.1 layout and checked it (`runs/release_1_1.rst`). Release 1.0 and its
records are described in `runs/release.rst`.

Closed:

- Every target above, on the release 1.1 layout, with SIGNOFF PASS, and the
  release 1.0 layout still signed off by its own configuration.
- The hand-off views of release 1.1 (GDS, LEF, Liberty at SS, TT and FF,
  netlist, SPEF, standalone SDC of each mode, scan chain table), built by
  `make views` and checked by the project's own view check. What changed for
  the top level is in `doc/integration.rst`, section 1.1.
- The gap between the port slacks of `make paths` and sign-off's is traced
  to the two timers (`runs/worst_paths.rst`, section 8). The layout tool
  times an output port against the reference register's early clock with
  reconvergence credit, where sign-off takes the data path's own side (21 to
  34 ps at SS), picks another register near the mean clock arrival (2.9 ps
  on inputs) and times gate inputs on one net as switching together (0.5 ps
  at the worst path). Sign-off's port figures stand.

Open:

- The hand-off is not accepted until the controller's top-level team accepts
  it. The views are built and checked by the project's own view check, and
  no more.

Known weaknesses, none of which fails a check:

- Three mutants over all modules and three in control survive the sign-off
  bench. Five have the reason that no port shows them (`doc/verification.rst`,
  section 7). The sixth, mutant 100 of the control draw, inverts the command
  turn of the bitmap port. The testbench caught it only while its flood
  count left a command out, and a command ahead of an update still costs the
  updates 3 cycles, so only the port trace catches it now (`make
  command-turn`).
- The update flood with commands holds its command count at the window's
  end only. A command granted before the flood's first handshake or counted
  twice would pass the testbench, completions are counted from 8 cycles
  before the flood, and the stream sends no command in the last 224 ns. The
  port trace compares both counts with the port grants on seeds 1 to 8 and
  16 at both periods (`runs/flood_count.rst`, section 7).
- The order in which waiting double-loss stripes are admitted is free, so
  under a stream of sets of new double-loss stripes no bound holds for any
  one of them, though each set points the scan at a stripe that is admitted.
  The same holds for single-loss stripes under a stream of single-loss sets.
- The bound for a stripe that waits after a rebuild that left its bit set
  (780 cycles from its last East beat) is derived but no testbench run
  measures it. No directed run makes an update meet a stripe in the
  scanner's stages 2 and 3 for the per-descriptor flag, which the random
  runs reach only by chance.
- A register read that completed in the core just before a core reset may
  return its value rather than zero, and the register port's armed flag is
  undefined at power-up when `rp_req` is held high through the reset.
- After a pattern change the reconstruction lane loses about three cycles,
  which lowers East throughput for N of 3 or less when stripes interleave.
- The timing models carry the block's derates in setup and hold only, so the
  top level derates the block's clock-to-output and insertion delay as one of
  its cells. Mirrored instances put pins off the top's track grid unless the
  origin is chosen for it (`doc/integration.rst`).
- The double-loss wait with every slot in use is held to 15 + 4N cycles, a
  bound of the testbench's own derivation (35 of 47 cycles measured at
  N = 8).
- In the simulator of the RTL-only runs the seed does not reach the
  testbench's main process, so the extra seeds of `make bench-rtl` vary
  mainly the phase of the configuration clock.
- The ECO stages copy logic and add flops, but stop with an error on a patch
  that adds or removes a clock gate, a latch or an SRAM, or moves a register
  to another clock. A removed register was tried only in a scratch build.
- The sign-off bench of release 1.1 and of the grade replaced
  `both_resets` seed 7 with `scan_progress`, so sign-off's netlist runs
  (three random starts and all ones) hold no reset of both domains at once on
  those netlists. The twelve runs that the sign-off bench allows are full
  with the eleven of release 1.0 and `scan_progress`. An own check runs
  `both_resets` seed 7 on each final netlist instead, four-state from X, and
  it passes on all three, from one start state rather than four.
- The testbench rounds each half period to 1 ps, so the grade's runs clock
  the core at 0.834 ns, and its idle ratio comes from that run.
- The grade's worst setup path, `rq_ready` into the issue queue, keeps
  +15.4 ps, and the reset inputs +20.3 ps. The grade's flow drops the setup
  check of the free scan enable into the configuration registers, which
  sign-off times only in shift and capture.
- The sign-off DRC samples the die in windows, as it does for a block of this
  size, and every SRAM figure is an estimate.
- The spare-cell base has 71 groups where the plan estimated about 50,
  because the control flops of staging spread over the west third of the
  core. The spare table's slacks come from the flow's own extraction, while
  the spare check in `make signoff` times the margin with sign-off's
  parasitics. Five control flops have no timed path at their data input
  (constant inputs) and are left out of the margin.
- Two datapath groups beside the reconstruction lane found no allowed clock
  leaf within the 8 um stub that the flow aims for, and their flops hang on
  stubs of up to 12.3 um. The clock slew limit holds at them.
- The armed-flag fix of release 3.1 is mapped onto the base's spares and
  timed with parasitics estimated from placement only. It is not routed,
  simulated or proved, and its rule for a request that rises during a reset
  differs from release 1.1 (specification, section 14.9).
- The spare check matches a spare gate's tied inputs by pin direction, not
  by function.

## Release 2.0: the 1.2 GHz grade

The grade is the release 1.1 RTL and testbench with `core_clk` at 0.833 ns in
`func` (specification, section 13). `make grade` builds it anew with the
stages of release 1.0 from a patched copy, and `signoff/kava_rbe_1200.toml`
signs it off with its own locked limits: the same port budgets in ps, 400 ps
for the clock, reset, scan and test ports, the 0.833 ns crossing bound, SRAM
power scaled to 1.2 GHz and a stripe goal of 4,192 cycles. Its frozen table
holds ports, pin shapes, pin order and outline to the release 1.1 layout, and
the flow copies every pin from that layout. Synthesis and placement at the
new period closed it with no RTL change, so the grade's RTL is that of
release 1.1 and `grade/` holds no RTL patch. The runs and their figures are
in `runs/grade.rst`, and the plan's review of the grade is section 5 of
`doc/design_review.rst`.

![Final layout of the 1.2 GHz grade (runs grade_record, release_2_0, release_2_0b and release_3_0, final DEF e390a16a): units by colour, SRAMs named, pin groups on their edges](doc/layout_1200.png)

The table gives the grade's targets and its figures from run `release_2_0b`,
a fresh clone of commit d6ba68e that built the grade (final DEF e390a16a, as
in runs `grade_record` and `release_2_0`) and signed it off whole under the
release bars with SIGNOFF PASS, with the own checks on that layout. Run
`release_3_0` rebuilt the same layout byte for byte and gave the same
figures. Figures that rest on the SRAMs are estimates.

| Target | Limit | Measured, 1.2 GHz grade | Check |
|---|---|---|---|
| Core clock | 1.2 GHz (0.833 ns), setup at SS with 5% OCV and 30 ps | +15.4 ps worst setup slack (`rq_ready` into the issue queue) | sign-off slack, all modes |
| Hold | SS and FF, 8 ps uncertainty | +9.4 ps at FF | sign-off slack, all modes |
| Port budgets | 400, 500, 450, 550 ps in func; clock, reset, scan and test ports 400 ps; register port 45% | every budget met; reset inputs +20.3 and +21.3 ps; port registers within 15.1 ps of the mean arrival | sign-off sdc, slack and clocks |
| Clock insertion delay | at most 350 ps | 288.1 ps core, 259.1 ps cfg (SS) | own clock-tree check, every mode |
| Clock skew | at most 80 ps | 47.4 ps core, 12.7 ps cfg (SS) | own clock-tree check, every mode |
| SLVT share | at most 28% of cells, 15% planned | 4.4% (2,176 of 49,659 routed standard cells) | own SLVT check |
| Idle power | at most 15% of sustained | 8.7% (1.478 of 17.058 mW, TT, workload at 0.834 ns) | own power-ratio check |
| Starting utilization, outline | 53% within one point on the release 1.1 outline | 53.4%, same 159.2 x 105.8 um core and 161.4 x 110.2 um die | own floorplan check, sign-off goals |
| Pins | release 1.1's places and order | 465 pins and 511 shapes equal to release 1.1 | sign-off frozen, `make views-compare` |
| Static IR drop | at most 3% per rail, SRAMs at 2.4, 2.16, 1.44 mW | 2.43% | sign-off ir |
| Scan | 16 chains within 10% | 16 chains of 523 to 524 flops, shift passes at 100 MHz | own scan check |
| Both resets on the netlist | a run of both resets on the final netlist | `both_resets` seed 7 passes, four-state | own both-resets check |
| Stripe time | at most 4,192 cycles on the bench | 4,154 cycles | testbench workload |
| Sustained rate | 2.0 beats per cycle | 2.000 | testbench workload, n15 |
| Waits against release 1.1 | every printed wait and figure the same at 0.833 ns | 20 runs, every line the same, no difference accepted | `make grade-waits` |
| Scan progress | 16, 16 and 786 cycles | 9, 9 and 775 cycles | testbench scan_progress, sign-off goals |
| DRC and LVS | clean | 0 markers beyond stock, LVS clean | sign-off drc, lvs |
| Coverage | 90% of lines and branches | 100% of lines (977), 100% of branches (416) | sign-off coverage |
| Mutants | 85% over all, 70% in control | 27 of 30 and 17 of 20 | sign-off mutants |

`make views` builds the grade's hand-off views from its layout beside those
of release 1.1, and in run `release_2_0b` the view check passed 19 of 19 on
each and `make views-compare` found the two LEF views equal in outline, pin
names, order and shapes. What differs for
the top level between the grades is in `doc/integration.rst`, section 1.2.

Closed on the grade: sign-off under the release bars (SIGNOFF PASS, 30
checks), every own check, the hand-off views and their view check, and the
drop-in footprint.

In run `release_2_0` the grade's `scan_progress` run failed at 0.833 ns on a
fault of the testbench. The update flood with commands counted a
`BITMAP_CMD` once its register access had ended, and the command stream ran
to the flood's end, so the last command, which took the bitmap port 25
cycles before the end, was left out of its allowance. The testbench patch
now stops the stream one longest access (224 ns) before the flood's end and
fails if a command is still in flight at its last handshake, so it counts
exactly the commands that took the port (`doc/design_review.rst`, section
5.1, `doc/verification.rst`, section 9.1). No bound, seed, run or stimulus
mix changed. A monitor of the bitmap port (`make grade-port-trace`) counts
the same commands as the testbench on seeds 1 to 8 and 16 at 1.0 and 0.833
ns on the release 1.1 RTL, and holds each command's wait and order to the
rules of section 3.4 of the specification. A copy of the RTL whose commands
hold the port one cycle too long fails the testbench at both periods (`make
command-hold`), and the release 1.0 RTL still fails every scan progress run
as before (`make release10-scan`). Run `flood_count` records these, and run
`release_2_0b` the sign-off.

## Release 3.0: the spare-cell base

Release 3.0 is release 1.1 with spare cells in its base layers, so that a
later functional fix can be made in the metal and via layers alone
(specification, section 14). `make spare` builds it as an ECO on the routed
and filled release 1.1 layout with every release 1.1 cell in its place: 71
groups of 13 spares (x1 gates and two scan flops, RVT) and two ties, one on
each 12 um tile of the core that holds a control flop and one on each 35 um
tile of the datapath, in former filler sites away from macro halos and pin
columns. Inputs are tied to the group's own tie cells and outputs left open.
Spare flops take a clock leaf by domain and enable (a unit gate or the free
clock, never an entry gate), each port's handshake leaf holds one, and all
are stitched into the 16 chains. Cells on the paths of 107 control endpoints
were swapped to LVT, so that every control endpoint within reach of a spare
keeps 100 ps of setup at SS for a fix. `signoff/kava_rbe_spare.toml` signs
it off with the release limits and a frozen table against the release 1.1
layout, whose exceptions `spare/frozen.toml` lists. The plan's review is
section 6 of `doc/design_review.rst`, and the runs are in
`runs/spare_base.rst` and `runs/release_3_0.rst`.

![Final layout of the spare-cell base (runs spare_2 and release_3_0, final DEF f89cdd0b): units by colour, the 1,065 spare and tie cells in black](doc/layout_spare.png)

The table gives the base's targets against release 1.1, from run
`release_3_0`, a fresh clone of commit 3d30f95 that built releases 1.0, 1.1,
2.0 and the base and signed all four off under the release bars. Figures
that rest on the SRAMs are estimates.

| Target | Limit | Base (release 1.1) | Check |
|---|---|---|---|
| Core clock | 1.0 GHz, setup at SS with 5% OCV and 30 ps | +117.6 ps worst setup slack (+59.8) | sign-off slack, all modes |
| Hold | SS and FF, 8 ps uncertainty | +5.1 ps at FF, `sv1_tuser[7]` (+8.3) | sign-off slack, all modes |
| Port budgets | 400, 500, 450, 550 ps in func; register port 45% | every budget met; port registers within 17.2 ps of the mean arrival (13.7) | sign-off sdc, slack and clocks |
| Clock insertion delay | at most 350 ps | 291.1 ps core, 255.7 ps cfg at SS, spare flops counted (291.0, 255.6) | own clock-tree check, every mode and corner |
| Clock skew | at most 80 ps | 46.4 ps core, 14.0 ps cfg at SS (46.3, 14.0) | own clock-tree check |
| SLVT share | at most 28% of cells | 1.9% (962 of 50,603) (1.9%) | own SLVT check |
| Idle power | at most 15% of sustained | 8.4% (1.196 of 14.312 mW) (8.0%) | own power-ratio check |
| Starting utilization | 53% within one point | 53.2%, spares and ties 137.7 um2 or 0.82 points beside it (53.2%) | own floorplan check |
| Static IR drop | at most 3% per rail | 2.04% (2.03%) | sign-off ir |
| Scan | 16 chains within 10% | 16 chains of 527 to 537 flops with the 142 spare flops, shift passes at 100 MHz (523 to 525) | own scan check |
| Reset X, both resets | no control output unknown after reset; both resets on the netlist | pass, pass | own reset checks |
| Frozen against release 1.1 | no cell moved or removed; pins, order, outline | 0 moved, 0 removed, 1,065 added, 220 swapped to LVT; LEF view equal to release 1.1 | sign-off frozen and goals, `make views-compare` |
| ECO margin | 100 ps of setup at SS within reach of a spare | every control flop within 16 um of each spare type, worst +115.3 ps with sign-off's parasitics | spare check |
| DRC and LVS | clean | 0 markers beyond stock, LVS clean | sign-off drc, lvs |
| Coverage, mutants | 90%; 85% and 70% | 100% and 100%; 27 of 30 and 17 of 20 (same RTL) | sign-off coverage, mutants |

Closed on the base: sign-off under the release bars, every own check, the
spare check with its three deliberate faults, the hand-off views (GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF, each mode's SDC, scan chain table
and spare table) with their view check, and the drop-in footprint. What
changes for the top level is in `doc/integration.rst`, section 1.3. The
armed-flag fix of release 3.1 is mapped onto group 28 beside the register
port, with its timing, in section 14.9 of the specification, and is not
made yet.

## Contents

| Folder         | Contents                                                      |
|----------------|---------------------------------------------------------------|
| `rtl/`         | SystemVerilog RTL, one module per file, top `kava_rbe`        |
| `models/`      | behavioural models of the three SRAM macros                   |
| `tb/`          | self-checking testbench                                       |
| `eco/`         | release 1.1 patches of the RTL, testbench and run list, and the ECO's frozen exceptions |
| `spare/`       | frozen exceptions of the release 3.0 spare-cell base          |
| `grade/`       | the 1.2 GHz grade's accepted testbench differences (it has no RTL patch) |
| `model/`       | Python reference model and the generator of `tests/cases/`    |
| `constraints/` | SDC for the `func`, `shift` and `capture` modes               |
| `flow/`        | layout flow, one Tcl script per stage, and its settings       |
| `tools/`       | tool-specific make include, synthesis script and tool notes   |
| `signoff/`     | sign-off configuration, locked limits, own checks, view check |
| `doc/`         | specification, interface, design review, verification, integration |
| `runs/`        | table and records of the implementation runs                  |

## Use

The test command, which continuous integration runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the RTL-only testbench runs (`make bench-rtl`), the lock, design and
bench checks of the release 1.1 configuration on the patched copy and its
RTL-only runs, the flow through global placement with its stage checks, the
equivalence proof of the placed netlist against the RTL, the early sign-off
on the placed DEF and the placement rules. It also runs the lock, design and
bench checks of the grade, `make grade-waits`, `make grade-port-trace`,
the two deliberate-fault copies of the bitmap port (`make command-hold` and
`make command-turn`), `make release10-scan`, the lock, design and bench
checks of the spare-cell base and the spare check on its hand-written cases
(`make spare-check-cases`). `make signoff` builds release 1.0 from a clean
checkout to GDS, then the release 1.1 ECO on its routed layout (`make eco`),
then the grade (`make grade`) and the spare-cell base on the release 1.1
layout (`make spare`), and runs the whole sign-off and the project's own
checks on all four, and on the base the spare check (`make spare-check`)
and its deliberate faults (`make spare-faults`). `SIGNOFF_FLAGS=--release`
applies the release bars. `make final`, `make gds`, `make eco`, `make grade`
and `make spare` build the layouts, `make picture`, `make grade-picture`
and `make spare-picture` draw them, `make views` builds the hand-off views
of release 1.1, the grade and the base and checks them, `make views-compare`
holds the LEF views of the grade and the base to that of release 1.1, `make
spare-armed-map` times the armed-flag fix on the base's spares, and `make
paths` and `make grade-paths` report the worst paths of the 1.0 and grade
layouts after a sign-off run.

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, KLayout, Verilator, ABC (`yosys-abc`), `patch`, Python 3 and the
machine's `signoff` command,
which is the project's sign-off. The synthesis, layout, simulation and
equivalence tools and their versions are listed in `tools/README.rst`.
