# KAVA-RBE

KAVA-RBE is the double-erasure rebuild prioritizer and reconstruction engine
of a RAID controller. It scans two bitmaps of a 16,384-stripe window for
declustered RAID-6 stripes (up to 16 data chunks plus P and Q, 4 KiB chunks)
that lost one or two chunks, rebuilds double-loss stripes first, requests the
surviving chunks from the drive fabric on North, takes them on two 64-bit
survivor streams on South, folds them into the P and Q syndromes in GF(2^8)
and returns the lost chunks on East. The block is closed flat on ASAP7 at
1.0 GHz, and in release 6.0 at 1.2 GHz, with about 50,000 standard cells and
seven SRAM macros, as one hard macro that the controller places twice.

<img src="doc/layout_low_power_1200.png" width="720" alt="Releases 5.0 and 6.0 side by side">

Release 5.0, the power recovery of the compact derivative at 1.0 GHz
(left, final DEF 38db3635, run `release_5_0`), and release 6.0, its 1.2 GHz
grade on the same outline and pins (right, final DEF 54f53a71, run
`lp1200_4`): cells coloured by unit, spare cells in black.

## Targets and results

The table gives the targets of release 5.0 (level `kava_rbe_low_power`),
release 4.0 with clock gates on the registers that load rarely, at 1.0 GHz,
and of release 6.0 (level `kava_rbe_low_power_1200`), release 5.0 closed at
1.2 GHz on the same outline and pins. The 5.0 column comes from run
`release_5_0`, a fresh clone of commit 6ffcfc7 that built releases 1.0 to
5.0 and signed all seven levels off under the release bars. The 6.0 column
comes from run `lp1200_4` (final DEF 54f53a71, commit 738aa0f), signed off
at its own level, and run `release_6_0`, a fresh clone of commit 78ab015,
rebuilt the same DEF and signed all eight levels off. Figures that rest on the SRAMs are estimates, because the
macros have a typical timing view and an abstract power view only.

| Target | Limit | Release 5.0 (`release_5_0`) | Release 6.0 (`lp1200_4`) | Check |
|---|---|---|---|---|
| Core clock | 1.0 GHz (5.0), 1.2 GHz (6.0); setup at SS with 5% OCV and 30 ps | +148.1 ps (`rq_ready`) | +17.8 ps (`core_rst_n` to its first stage); `rq_ready` +22.3 ps by the flow's timer | sign-off slack, all modes |
| Hold | SS and FF, 8 ps uncertainty | +7.7 ps at FF (`rp_wdata[23]`) | +9.0 ps at FF (`cfg_rst_n`, test modes) | sign-off slack, all modes |
| Port budgets | 400, 500, 450, 550 ps in func; register port 45%; clock, reset and test ports 400 ps | met; port registers within 20.7 ps (core) and 0.9 ps (cfg) of the mean arrival | met; within 14.5 ps and 3.0 ps, the two reset first stages clocked apart as listed offsets | sign-off sdc, slack and clocks |
| Clock insertion delay | at most 350 ps | 290.3 ps core, 260.1 ps cfg at SS | 280.1 ps, 261.4 ps | own clock-tree check, every mode and corner |
| Clock skew | at most 80 ps | 66.5 ps core, 15.0 ps cfg at SS | 54.2 ps, 46.5 ps | own clock-tree check |
| SLVT share | at most 28% of cells; 6.0 planned at 15% | 3.0% | 5.6% | own SLVT check |
| Idle power | at most 15% of sustained | 3.8% | 4.6% | own power-ratio check |
| Standard-cell power, 5.0 | idle at least 20% and sustained at least 5% under 4.0, without the SRAM clock-pin nets | 0.389 mW (64.9% under), 9.963 mW (27.2% under) | | power figure, 4.0 and 5.0 in one run |
| Standard-cell power, 6.0 | no target; per cycle beside 5.0 | 0.39 pJ idle, 10.07 pJ sustained per cycle | 0.571 and 12.290 mW, 0.48 pJ and 10.24 pJ per cycle | power figure, one layout |
| SRAM energy and clock-pin nets | 5.0: not higher than 4.0 in either window | 11.664 and 0.902 mW; nets 0.102 and 0 mW | 13.806 and 0.902 mW; nets 0.123 and 0 mW | power figure (nets an estimate) |
| Starting utilization | the 4.0 outline, 63% target within one point | 62.9%, spares 1.01 points beside it | 63.2%, spares 1.03 points | own floorplan check |
| Die area | 14,630 um2 | 14,626 um2 | 14,626 um2 | sign-off goals |
| Static IR drop | 5.0: 3% per rail, within the block's 2.03% share; 6.0: 2.03% | 0.89% | 1.15% | sign-off ir |
| Throughput | 4,200 (5.0) or 4,192 (6.0) cycles per stripe, 2.0 beats per cycle | 4,154 cycles, 2.0 | 4,154 cycles, 2.0 | sign-off goals |
| Scan | 16 chains within 10% | 529 to 541 flops, shift at 100 MHz | 530 to 536 flops | own scan check |
| Reset X, both resets, power-up | no control output unknown after reset | pass, pass, pass | pass, pass, pass | own reset checks, armed-flag run on the netlist |
| Spares | release 3.0 groups, reach 16 um, 100 ps margin | 72 groups; check and 3 faults pass | 78 groups; check with the level's list of 116 endpoints, the list fault and 3 faults pass | own spare check |
| Ports against the release before | 5.0: those of 4.0 in every cycle; 6.0: the core ports of 5.0 | 12 bench runs alike in every cycle; 2 of 2 faults caught | core ports alike in every cycle of 32 runs; `rp_ack` and `rp_rdata` later by up to one `cfg_clk` cycle; 60 printed lines accepted; 2 of 2 faults caught | lockstep run or report, printed-line comparison |
| Frozen, pins | 5.0: the ports and pin order of 4.0; 6.0: those of 5.0 | kept; LEF equal to that of 4.0 | kept | sign-off frozen, `make views-compare` |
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

