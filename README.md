# KAVA-RBE

KAVA-RBE is the double-erasure rebuild prioritizer and reconstruction engine
of a RAID controller. It scans two bitmaps of a 16,384-stripe window for
declustered RAID-6 stripes (up to 16 data chunks plus P and Q, 4 KiB chunks)
that lost one or two chunks, rebuilds double-loss stripes first, requests the
surviving chunks from the drive fabric on North, takes them on two 64-bit
survivor streams on South, folds them into the P and Q syndromes in GF(2^8)
and returns the lost chunks on East. The block is closed flat on ASAP7 at
1.0 GHz, and in releases 6.0 and 6.1 at 1.2 GHz, with about 50,000 standard
cells and seven SRAM macros, as one hard macro that the controller places
twice.

<img src="doc/layout_fix.png" width="720" alt="Releases 6.0 and 6.1 side by side">

Release 6.0, the 1.2 GHz grade of the power-recovery release 5.0 (left,
final DEF 54f53a71, run `release_6_0`), and release 6.1, release 6.0 with
four fixes of the RTL, placed and routed anew on the same outline and pins
(right, final DEF 3317cca1, run `fix_3`): cells coloured by unit, spare
cells in black.

## Targets and results

The table gives the targets of release 6.0 (level `kava_rbe_low_power_1200`)
and of release 6.1 (level `kava_rbe_fix`), which share the locked limits of
6.0. The 6.0 column comes from run `release_6_0`, a fresh clone of commit
78ab015. The 6.1 column comes from run `fix_3` (final DEF 3317cca1), whose
sources and flow are those of commit 4225f7e and whose record is commit
6acc0ba, and run `release_6_1`, a fresh clone of 6acc0ba, rebuilt the same
DEF and gave the same sign-off figures. Figures that rest on the SRAMs are estimates, because the macros
have a typical timing view and an abstract power view only. The targets and
figures of every earlier release are in [doc/releases.rst](doc/releases.rst).

| Target | Limit | Release 6.0 (`release_6_0`) | Release 6.1 (`fix_3`) | Check |
|---|---|---|---|---|
| Core clock | 1.2 GHz; setup at SS with 5% OCV and 30 ps | +17.8 ps (`core_rst_n` to its first stage) | +26.9 ps (`rq_ready` to `busy_q`); `core_rst_n` +37.4 ps by the flow's timer | sign-off slack, all modes |
| Hold | SS and FF, 8 ps uncertainty | +9.0 ps at FF (`cfg_rst_n`, test modes) | +6.8 ps at FF (`rp_wdata[1]`) | sign-off slack, all modes |
| Port budgets | 400, 500, 450, 550 ps in func; register port 45%; clock, reset and test ports 400 ps | met; port registers within 14.5 ps and 3.0 ps of the mean arrival | met; port skew 11.0 ps | sign-off sdc, slack and clocks |
| Clock insertion delay | at most 350 ps | 280.1 ps core, 261.4 ps cfg at SS | 286.8 ps, 262.3 ps | own clock-tree check, every mode and corner |
| Clock skew | at most 80 ps | 54.2 ps, 46.5 ps | 60.4 ps, 36.9 ps | own clock-tree check |
| SLVT share | at most 28% of cells, 15% planned | 5.6% | 6.1% | own SLVT check |
| Idle power | at most 15% of sustained | 4.6% | 3.9% | own power-ratio check |
| Standard-cell power | no target; per cycle | 12.290 and 0.571 mW, 10.24 and 0.48 pJ per cycle | 12.372 and 0.488 mW, 10.31 and 0.41 pJ per cycle | power figure, one layout |
| SRAM energy and clock-pin nets | no target | 13.806 and 0.902 mW; nets 0.123 and 0 mW | 13.806 and 0.902 mW; nets 0.123 and 0 mW | power figure (nets an estimate) |
| Starting utilization | 63% within one point | 63.2%, spares 1.03 points | 63.3%, spares 1.01 points | own floorplan check |
| Die area | 14,630 um2 | 14,626 um2 | 14,626 um2 | sign-off goals |
| Static IR drop | 2.03% | 1.15% | 0.97% | sign-off ir |
| Throughput | 4,192 cycles per stripe, 2.0 beats per cycle | 4,154 cycles, 2.0 | 4,154 cycles, 2.0 | sign-off goals |
| Scan | 16 chains within 10% | 530 to 536 flops | 530 to 538 flops | own scan check |
| Reset X, both resets, power-up | no control output unknown after reset | pass, pass, pass | pass, pass, pass | own reset checks, armed-flag run on the netlist |
| Spares | release 3.0 groups, reach 16 um, 100 ps margin | 78 groups; list of 116 endpoints | 72 groups; list of 105 endpoints; the list fault and 3 faults pass | own spare check |
| Fixes of release 6.1 | each fault run fails on 6.0 and passes on 6.1 | | 4 runs, 8 of 8 outcomes as expected | fault bench |
| Ports against the release before | 6.0: the core ports of 5.0; 6.1: printed lines of 6.0 | core ports alike in every cycle of 32 runs; 60 printed lines accepted | 22 printed lines accepted, all from the single-loss select; the delayed copy caught | lockstep report, printed-line comparison |
| Frozen, pins | ports and pin order of the release before | kept; LEF equal to that of 5.0 | kept; LEF equal to that of 6.0 | sign-off frozen, `make views-compare` |
| DRC and LVS | clean | clean | clean | sign-off drc, lvs |
| Coverage, mutants | 90%; 85% and 70% | 100% and 100%; 27 of 30 and 16 of 20 | 100% and 100%; 27 of 30 and 16 of 20 | sign-off coverage, mutants |

