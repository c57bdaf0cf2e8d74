# KAVA-RBE

KAVA-RBE is the double-erasure rebuild prioritizer and reconstruction engine
of a RAID controller. It scans two bitmaps of a 16,384-stripe window for
declustered RAID-6 stripes (up to 16 data chunks plus P and Q, 4 KiB chunks)
that lost one or two chunks, rebuilds double-loss stripes first, requests the
surviving chunks from the drive fabric on North, takes them on two 64-bit
survivor streams on South, folds them into the P and Q syndromes in GF(2^8)
and returns the lost chunks on East. The block is closed flat on ASAP7 at
1.0 GHz with about 50,000 standard cells and seven SRAM macros, as one hard
macro that the controller places twice.

<img src="doc/layout_compact.png" width="720" alt="Releases 3.1 and 4.0 side by side at one scale (runs release_3_1 and release_4_0)">

Release 3.1 (left, run `release_3_1`, final DEF 4422fc8b) and release 4.0,
the compact derivative (right, run `release_4_0`, final DEF 4386dc60), at
one scale: cells coloured by unit, spare cells in black.

## Targets and results

The table gives the targets of release 3.1 (level `kava_rbe_metal`) and of
release 4.0 (level `kava_rbe_compact`), the release 3.1 function placed and
routed anew on an outline 17.7% smaller. Both columns come from run
`release_4_0`, a fresh clone of commit 971ce12 that built releases 1.0,
1.1, 2.0, 3.0, 3.1 and 4.0 and signed all six off under the release bars;
the 3.1 figures equal those of run `release_3_1`, whose layout it rebuilt
byte for byte. Figures that rest on the SRAMs are estimates, because the
macros have a typical timing view only.

| Target | Limit | Release 3.1 | Release 4.0 | Check |
|---|---|---|---|---|
| Core clock | 1.0 GHz, setup at SS with 5% OCV and 30 ps | +117.6 ps | +137.0 ps (`rq_ready`) | sign-off slack, all modes |
| Hold | SS and FF, 8 ps uncertainty | +5.6 ps at FF | +5.4 ps at FF (`sv0_tuser[2]`) | sign-off slack, all modes |
| Port budgets | 400, 500, 450, 550 ps in func; register port 45% | met; port registers within 16.9 ps (core) and 2.0 ps (cfg) of the mean arrival | met; within 10.4 ps and 0.9 ps | sign-off sdc, slack and clocks |
| Clock insertion delay | at most 350 ps | 291.2 ps core, 255.7 ps cfg at SS | 282.8 ps, 253.9 ps | own clock-tree check, every mode and corner |
| Clock skew | at most 80 ps | 46.4 ps core, 14.0 ps cfg at SS | 45.5 ps, 16.5 ps | own clock-tree check |
| SLVT share | at most 28% of cells | 1.9% | 3.0% | own SLVT check |
| Idle power | at most 15% of sustained | 8.4% | 8.8% | own power-ratio check |
| Starting utilization | 53% within one point (1.0 to 3.1); 65% within one point (4.0, its own target) | 53.2%, spares 0.82 points beside it | 65.0%, spares 1.01 points beside it | own floorplan check |
| Die area | 17,781 um2 (1.0 to 3.1); 15,600 um2 (4.0) | 17,781 um2 | 14,626 um2 | sign-off goals |
| Static IR drop | at most 3% per rail; 4.0 within the block's 2.03% share | 2.04% | 1.10% | sign-off ir |
| Scan | 16 chains within 10% | 527 to 537 flops, shift at 100 MHz | 531 to 536 flops, shift at 100 MHz | own scan check |
| Reset X, both resets, power-up | no control output unknown after reset | pass, pass; held request of a power-up reset not taken | pass, pass, pass | own reset checks, armed-flag run on the netlist |
| Spares | release 3.0 groups, reach 16 um, 100 ps margin | 71 groups; check and 3 faults pass | 72 groups; check and 3 faults pass | own spare check |
| Frozen, pins | 3.1: metal only on 3.0; 4.0: ports and pin order of 3.1 | 0 cells changed, 15 nets rerouted; LEF equal to 1.1 | ports and pin order kept; pins alike to 1.1 by name, edge, order and layer | sign-off frozen, `make views-compare` |
| DRC and LVS | clean | clean | clean | sign-off drc, lvs |
| Coverage, mutants | 90%; 85% and 70% | 100% and 100%; 27 of 30 and 17 of 20 | the same | sign-off coverage, mutants |

## Releases

Each release is signed off as its own level of the sign-off command. The
table gives the commit and run of each release's figures. Run `release_4_0`
also rebuilt the layouts of releases 1.0, 1.1, 2.0, 3.0 and 3.1 byte for
byte and signed them off again. Every release's figures, pictures and records are
described in [doc/releases.rst](doc/releases.rst).