## Status

Closed:

- All eight levels, releases 1.0, 1.1, 2.0, 3.0, 3.1, 4.0, 5.0 and 6.0,
  gave SIGNOFF PASS under the release bars in run `release_6_0`, one `make
  signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=2` from a fresh clone of
  commit 78ab015 with an empty build folder, and every own check passed
  on each layout. The final DEFs of releases 1.0 to 5.0 are byte-identical
  to those of run `release_5_0`, and that of 6.0 to run `lp1200_4`.
- Release 6.0 closes release 5.0 at 0.833 ns on its outline and pins. Its
  register port takes the acknowledge across one core cycle late, so that
  the configuration-reset table of the Interface Specification, section 8.2,
  holds at 1.2 GHz as it does for 5.0 at 1.0 GHz. Its core ports match 5.0
  in every cycle of 32 lockstep runs, and its 60 changed testbench lines
  are listed and accepted. Its spare check passes with a margin list of the
  116 endpoints that cannot keep the 100 ps ECO margin, and fails on a copy
  of the list with one endpoint dropped.
- The views of releases 1.1, 2.0, 3.0, 3.1, 4.0, 5.0 and 6.0 pass the view
  check, and the 6.0 LEF equals that of 5.0 (runs/release_6_0.rst).
- The commits after 78ab015 change documents and two own checks of 6.0:
  the reset X check runs at the period of the layout's constraints, and the
  lockstep report has a third deliberate fault. Both were run in the
  project's build folder on the same final DEFs and passed
  (runs/release_6_0.rst, section 5).

Open:

- No hand-off is accepted until the controller's top-level team accepts it.
  The views are checked by the project's own view check, and no more.
- Releases 1.0 to 3.0 and the grade of release 2.0 leave `armed` undefined
  at power-up with `rp_req` held high. Only releases 3.1 to 6.0 have the
  fix.
- Releases 4.0 to 6.0 need a new site and abstract at the top level, and
  their M9 straps stand at 10.8 um (integration notes, section 1.5).

## Known weaknesses

None of these fails a check. Those of releases 5.0 and 6.0 and those that
touch the hand-off are listed here; every release's full list, with
figures and runs, is in [doc/releases.rst](doc/releases.rst).

- Release 6.0's core reset stage clocks at the tree's mean, not ahead of it as planned, so `core_rst_n` keeps three hold buffers and is its worst setup path at +17.8 ps. The configuration stage clocks 37 ps ahead, which puts the `cfg_clk` skew at 46.5 ps against 15.0 ps in 5.0.
- Release 6.0's margin list holds 116 endpoints, 99 of them the issue queue's output stage behind `rq_ready`, which can be changed by a full-layer release only. The list is exact for one layout, so a new layout needs a new list.
- Release 6.0's `rp_ack` comes one `cfg_clk` cycle later than release 5.0 run at 1.2 GHz on about three accesses in four (KAVA-RBE Design Review, finding 48).
- Release 6.0's armed-flag power-up run keeps the core at 1.0 ns, since its bench is locked; a copy at 0.833 ns passed only outside the make targets.
- The lockstep runs of 5.0 against 4.0 and the report of 6.0 against 5.0 compare the ports at clock edges on RTL only, and unknown values match. No formal proof of 5.0 against 4.0 or of 6.0 against 5.0 is made.
- Release 5.0's core clock skew is 66.5 ps at SS (limit 80 ps) and its port-register skew 20.7 ps, since 151 more clock gates stand in the tree. It has 2,854 hold buffers against 2,386 in 4.0, and 5.0 and 6.0 keep boxes of rows free of cells until fill so that their spare groups find room.
- The floorplan target of 5.0 and 6.0 is 63%, the figure of the fixed 4.0 outline with their smaller netlists.
- The power figure leaves out the SRAMs' signal-pin energy and the nets that the SRAMs drive, and its SRAM clock-pin row rests on the abstract views' pin capacitance. Downsizing after repair was not tried.
- In 5.0 and 6.0, three mutants over all and four in control survive the sign-off bench. One holds the scanner's quiet term at 0, which changes only the power; the bound check `quiet_gate_shut` fails on it in the project's own runs, but sign-off's mutant runs leave bound assertions out.
- On the denser rows of 4.0 to 6.0 a spare tile may grow by 2 um a side up to seven times instead of three, and 4.0 and 5.0 repair to 110 ps above zero to give the ECO margin.
- The timing models carry the derates in setup and hold only, and a mirrored instance needs a chosen origin to keep pins on grid.
- The sign-off DRC samples the die in windows, and every SRAM figure is an estimate.
- The spare tables use the flow's own extraction, and constant-input flops are untimed.
- A register read just before a core reset may return its value, and a core reset can clear the read data while the acknowledge is still crossing (finding 53).
- Releases 3.1 to 6.0 no longer take a request raised more than two cycles before a configuration reset ends, which 1.1 and 3.0 took.

