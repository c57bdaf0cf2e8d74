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

<img src="doc/layout_metal.png" width="600" alt="Release 3.1: the whole block and a close view of its metal-only fix (runs metal_2 and release_3_1, final DEF 4422fc8b)">

Release 3.1 (runs `metal_2` and `release_3_1`, final DEF 4422fc8b): the
whole block, and the spare group that takes the fix enlarged beside it with
its rerouted nets coloured by metal layer.

## Targets and results

The table gives the targets of release 3.1, the metal-only fix of the
register port's `armed` flag on the release 3.0 base (level
`kava_rbe_metal`), against the figures of run `release_3_1`. That run is a
fresh clone of commit 1522171 that built releases 1.0, 1.1, 2.0, 3.0 and
3.1 and signed all five off under the release bars. Figures that rest on
the SRAMs are estimates, because the macros have a typical timing view only.

| Target | Limit | Measured, run `release_3_1` | Check |
|---|---|---|---|
| Core clock | 1.0 GHz, setup at SS with 5% OCV and 30 ps | +117.6 ps worst setup slack | sign-off slack, all modes |
| Hold | SS and FF, 8 ps uncertainty | +5.6 ps at FF (`sv1_tuser[7]`) | sign-off slack, all modes |
| Port budgets | 400, 500, 450, 550 ps in func; register port 45% | every budget met; port registers within 16.9 ps (core) and 2.0 ps (cfg, with the new flop behind `rp_req`) of the mean arrival | sign-off sdc, slack and clocks |
| Clock insertion delay | at most 350 ps | 291.2 ps core, 255.7 ps cfg at SS | own clock-tree check, every mode and corner |
| Clock skew | at most 80 ps | 46.4 ps core, 14.0 ps cfg at SS | own clock-tree check |
| SLVT share | at most 28% of cells | 1.9% (962 of 50,603) | own SLVT check |
| Idle power | at most 15% of sustained | 8.4% (1.197 of 14.312 mW) | own power-ratio check |
| Starting utilization | 53% within one point | 53.2%, spares and ties 0.82 points beside it | own floorplan check |
| Static IR drop | at most 3% per rail | 2.04% | sign-off ir |
| Scan | 16 chains within 10% | 16 chains of 527 to 537 flops, shift passes at 100 MHz | own scan check |
| Reset X, both resets | no control output unknown after reset; both resets on the netlist | pass, pass; a request held through a power-up reset is not taken | own reset checks, armed-flag runs |
| Frozen against release 3.0 | metal only: base layers, places, clock tree, pins, order, outline | 0 cells added, removed, moved or resized, 15 nets rerouted; LEF view equal to releases 1.1 and 3.0 | sign-off frozen and goals, `make views-compare` |
| DRC and LVS | clean | 0 markers beyond stock, LVS clean | sign-off drc, lvs |
| Coverage, mutants | 90%; 85% and 70% | 100% and 100%; 27 of 30 and 17 of 20 | sign-off coverage, mutants |

## Releases

Each release is signed off as its own level of the sign-off command. The
table gives the commit and run of each release's figures. Run `release_3_1`
also rebuilt the layouts of releases 1.0, 1.1, 2.0 and 3.0 byte for byte
and signed them off again. Every release's figures, pictures and records are
described in [doc/releases.rst](doc/releases.rst).

| Release | What it is | Level | Commit, run | State |
|---|---|---|---|---|
| 1.0 | first full-layer release | `kava_rbe` | bf79f41, `release_1_0` | signed off |
| 1.1 | functional ECO on release 1.0 | `kava_rbe_eco` | bd187dd, `release_1_1` | signed off |
| 2.0 | 1.2 GHz speed grade of release 1.1 | `kava_rbe_1200` | d6ba68e, `release_2_0b` | signed off |
| 3.0 | spare-cell base of release 1.1 | `kava_rbe_spare` | 3d30f95, `release_3_0` | signed off |
| 3.1 | metal-only fix of the register port's armed flag on the 3.0 base | `kava_rbe_metal` | 1522171, `release_3_1` | signed off |