## Releases

Each release is signed off as its own level of the sign-off command. The
table gives the commit and run of each release's figures. Every release's
figures, pictures, records and known weaknesses are described in
[doc/releases.rst](doc/releases.rst).

| Release | What it is | Level | Commit, run | State |
|---|---|---|---|---|
| 1.0 | first full-layer release | `kava_rbe` | bf79f41, `release_1_0` | signed off |
| 1.1 | functional ECO on release 1.0 | `kava_rbe_eco` | bd187dd, `release_1_1` | signed off |
| 2.0 | 1.2 GHz speed grade of release 1.1 | `kava_rbe_1200` | d6ba68e, `release_2_0b` | signed off |
| 3.0 | spare-cell base of release 1.1 | `kava_rbe_spare` | 3d30f95, `release_3_0` | signed off |
| 3.1 | metal-only fix of the register port's armed flag on the 3.0 base | `kava_rbe_metal` | 1522171, `release_3_1` | signed off |
| 4.0 | compact derivative of 3.1, full layers on a 17.7% smaller outline | `kava_rbe_compact` | 971ce12, `release_4_0` | signed off |
| 5.0 | power recovery of 4.0, full layers on its outline and pins | `kava_rbe_low_power` | 6ffcfc7, `release_5_0` | signed off |
| 6.0 | 1.2 GHz grade of 5.0, full layers on its outline and pins | `kava_rbe_low_power_1200` | 78ab015, `release_6_0` | signed off |
| 6.1 | four RTL fixes of 6.0, full layers on its outline and pins | `kava_rbe_fix` | 6acc0ba, `fix_3` and `release_6_1` | signed off |

Releases 1.0 to 6.0 keep four faults of the RTL that release 6.1 mends: a
run after a core reset can take late beats of the run before it, a
configuration reset in the first cycles after a core reset can execute the
last register access again, a single-loss group chosen behind a stalled
request can go out ahead of a waiting double-loss stripe, and a core reset
can change the read data while its acknowledge crosses (doc/releases.rst,
section 9.1). Every release stays buildable and signed off by `make
signoff`, so no script or patch of an earlier release has left the flow.

## Status

Closed:

- All nine levels, releases 1.0 to 6.1, gave SIGNOFF PASS under the
  release bars in run `release_6_1`, one `make signoff
  SIGNOFF_FLAGS=--release SIGNOFF_JOBS=2` from a fresh clone of commit
  6acc0ba with an empty build folder (194.2 minutes). The final DEFs of
  releases 1.0 to 6.0 are byte-identical to those of run `release_6_0`,
  and that of 6.1 to run `fix_2` (3317cca1). Every own check passed on
  each layout but two of 6.1, the printed-line comparison against 6.0 and
  its delayed copy, which failed because that commit lacked the review
  rows that their accepted list names. On the same clone moved to commit
  7f8e03f both passed, with the fault runs (runs/release_6_1.rst).
