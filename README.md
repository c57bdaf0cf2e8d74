# KAVA-RBE

KAVA-RBE is the double-erasure rebuild prioritizer and reconstruction engine
of a RAID controller. It scans two bitmaps of a 16,384-stripe window for
declustered RAID-6 stripes (up to 16 data chunks plus P and Q, 4 KiB chunks)
that lost one or two chunks, requests the surviving chunks from the drive
fabric on North, takes them on two 64-bit survivor streams on South, folds
them into the P and Q syndromes in GF(2^8) and returns the lost chunks on
East. The block is closed flat on ASAP7 at 1.0 GHz with about 50,000 standard
cells and seven SRAM macros, as one hard macro that the controller places
twice.

![Routed layout](doc/layout.png)

## Status

The block is closed at every target of the requirements. A whole
`make signoff` from commit ee46b3b (RTL frozen, flow unchanged since) gave
SIGNOFF PASS, and every one of the project's own checks passed. The
figures below come from that layout, runs `frozen_record` and
`frozen_signoff` in `runs/runs.rst`. Figures that rest on the SRAMs are
estimates, because the macros have a typical timing view only. The table
compares each target with its measured figure and names the check that
measured it.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Core clock | 1.0 GHz, setup at SS with 5% OCV and 30 ps | +83.7 ps worst setup slack | sign-off slack, all modes |
| Hold | SS and FF, 8 ps uncertainty | +9.5 ps worst hold slack (FF) | sign-off slack, all modes |
| Port budgets | 400, 500, 450, 550 ps; register port 45% | constrained as specified | sign-off sdc, constrained |
| Clock insertion delay | at most 350 ps | 282.8 ps core, 264.2 ps cfg (SS) | own clock-tree check |
| Clock skew | at most 80 ps | 44.4 ps core, 13.5 ps cfg (SS) | own clock-tree check |
| SLVT share | at most 28% of cells | 1.2% (605 of 48,937 routed cells) | own SLVT check |
| Idle power | at most 15% of sustained | 8.3% (1.154 of 13.893 mW, TT) | own power-ratio check |
| Starting utilization, outline | 53%, about 3:2 | 53.2%, 159.2 x 105.8 um core | own floorplan check |
| Routing layers | signals M1 to M7, power M8 and M9 | no signal above M7 | sign-off routing |
| Static IR drop | at most 3% per rail | 2.03% | sign-off ir |
| Scan | 16 chains within 10% | 16 chains of 522 to 523 flops, shift passes at 100 MHz | own scan check |
| Stripe time | at most 4,200 cycles | 4,154 cycles | testbench workload |
| Sustained rate | 2.0 beats per cycle | 2.000 (N = 16 and N = 15) | testbench workload, n15 |
| Size | about 50,000 cells | 42,709 synthesized, 52,025 placed with taps | sign-off size, placement |
| DRC and LVS | clean | 0 markers beyond stock, LVS clean | sign-off drc, lvs |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off coverage |
| Mutants | 85% over all, 70% in control | 86.7% and 90% | sign-off mutants |

`ACC_ENTRIES` is 16, the entry count whose routed size comes nearest the
planned 50,000 cells. The placed design met timing at SS with +44 ps before
the clock tree.

Known weaknesses, none of which fails a check:

- Four of the 30 mutants over all modules survive: one clock gate's test
  enable stuck low, a write of accumulator metadata that a lane-0 beat always
  repeats, the group reset of one descriptor, which the descriptor-reuse test
  does not reach, and one age bit of the drop rule. Two of the 20 control
  mutants survive, both in the scanner's busy and row logic.
- A double-loss stripe set while another is held can wait about 300 cycles
  for admission while single-loss groups keep issuing, which the
  specification allows.
- A register read that completed in the core just before a core reset may
  return its value rather than zero.
- After a pattern change the reconstruction lane loses about three cycles,
  which lowers East throughput for N of 3 or less when stripes interleave.
- The ECO stage swaps threshold flavours and reroutes; it holds no spare
  cells for a functional change.
- The sign-off DRC samples 41 of 204 windows of the die, as it does for a
  block of this size.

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
| `signoff/`     | sign-off configuration, locked limits, open items, own checks |
| `doc/`         | specification, interface, design review, verification, integration |
| `runs/`        | table and records of the implementation runs                  |

## Use

The test command, which continuous integration runs, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the
flow through global placement with its stage checks, the equivalence proof of
the placed netlist against the RTL, the early sign-off on the placed DEF and
the placement rules. `make signoff` builds the block from a clean checkout to
GDS and runs the whole sign-off and the project's own checks. `make final`,
`make gds` and `make views` build the layout and the hand-off views.

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, KLayout, Verilator, Python 3 and the machine's `signoff` command,
which is the project's sign-off. The synthesis, layout, simulation and
equivalence tools and their versions are listed in `tools/README.rst`.