## Status

Closed:

- Releases 1.0, 1.1, 2.0, 3.0 and 3.1 gave SIGNOFF PASS under the release
  bars in run `release_3_1`, with every own check passing on each layout,
  the spare check passing on the base and failing on its three deliberate
  faults, and the armed-flag power-up run failing on the 3.0 netlist and
  passing on the 3.1 netlist. The final DEFs of 1.0, 1.1, 2.0 and 3.0 are
  byte-identical to those of run `release_3_0`.
- Release 3.1 is made in metal and vias alone: sign-off's frozen check holds
  its base layers, placement and clock tree to release 3.0.
- The hand-off views of release 1.1, the grade, the base and release 3.1
  pass the view check, and the LEF views of the grade, the base and 3.1
  equal that of release 1.1 (run `release_3_1`).

Open:

- No hand-off is accepted until the controller's top-level team accepts it.
  The views are checked by the project's own view check, and no more.
- Releases 1.0 to 3.0 and the grade leave `armed` undefined at power-up
  with `rp_req` held high. Only release 3.1 has the fix.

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

## Build and test

The test command, which continuous integration calls through `.ci/run`, is

    make ci

It runs the lock, design, bench, coverage and mutant checks of `kava_rbe`,
the RTL-only testbench runs of releases 1.0 and 1.1, the lock, design and
bench checks of the 1.1, grade, base and 3.1 levels, the armed-flag runs on
the 3.1 and 3.0 sources, the checks in the table below that need no layout, and the flow through global placement with its
stage checks, the equivalence proof of the placed netlist against the RTL,
the early sign-off on the placed DEF and the placement rules.

    make signoff SIGNOFF_FLAGS=--release

builds release 1.0 from a clean checkout to GDS, then the release 1.1 ECO on
its routed layout, the grade and the spare-cell base on the release 1.1
layout, and release 3.1 on the base, and runs the whole sign-off and the
project's own checks on all five, with the spare check and its deliberate
faults on the base and the armed-flag power-up run on the netlists of 3.0
and 3.1.
`SIGNOFF_FLAGS=--release` applies the release bars. The other targets are
listed below.

| Command | Purpose |
|---|---|
| `make final`, `make gds` | release 1.0 layout and GDS |
| `make eco`, `make grade`, `make spare`, `make metal` | layouts of release 1.1, the grade, the base and release 3.1 |
| `make metal-src`, `make metal-synth` | patched sources of release 3.1 and their synthesis |
| `make picture`, `make grade-picture`, `make spare-picture`, `make metal-picture` | layout pictures |
| `make views` | hand-off views of release 1.1, the grade, the base and release 3.1, with the view check |
| `make views-compare` | LEF views of the grade, the base and release 3.1 against that of release 1.1 |
| `make spare-armed-map` | armed-flag fix mapped and timed on the base's spares |
| `make paths`, `make grade-paths` | worst paths of the 1.0 and grade layouts after a sign-off run |
| `make bench-rtl` | RTL-only testbench runs |
| `make grade-waits`, `make grade-port-trace` | waits of the grade against release 1.1, bitmap port trace |
| `make command-hold`, `make command-turn` | deliberate-fault copies of the bitmap port |
| `make release10-scan` | scan progress runs on the release 1.0 RTL, which must fail |
| `make spare-check`, `make spare-faults`, `make spare-check-cases` | spare check on the base, on its deliberate faults and on its hand-written cases |
| `make metal-tests-rtl`, `make metal-tests-netlist`, `make metal-tests-mutant` | armed-flag runs on the 3.1 and 3.0 sources, on their routed netlists, and on a mutant of the 3.1 rule |

## Tools

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, KLayout, Verilator, ABC (`yosys-abc`), `patch`, Python 3 and the
machine's `signoff` command, which is the project's sign-off. Only SIGNOFF
PASS is signed off. The synthesis, layout, simulation and equivalence tools
and their versions are listed in the tool notes, KAVA-RBE flow tools, in
`tools/`.