- Release 6.1 gave SIGNOFF PASS with 29 checks at its own level in run
  `fix_3`, recorded in `runs/signoff.csv`, and every own check of release
  6.0 passed on its layout: scan shift, reset X on RTL and netlist, both
  resets, clock tree, SLVT, idle ratio, floorplan, the spare check with its
  margin list and four faults, the armed-flag power-up run, the one-layout
  power figure, the printed-line comparison against 6.0 with its delayed
  copy and the lockstep report (runs/fix.rst). Its views pass the view
  check, 19 of 19, and its LEF equals that of 6.0.
- Each of the four fixes has a run of the fault bench, `fix/fault_tb.sv`,
  that fails on 6.0 and passes on 6.1, and a row of the design review
  (KAVA-RBE Design Review, section 12, findings 54 to 60).

Open:

- No hand-off is accepted until the controller's top-level team accepts it.
  The views are checked by the project's own view check, and no more.
- Releases 1.0 to 3.0 and the grade of release 2.0 leave `armed` undefined
  at power-up with `rp_req` held high. Only releases 3.1 to 6.1 have the
  fix.
- Releases 4.0 to 6.1 need a new site and abstract at the top level, and
  their M9 straps stand at 10.8 um (integration notes, section 1.5).

## Known weaknesses

None of these fails a check. Those of releases 6.0 and 6.1 and those that
touch the hand-off are listed here; every release's full list, with
figures and runs, is in [doc/releases.rst](doc/releases.rst).

- Release 6.1's epoch is one bit. After a second core reset, or a clear of `CTRL.RUN`, within the fabric's latency of the first, firmware must wait until the fabric holds no read of the block before it sets `CTRL.RUN` (KAVA-RBE Design Review, finding 59; Integration Notes, section 7.3).
- Release 6.1's epoch and read data take no reset, so its four-state runs that set `CTRL.RUN` start the register file in two states, which hides any unknown value there; the reset X check keeps its four-state start (finding 58).
- Release 6.1's lockstep report against 6.0 gates only the survivor ready outputs and `scan_out`, because the single-loss select reorders the requests of 10 of the 12 bench runs; the printed-line comparison, with its 22 accepted lines and its delayed copy, is the gate.
- The fault bench covers one core reset for the epoch, reads for the read data and a repeated CTRL write for the reset order.
- The margin lists of 6.0 and 6.1 hold 116 and 105 endpoints, most of them the issue queue's output stage behind `rq_ready`, which can be changed by a full-layer release only. Each list is exact for one layout.
- Release 6.0's core reset stage clocks at the tree's mean, not ahead of it as planned, so `core_rst_n` keeps three hold buffers and is its worst setup path at +17.8 ps; in 6.1 it keeps one hold buffer and +37.4 ps.
- Releases 6.0 and 6.1 acknowledge a register access one `cfg_clk` cycle later than release 5.0 run at 1.2 GHz on about three accesses in four (finding 48).
- The armed-flag power-up runs of 6.0 and 6.1 keep the core at 1.0 ns, since their bench is locked; a copy at 0.833 ns passed only outside the make targets.
- The lockstep runs of 5.0 against 4.0 and the reports of 6.0 against 5.0 and 6.1 against 6.0 compare the ports at clock edges on RTL only, and unknown values match. No formal proof between releases is made.
- Release 5.0's core clock skew is 66.5 ps at SS (limit 80 ps) and its port-register skew 20.7 ps, since 151 more clock gates stand in the tree. It has 2,854 hold buffers against 2,386 in 4.0, and 5.0 to 6.1 keep boxes of rows free of cells until fill so that their spare groups find room.
- The floorplan target of 5.0 to 6.1 is 63%, the figure of the fixed 4.0 outline with their smaller netlists.
- The power figure leaves out the SRAMs' signal-pin energy and the nets that the SRAMs drive, and its SRAM clock-pin row rests on the abstract views' pin capacitance. Downsizing after repair was not tried.
- In 5.0 to 6.1, three mutants over all and four in control survive the sign-off bench. One holds the scanner's quiet term at 0, which changes only the power; the bound check `quiet_gate_shut` fails on it in the project's own runs, but sign-off's mutant runs leave bound assertions out.
- On the denser rows of 4.0 to 6.1 a spare tile may grow by 2 um a side up to seven times instead of three, and 4.0 and 5.0 repair to 110 ps above zero to give the ECO margin.
- The timing models carry the derates in setup and hold only, and a mirrored instance needs a chosen origin to keep pins on grid.
- The sign-off DRC samples the die in windows, and every SRAM figure is an estimate.
- The spare tables use the flow's own extraction, and constant-input flops are untimed.
- Releases 3.1 to 6.1 no longer take a request raised more than two cycles before a configuration reset ends, which 1.1 and 3.0 took.