| Release | What it is | Level | Commit, run | State |
|---|---|---|---|---|
| 1.0 | first full-layer release | `kava_rbe` | bf79f41, `release_1_0` | signed off |
| 1.1 | functional ECO on release 1.0 | `kava_rbe_eco` | bd187dd, `release_1_1` | signed off |
| 2.0 | 1.2 GHz speed grade of release 1.1 | `kava_rbe_1200` | d6ba68e, `release_2_0b` | signed off |
| 3.0 | spare-cell base of release 1.1 | `kava_rbe_spare` | 3d30f95, `release_3_0` | signed off |
| 3.1 | metal-only fix of the register port's armed flag on the 3.0 base | `kava_rbe_metal` | 1522171, `release_3_1` | signed off |
| 4.0 | compact derivative of 3.1, full layers on a 17.7% smaller outline | `kava_rbe_compact` | 971ce12, `release_4_0` | signed off |

## Status

Closed:

- Releases 1.0, 1.1, 2.0, 3.0, 3.1 and 4.0 gave SIGNOFF PASS under the
  release bars in run `release_4_0`, with every own check passing on each
  layout, the spare check passing on the base and on 4.0 and failing on its
  three deliberate faults on both, and the armed-flag power-up run failing
  on the 3.0 netlist and passing on the 3.1 and 4.0 netlists. The final
  DEFs of 1.0 to 3.1 are byte-identical to those of run `release_3_1`.
- Release 4.0 meets every target of release 1.0 on its own outline: 65%
  starting utilization, chosen by a trial of 62% and 65% (run
  `compact_trial`), a die of 14,626 um2 against the limit of 15,600, and a
  static drop of 1.10%, within the block's 2.03% share.
- Release 3.1 is made in metal and vias alone: sign-off's frozen check holds
  its base layers, placement and clock tree to release 3.0.
- The hand-off views of release 1.1, the grade, the base, 3.1 and 4.0 pass
  the view check; the LEF views of the grade, the base and 3.1 equal that
  of release 1.1, and the pins of the 4.0 LEF match release 1.1 in name,
  direction, edge, order and layer (run `release_4_0`).

Open:

- No hand-off is accepted until the controller's top-level team accepts it.
  The views are checked by the project's own view check, and no more.
- Releases 1.0 to 3.0 and the grade leave `armed` undefined at power-up
  with `rp_req` held high. Only releases 3.1 and 4.0 have the fix.
- Release 4.0 needs a new site and abstract at the top level, and its M9
  straps stand at 10.8 um (integration notes, section 1.5).

## Known weaknesses

None of these fails a check. Each is given in full, with its figures and
runs, under its release in [doc/releases.rst](doc/releases.rst).

- Three mutants over all and three in control survive the sign-off bench, and one is caught only by `make command-turn`.
- The update flood with commands holds its command count at the window's end only.
- Under a stream of sets of new stripes of one class, no wait bound holds for any one stripe of that class.
- The wait after a rebuild that left its bit set is derived but not measured, and no directed run reaches scanner stages 2 and 3.
- A register read just before a core reset may return its value.
- After a pattern change the reconstruction lane loses about three cycles, which slows East for N of 3 or less when stripes interleave.
- The timing models carry the derates in setup and hold only, and a mirrored instance needs a chosen origin to keep pins on grid.
- The double-loss wait with every slot in use is held to 15 + 4N cycles, a bound of the testbench's own derivation.
- The seed of the RTL-only runs does not reach the testbench's main process, so extra seeds vary mainly the `cfg_clk` phase.
- The ECO stages stop on a patch that adds or removes a clock gate, latch or SRAM, or moves a register to another clock.
- Sign-off's netlist runs of release 1.1 and the grade hold no reset of both domains, which an own check runs instead.
- The testbench rounds each half period to 1 ps, so the grade's runs clock the core at 0.834 ns.
- The grade's least setup slack is on `rq_ready` and the reset inputs, and its flow drops the `scan_en` setup check into the configuration registers.
- The sign-off DRC samples the die in windows, and every SRAM figure is an estimate.
- The base has more spare groups than planned, its spare table uses the flow's own extraction, and constant-input flops are untimed.
- Two datapath spare groups hang their flops on clock stubs longer than the 8 um that the flow aims for.
- Release 3.1 no longer takes a request raised more than two cycles before a configuration reset ends, which 1.1 and 3.0 took.
- The armed-flag runs have no timing and move the reset pins only at falling edges of `cfg_clk`.
- The 64 random starts of `random_start` meet the one start state that fails 3.0 only at seed 1, so `forced_start` holds that state.
- The picture of the fix names group 28 and its seven spares.
- The spare check matches a spare gate's tied inputs by pin direction, not by function.
- Releases 3.0 and 3.1 read a static drop of 2.04%, 0.01 point over the 2.03% share that release 1.1 states for the block; only release 4.0 was held to that share.
- The outline trial's congestion maps count whole routing guides and so overstate the use; the router's own overflow and fullest-area figures decided.
- On the denser rows of 4.0 a spare tile may grow by 2 um a side up to seven times instead of three, and the bitmap pair moved from the trial's 0.19 to 0.22 of the core width so that the register port's flops have spare flops within reach.
- Release 4.0's repair aims 110 ps above zero to give the ECO margin, and its placement rule bounds placed utilization at 0.76 from its own density budget, where the 53% outline has 0.70.
- The 1.2 GHz grade is not rebuilt on the compact outline.