## Build and test

The test command, which continuous integration calls through `.ci/run`, is

    make ci

It runs the lock, design, bench, coverage and mutant checks of `kava_rbe`,
the RTL-only testbench runs of releases 1.0 and 1.1, the lock, design and
bench checks of the 1.1, grade, 3.1, 5.0 and 6.0 levels, the lock and design
checks of the base and of 4.0, the armed-flag runs on the 3.1 and 3.0
sources, a short lockstep run of 5.0 against 4.0, the checks in the table
below that need no layout, and, for release 1.0 and for 5.0 on the 4.0
outline, the flow through placement with its stage checks, the equivalence
proof of the placed netlist against the RTL, the early sign-off on the
placed DEF and the placement rules. The eight sign-off configurations run
side by side in the first step. It took 10 min 53 s on a fresh clone of
commit 066529a with an empty home folder on an idle machine, and 14 min
41 s on a clone of 78ab015 while the layout stages of run `release_6_0`
ran beside it. The 6.0 layout, its flow and its comparisons with 5.0 run
in `make signoff`.

    make signoff SIGNOFF_FLAGS=--release

builds release 1.0 from a clean checkout to GDS, then the release 1.1 ECO on
its routed layout, the grade and the spare-cell base on the release 1.1
layout, release 3.1 on the base, release 4.0 anew on its compact outline
after its flow through placement has passed the checks that CI ran on it,
release 5.0 on the outline and pins of the 4.0 layout, and release 6.0 on
those of the 5.0 layout. It runs the whole sign-off on all eight levels,
`SIGNOFF_JOBS` at a time (1 unless set), and then the project's own checks
on each layout, the spare check and its deliberate faults on the base, 4.0,
5.0 and 6.0, the armed-flag power-up run on the netlists of 3.0 to 6.0, the
power figure, lockstep run and lockstep faults of 5.0 against 4.0, and the
one-layout power figure, printed-line comparison and lockstep report of 6.0
against 5.0 with their faults. `SIGNOFF_FLAGS=--release` applies the
release bars. With `SIGNOFF_JOBS=2` it took 151.7 minutes on a fresh clone
of commit 78ab015 (run `release_6_0`, two sign-off runs of 8 threads side
by side on 15 cores), and the build folder grew to 35.1 GB, so leave at
least 40 GB free. The other targets are listed below.

| Command | Purpose |
|---|---|
| `make final`, `make gds` | release 1.0 layout and GDS |
| `make eco`, `make grade`, `make spare`, `make metal`, `make compact` | layouts of release 1.1, the grade, the base, release 3.1 and release 4.0 |
| `make compact-groute COMPACT_DIR=... CORE_UTILIZATION=... CORE_WIDTH= CORE_HEIGHT=` | outline trial of release 4.0 to global route in a folder of its own |
| `make metal-src`, `make metal-synth` | patched sources of release 3.1 and their synthesis |
| `make picture`, `make grade-picture`, `make spare-picture`, `make metal-picture`, `make compact-picture` | layout pictures (the last, releases 3.1 and 4.0 at one scale) |
| `make views` | hand-off views of release 1.1, the grade, the base and releases 3.1, 4.0, 5.0 and 6.0, with the view check |
| `make views-compare` | LEF views of the grade, the base and release 3.1 against that of release 1.1, the pins of the 4.0 LEF against it, the 5.0 LEF against that of 4.0 and the 6.0 LEF against that of 5.0 |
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

## Tools

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, KLayout, Verilator, ABC (`yosys-abc`), `patch`, Python 3 and the
machine's `signoff` command, which is the project's sign-off. Only SIGNOFF
PASS is signed off. The synthesis, layout, simulation and equivalence tools
and their versions are listed in the tool notes, KAVA-RBE flow tools, in
`tools/`.
