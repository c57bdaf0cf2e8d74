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

![Final layout of run release_1_0 (commit bf79f41): units by colour, SRAMs named, pin groups on their edges](doc/layout.png)

## Targets and results

The block meets every target of the requirements. The figures below come
from run `release_1_0`, a whole `make signoff` from a fresh clone of commit
bf79f41 with an empty build folder. Its RTL, bench and flow are those of
commit 0427c9a, whose fresh clone built the same layout in run
`release_record` (`runs/runs.rst`). Figures that rest on the SRAMs are estimates, because the macros have
a typical timing view only. The table gives each target, its measured figure
and the check that measured it.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Core clock | 1.0 GHz, setup at SS with 5% OCV and 30 ps | +96.6 ps worst setup slack | sign-off slack, all modes |
| Hold | SS and FF, 8 ps uncertainty | +8.5 ps worst hold slack (FF) | sign-off slack, all modes |
| Port budgets | 400, 500, 450, 550 ps in func; register port 45% | worst setup slack at SS by interface, inputs and outputs: sv0 +163.5/+371.5, sv1 +149.1/+363.0, rc +138.0/+218.3, rq +93.2/+202.5, bu +125.3/+203.9, rp +1,632/+1,884 ps; worst port hold at FF +8.2 ps (sv1 input) | sign-off sdc and slack, `make paths` |
| Clock insertion delay | at most 350 ps | 291.0 ps core, 255.3 ps cfg (SS) | own clock-tree check |
| Clock skew | at most 80 ps | 46.6 ps core, 13.8 ps cfg (SS) | own clock-tree check |
| SLVT share | at most 28% of cells | 1.8% (909 of 49,401 routed standard cells) | own SLVT check |
| Idle power | at most 15% of sustained | 8.0% (1.127 of 14.110 mW, TT, from reset) | own power-ratio check |
| Starting utilization, outline | 53%, about 3:2, die at most 17,781 um2 | 53.2%, 159.2 x 105.8 um core, 161.4 x 110.2 um die | own floorplan check, sign-off goals |
| Routing layers | signals M1 to M7, power M8 and M9 | no signal above M7 | sign-off routing |
| Static IR drop | at most 3% per rail | 2.03% | sign-off ir |
| Scan | 16 chains within 10% | 16 chains of 523 to 524 flops, shift passes at 100 MHz | own scan check |
| Stripe time | at most 4,200 cycles | 4,154 cycles | testbench workload |
| Sustained rate | 2.0 beats per cycle | 2.000 (N = 16 and N = 15) | testbench workload, n15 |
| Double-loss first | single-loss stripes only when none remain | no single-loss group starts while a double-loss stripe waits; wait 36 cycles at most with every slot in use | testbench double_first |
| Size | about 50,000 cells | 42,445 synthesized, 49,401 routed standard cells without taps and fill | sign-off size, placement |
| DRC and LVS | clean | 0 markers beyond stock, LVS clean | sign-off drc, lvs |
| Coverage | 90% of lines and branches | 100% of lines, 99.5% of branches | sign-off coverage |
| Mutants | 26 of 30 over all, 14 of 20 in control | 27 of 30 and 18 of 20 | sign-off mutants |

`ACC_ENTRIES` is 16. The entry count was chosen on the routed count with
well taps, 52,025 cells for the frozen RTL, which came nearest the planned
50,000 against the trial synthesis of 12 to 24 entries (`runs/runs.rst`). The
count without taps and fill, 49,401 here, gives the same choice.

## Release 1.0

Release 1.0 is commit bf79f41, with the documents and records that follow
it. A fresh clone with an empty build folder ran `make signoff` with
`SIGNOFF_FLAGS=--release` (run `release_1_0`), which rebuilt the block to GDS
and gave SIGNOFF PASS with every own check passing, and then `make views`
built and checked every hand-off view. Run `release_record` before it renewed
`runs/signoff.csv`. Both are recorded in `runs/release.rst`.

Closed:

- Every target above, on one layout, with SIGNOFF PASS.
- The hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF,
  standalone SDC of each mode, scan chain table), built by `make views` and
  checked by the project's own view check. The integration notes are in
  `doc/integration.rst`.

Open:

- The hand-off is not accepted until the controller's top-level team accepts
  it. The views are built and checked by the project's own view check, and
  no more.

Known weaknesses, none of which fails a check:

- Three mutants over all modules and two in control survive, each with the
  reason that no port shows it (`doc/verification.rst`, section 7): a lane-1
  metadata write that a lane-0 beat always repeats, a group reset that never
  meets a choice in the same cycle, a scanner busy term that only adds clock
  activity, a read-modify-write row load that every operation repeats, and a
  clock gate's test enable, which only the RTL-only test-mode run shows.
- Repeated bitmap sets in rows ahead of a waiting double-loss stripe move the
  scan back each time, and an update every two cycles keeps the scan off the
  bitmap port, so either can delay a waiting stripe for as long as it lasts.
- A register read that completed in the core just before a core reset may
  return its value rather than zero, and the register port's armed flag is
  undefined at power-up when `rp_req` is held high through the reset.
- After a pattern change the reconstruction lane loses about three cycles,
  which lowers East throughput for N of 3 or less when stripes interleave.
- The timing models carry the block's derates in setup and hold only, so the
  top level derates the block's clock-to-output and insertion delay as one of
  its cells. Mirrored instances put pins off the top's track grid unless the
  origin is chosen for it (`doc/integration.rst`).
- The interface bounds the double-loss wait only with a slot free. With every
  slot in use the testbench holds it to 15 + 4N cycles, a bound of its own
  derivation (36 of 47 cycles measured at N = 8).
- `make paths` reads the port slacks 3 to 20 ps below sign-off on the same
  parasitics, a gap that was not traced, so its port figures above are a
  lower bound.
- The ECO stage swaps threshold flavours and reroutes; it holds no spare
  cells for a functional change.
- The sign-off DRC samples 41 of 204 windows of the die, as it does for a
  block of this size, and every SRAM figure is an estimate.

## Contents

| Folder         | Contents                                                      |
|----------------|---------------------------------------------------------------|
| `rtl/`         | SystemVerilog RTL, one module per file, top `kava_rbe`        |
| `models/`      | behavioural models of the three SRAM macros                   |
| `tb/`          | self-checking testbench                                       |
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
checks, the RTL-only testbench runs (`make bench-rtl`), the flow through
global placement with its stage checks, the equivalence proof of the placed
netlist against the RTL, the early sign-off on the placed DEF and the
placement rules. `make signoff` builds the block from a clean checkout to GDS
and runs the whole sign-off and the project's own checks, and
`SIGNOFF_FLAGS=--release` applies the release bars. `make final`, `make gds`
and `make picture` build the layout and its picture, `make views` builds the
hand-off views and checks them, and `make paths` reports the worst paths of
the final layout after a sign-off run.

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, KLayout, Verilator, Python 3 and the machine's `signoff` command,
which is the project's sign-off. The synthesis, layout, simulation and
equivalence tools and their versions are listed in `tools/README.rst`.