## Build and test

The test command, which continuous integration calls through `.ci/run`, is

    make ci

It runs the lock, design, bench, coverage and mutant checks of `kava_rbe`,
the RTL-only testbench runs of releases 1.0 and 1.1, the lock, design and
bench checks of the 1.1, grade, 3.1, 5.0, 6.0 and 6.1 levels, the fault
runs on the 6.0 and 6.1 sources, the lock and design checks of the base and
of 4.0, the armed-flag runs on the 3.1 and 3.0
sources, a short lockstep run of 5.0 against 4.0, the checks in the table
below that need no layout, and, for release 1.0, and for 5.0 and 6.1 on the
4.0 outline, the flow through placement with its stage checks, the equivalence
proof of the placed netlist against the RTL, the early sign-off on the
placed DEF and the placement rules. The nine sign-off configurations run
side by side in the first step. It took 17 min 15 s on a fresh clone of
commit 515896c with an empty home folder, while the layouts and sign-off
runs of the release run ran beside it. The 6.0 and 6.1 layouts, their flows and their
comparisons with the release before run in `make signoff`.

    make signoff SIGNOFF_FLAGS=--release

builds release 1.0 from a clean checkout to GDS, then the release 1.1 ECO on
its routed layout, the grade and the spare-cell base on the release 1.1
layout, release 3.1 on the base, release 4.0 anew on its compact outline
after its flow through placement has passed the checks that CI ran on it,
release 5.0 on the outline and pins of the 4.0 layout, release 6.0 on
those of the 5.0 layout, and release 6.1 on those of the 6.0 layout. It
runs the whole sign-off on all nine levels,
`SIGNOFF_JOBS` at a time (1 unless set), and then the project's own checks
on each layout, the spare check and its deliberate faults on the base, 4.0,
5.0 and 6.0, the armed-flag power-up run on the netlists of 3.0 to 6.0, the
power figure, lockstep run and lockstep faults of 5.0 against 4.0, and the
one-layout power figure, printed-line comparison and lockstep report of 6.0
against 5.0 with their faults, and for 6.1 the fault runs on the 6.0 and
6.1 sources, its one-layout power figure, and its printed-line comparison
with its delayed copy and lockstep report against 6.0.
`SIGNOFF_FLAGS=--release` applies the release bars. With `SIGNOFF_JOBS=2`
it took 194.2 minutes on a fresh clone of commit 6acc0ba (run
`release_6_1`, two sign-off runs of 8 threads side by side on 15 cores),
and the build folder grew to 38 GB, so leave at least 45 GB free. The other targets are listed below.