## Build and test

The test command, which continuous integration calls through `.ci/run`, is

    make ci

It runs the lock, design, bench, coverage and mutant checks of `kava_rbe`,
the RTL-only testbench runs of releases 1.0 and 1.1, the lock, design and
bench checks of the 1.1, grade, base and 3.1 levels, the lock and design
checks of 4.0, the armed-flag runs on the 3.1 and 3.0 sources, the checks in
the table below that need no layout, and, for release 1.0 and for 4.0 on its
compact outline, the flow through placement with its stage checks, the
equivalence proof of the placed netlist against the RTL, the early sign-off
on the placed DEF and the placement rules. It took 20 min 19 s on a fresh
clone of commit 971ce12 with an empty home folder, beside the release run.

    make signoff SIGNOFF_FLAGS=--release

builds release 1.0 from a clean checkout to GDS, then the release 1.1 ECO on
its routed layout, the grade and the spare-cell base on the release 1.1
layout, release 3.1 on the base, and release 4.0 anew on its compact
outline, and runs the whole sign-off and the project's own checks on all
six, with the spare check and its deliberate faults on the base and on
4.0, and the armed-flag power-up run on the netlists of 3.0, 3.1 and 4.0.
`SIGNOFF_FLAGS=--release` applies the release bars. The other targets are
listed below.

| Command | Purpose |
|---|---|
| `make final`, `make gds` | release 1.0 layout and GDS |
| `make eco`, `make grade`, `make spare`, `make metal`, `make compact` | layouts of release 1.1, the grade, the base, release 3.1 and release 4.0 |
| `make compact-groute COMPACT_DIR=... CORE_UTILIZATION=... CORE_WIDTH= CORE_HEIGHT=` | outline trial of release 4.0 to global route in a folder of its own |
| `make metal-src`, `make metal-synth` | patched sources of release 3.1 and their synthesis |
| `make picture`, `make grade-picture`, `make spare-picture`, `make metal-picture`, `make compact-picture` | layout pictures (the last, releases 3.1 and 4.0 at one scale) |
| `make views` | hand-off views of release 1.1, the grade, the base, release 3.1 and release 4.0, with the view check |
| `make views-compare` | LEF views of the grade, the base and release 3.1 against that of release 1.1, and the pins of the 4.0 LEF against it |
| `make spare-armed-map` | armed-flag fix mapped and timed on the base's spares |
| `make paths`, `make grade-paths` | worst paths of the 1.0 and grade layouts after a sign-off run |
| `make bench-rtl` | RTL-only testbench runs |
| `make grade-waits`, `make grade-port-trace` | waits of the grade against release 1.1, bitmap port trace |
| `make command-hold`, `make command-turn` | deliberate-fault copies of the bitmap port |
| `make release10-scan` | scan progress runs on the release 1.0 RTL, which must fail |
| `make spare-check`, `make spare-faults`, `make spare-check-cases` | spare check on the base, on its deliberate faults and on its hand-written cases |
| `make metal-tests-rtl`, `make metal-tests-netlist`, `make metal-tests-mutant` | armed-flag runs on the 3.1 and 3.0 sources, on their routed netlists, and on a mutant of the 3.1 rule |
| `make signoff-own-compact`, `make compact-spare-check`, `make compact-tests-netlist` | own checks, spare check with its faults, and the armed-flag power-up run on release 4.0 |

## Tools

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, KLayout, Verilator, ABC (`yosys-abc`), `patch`, Python 3 and the
machine's `signoff` command, which is the project's sign-off. Only SIGNOFF
PASS is signed off. The synthesis, layout, simulation and equivalence tools
and their versions are listed in the tool notes, KAVA-RBE flow tools, in
`tools/`.