| Command | Purpose |
|---|---|
| `make final`, `make gds` | release 1.0 layout and GDS |
| `make eco`, `make grade`, `make spare`, `make metal`, `make compact` | layouts of release 1.1, the grade, the base, release 3.1 and release 4.0 |
| `make compact-groute COMPACT_DIR=... CORE_UTILIZATION=... CORE_WIDTH= CORE_HEIGHT=` | outline trial of release 4.0 to global route in a folder of its own |
| `make metal-src`, `make metal-synth` | patched sources of release 3.1 and their synthesis |
| `make picture`, `make grade-picture`, `make spare-picture`, `make metal-picture`, `make compact-picture` | layout pictures (the last, releases 3.1 and 4.0 at one scale) |
| `make views` | hand-off views of release 1.1, the grade, the base and releases 3.1, 4.0, 5.0, 6.0 and 6.1, with the view check |
| `make views-compare` | LEF views of the grade, the base and release 3.1 against that of release 1.1, the pins of the 4.0 LEF against it, the 5.0 LEF against that of 4.0, the 6.0 LEF against that of 5.0 and the 6.1 LEF against that of 6.0 |
| `make spare-armed-map` | armed-flag fix mapped and timed on the base's spares |
| `make paths`, `make grade-paths` | worst paths of the 1.0 and grade layouts after a sign-off run |
| `make bench-rtl` | RTL-only testbench runs |
| `make grade-waits`, `make grade-port-trace` | waits of the grade against release 1.1, bitmap port trace |
| `make command-hold`, `make command-turn` | deliberate-fault copies of the bitmap port |
| `make release10-scan` | scan progress runs on the release 1.0 RTL, which must fail |
| `make spare-check`, `make spare-faults`, `make spare-check-cases` | spare check on the base, on its deliberate faults and on its hand-written cases |
| `make metal-tests-rtl`, `make metal-tests-netlist`, `make metal-tests-mutant` | armed-flag runs on the 3.1 and 3.0 sources, on their routed netlists, and on a mutant of the 3.1 rule |
| `make signoff-own-compact`, `make compact-spare-check`, `make compact-tests-netlist` | own checks, spare check with its faults, and the armed-flag power-up run on release 4.0 |
| `make low-power`, `make power-src` | layout of release 5.0, and its patched sources |
| `make signoff-own-low-power`, `make low-power-spare-check`, `make low-power-tests-netlist` | own checks, spare check with its faults, and the armed-flag power-up run on release 5.0 |
| `make power-figure`, `make power-figure-compact`, `make power-figure-case` | power figure of 5.0 against 4.0, of 4.0 alone, and on a workload log without its idle end |
| `make lockstep`, `make lockstep-short`, `make lockstep-faults` | lockstep run of 5.0 against 4.0 on every bench run, on two, and on its two deliberate faults |
| `make low-power-picture` | releases 4.0 and 5.0 side by side |
| `make low-power-1200`, `make low-power-1200-src` | layout of release 6.0, and its patched sources |
| `make signoff-own-low-power-1200`, `make low-power-1200-spare-check`, `make low-power-1200-tests-netlist`, `make power-figure-low-power-1200` | own checks, spare check with its margin list and faults, armed-flag power-up run and one-layout power figure of release 6.0 |
| `make low-power-1200-waits`, `make low-power-1200-waits-delayed` | printed lines of 6.0 against 5.0 at 0.833 ns, and the delayed copy that must fail |
| `make low-power-1200-lockstep`, `make low-power-1200-lockstep-fault` | lockstep report of 6.0 against 5.0, and its two faults |
| `make low-power-1200-paths`, `make low-power-1200-paths-start` | worst paths of 6.0 after its sign-off run, and of the 5.0 layout at 0.833 ns |
| `make low-power-1200-picture` | releases 5.0 and 6.0 side by side |
| `make fix`, `make fix-src` | layout of release 6.1, and its patched sources |
| `make signoff-own-fix`, `make fix-spare-check`, `make fix-tests-netlist`, `make power-figure-fix` | own checks, spare check with its margin list and faults, armed-flag power-up run and one-layout power figure of release 6.1 |
| `make fix-tests-rtl` | fault runs on the 6.0 and 6.1 sources, each failing on 6.0 and passing on 6.1 |
| `make fix-waits`, `make fix-waits-delayed`, `make fix-lockstep` | printed lines of 6.1 against 6.0 at 0.833 ns, the delayed copy that must fail, and the lockstep report |
| `make fix-paths`, `make fix-picture`, `make views-fix` | worst paths of 6.1 after its sign-off run, releases 6.0 and 6.1 side by side, and its hand-off views with the view check |

## Tools

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, KLayout, Verilator, ABC (`yosys-abc`), `patch`, Python 3 and the
machine's `signoff` command, which is the project's sign-off. Only SIGNOFF
PASS is signed off. The synthesis, layout, simulation and equivalence tools
and their versions are listed in the tool notes, KAVA-RBE flow tools, in
`tools/`.
