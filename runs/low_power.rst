.. ============================================================================
.. low_power.rst
.. Layouts and sign-off runs of release 5.0: low_power_1 to low_power_5
.. ============================================================================

===============================
Runs low_power_1 to low_power_5
===============================

1. Run low_power_1
==================

``make low-power`` built release 5.0 on 8 threads in about 5 minutes from
the first power patch: the gates on the survivor input, allocation, East,
register-access, update-word and mismatch registers, the quiet term of the
scanner's gate, and a gate for each staging slot's record and count. The
East register's gate opened on a compare of the register with the pair
head. Four checks failed.

- The gate-level workload run stopped at the first East beat, in the power
  figure and in the idle-ratio check alike::

     BENCH FAIL scoreboard: East data of stripe 21 position 16 beat 0 is
     xxxxxxxxxxxxxxxx ... (at 866.500 ns)

  The East register powers up unknown, so in a four-state netlist the
  compare is unknown, the gate passes an unknown clock and the flops stay
  unknown. The RTL run passed, because an RTL flop loads on a rise from 0 to
  X. The gate now opens on ``out_dirty``, a flag set in reset and whenever
  the pair head may have moved, and cleared by a load.
- Sign-off's design check failed on the held-value checks, which were a
  file of the bench::

     fail bench/inside: 2 places where the bench reaches inside the design:
     power/power_checks.sv:51 bind rbe_scanner, power/power_checks.sv:95 bind rbe_recon

  The checks became a file of the design description: the design check then
  passed 14 of 14, and the RTL read of the rtl check gave the same 110,960
  cells with or without them.
- Sign-off's rtl check could not read the RTL::

     error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

  The slot fields and the order ring were arrays whose elements now load on
  many gated clocks, which the reader takes as memories with write ports on
  64 clocks. Each slot's fields and each ring entry became registers of
  their own, and the read gave no memory.
- The floorplan check and the placement rule read 62.9% against 65%. The
  gates replace a multiplexer per flop, so the netlist is 4.6% smaller (5,798
  against 6,080 um2 of cells) on the fixed 4.0 core; the target became 63%.

2. Run low_power_2
==================

The layout with those fixes (``make low-power``, 5 min 11 s) and the whole
sign-off on 8 threads gave 29 checks passed and failed only the record, as
the level had no row in runs/signoff.csv yet::

   PASS  equiv        6 of 6 items passed, 500 s
   PASS  rtl          6 of 6 items passed, 1211 s
   PASS  ir           2 of 2 items passed, 1522 s
   PASS  mutants      2 of 2 items passed, 1784 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL kava_rbe_low_power (not signed off): 29 passed; failed: record

Setup read +141.3 ps and hold +6.4 ps. Every own check passed, with 66.6 ps
of core skew at SS, and the spare check passed with its three faults. The
power figure against release 4.0 failed one target, by a tenth of a
microwatt:

============================================ ========= ========= =====
Figure (mW)                                  4.0       5.0       Ratio
============================================ ========= ========= =====
idle standard cells without SRAM clock nets  1.1063    0.4503    0.407
sustained, the same                          13.6773   10.1710   0.744
sustained SRAM clock-pin nets                0.1360    0.1112    0.818
idle SRAM clock-pin nets                     0.1111    0.1112    1.001
============================================ ========= ========= =====

In idle the nine clock pins of the staging banks and the coefficient SRAM
still toggle on the free clock in both releases, and 5.0's routing gave
those nets slightly more wire. Every access of those SRAMs comes from a
beat, a slot, a segment or a request that holds its unit's gate open, so
they were moved onto their units' gated clocks, with checks that every
access meets the gate open (``bank_gate_open`` and
``coefficient_gate_open``). The run was stopped while its record run went
on.

3. Run low_power_3
==================

With the staging banks and the coefficient SRAM on their units' clocks,
``make low-power`` (4 min 45 s) and the whole sign-off with ``--record``
gave SIGNOFF PASS with 29 checks, setup +145.5 ps and hold +9.0 ps, and
wrote the level's rows of runs/signoff.csv. The lockstep run and its two
faults, and every own check, passed. The power figure met every target::

   POWER FIGURE PASS kava_rbe_low_power against kava_rbe_compact: idle standard
   cells without SRAM clock-pin nets 0.394, sustained standard cells without
   SRAM clock-pin nets 0.730, sustained SRAMs 1.000, idle SRAMs 1.000,
   sustained SRAM clock-pin nets 0.753, idle SRAM clock-pin nets 0.000, idle
   ratio 4.3%

The spare check failed on reach alone, and two of its deliberate faults then
failed as well, because they too tripped the reach::

   FAIL reach   u_staging.g_stream[0].in_tag[15]$_DFF_P_ at (43.443, 2.295) has no SDFH spare within 16 um
   SPARE CHECK FAIL 1 items

The south rows between 33 and 53 um held 243 hold buffers against 165 in
release 4.0, and 2 filler cells against 74, once the survivor input flops
clocked behind their gate; the layout has 2,854 hold buffers against
2,386. The nearest free span wide enough for a spare flop (1.35 um) lay
16.4 um from the flop. Aiming each control group at the place whose
farthest flop is nearest, instead of the mean place, moved no spare, since
no free site lay nearer; that change was dropped.

4. Run low_power_4
==================

A box of six rows in the channel between the two west staging banks (40.5
to 44.5 um, 4.32 to 5.94 um), among the stream 0 input flops, is kept free
of cells by a placement blockage from global placement to the fill stage
(``SPARE_ROOM``). A first box at 42.0 to 46.0 um covered the row-end cells
by the bank and stopped detailed placement (DPL-0033). With the second box,
``make low-power`` built the layout twice with the same final DEF
(38db3635), and the spare check passed on the flow's parasitics::

   SPARE CHECK PASS 72 groups, 936 spares, 1466 control flops within reach of all 9 types,
   spare flops in 16 chains, setup within reach worst +143.6 ps (margin 100 ps, 5 untimed)

The two flow scripts that read the box do nothing without it: ``make
compact``, ``make final`` and ``make grade`` ran global placement and the
fill stage of releases 4.0, 1.0 and 2.0 again and gave the same final DEFs
as run release_4_0 (4386dc60, 28e5080e and e390a16a), so the layouts of
1.1, 3.0 and 3.1 that start from them did not run again.

The whole sign-off with ``--record`` then gave SIGNOFF PASS with 29 checks
and renewed the level's rows of runs/signoff.csv::

   PASS  slack        54 of 54 items passed
   PASS  clocks       24 of 24 items passed
   PASS  ir           2 of 2 items passed, 1309 s
   PASS  mutants      2 of 2 items passed, 1556 s
   SIGNOFF PASS kava_rbe_low_power: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup read +148.1 ps (``rq_ready`` to ``u_issue_queue.spare_data[16]``),
hold +7.7 ps at FF (``rp_wdata[23]`` to ``u_regport.held_wdata[23]``),
port-register skew 20.7 ps at SS, and the static drop 0.89% on VDD at
``clkbuf_sram_5``. Every own check passed, the spare check with the
sign-off parasitics kept 145.8 ps within reach and caught its three
faults, the view check passed 19 of 19, and the 5.0 LEF equals that of 4.0
(465 pins, 544 pin shapes). The power figure of both layouts:

============================================ ========= ========= =====
Figure (mW)                                  4.0       5.0       Ratio
============================================ ========= ========= =====
idle standard cells without SRAM clock nets  1.1063    0.3888    0.351
sustained, the same                          13.6773   9.9631    0.728
sustained SRAMs                              11.6643   11.6643   1.000
idle SRAMs                                   0.9023    0.9023    1.000
sustained SRAM clock-pin nets                0.1360    0.1023    0.753
idle SRAM clock-pin nets                     0.1111    0.0000    0.000
============================================ ========= ========= =====

The attribution of 5.0 by group, in mW, against that of 4.0 (run
power_4_0):

====================================== ========= ========= ====== ======
Group                                  4.0,      5.0,      4.0,   5.0,
                                       sustained sustained idle   idle
====================================== ========= ========= ====== ======
clock tree above the leaf buffers      1.0612    1.3409    0.2316 0.1490
leaf buffers                           2.3764    1.3196    0.2707 0.0924
flops behind a clock gate              6.1507    3.7816    0.0036 0.0048
flops on the free clocks               0.6780    0.1136    0.5670 0.1123
combinational cells                    3.4110    3.4074    0.0334 0.0303
====================================== ========= ========= ====== ======

In 5.0, 8,367 of the 8,530 flops clock behind a gate, against 7,988; the
163 left on the free clocks are the handshake, synchronizer, busy and reset
flops and the register port's ``cfg_clk`` flops. The staging unit fell from
5.98 to 3.04 mW in the sustained window, and the scanner from 0.54 to
0.01 mW.

Sign-off's mutant check caught 27 of 30 over all and 16 of 20 in control.
One control survivor holds the scanner's quiet term at 0, which leaves the
gate open as in 4.0 and changes only the power. The check
``quiet_gate_shut`` was added after the run: a cycle with no work, taken
from the scanner's state, must find the gate shut, and a copy with the
quiet term at 0 fails it 24,806 times in the workload run. The other six
survivors lie where those of earlier releases survived.

5. Run low_power_5
==================

The whole sign-off of the same layout under the release bars (``make
signoff-command-low-power SIGNOFF_FLAGS=--release``, at commit e02e74e,
with ``quiet_gate_shut`` bound) gave SIGNOFF PASS with 30 checks, the record
compared within its bounds::

   PASS  mutants      2 of 2 items passed, 1515 s
   SIGNOFF PASS kava_rbe_low_power: 30 passed; not applicable: antenna, rebuilt, levels, faults

The same seven mutants survived, the quiet term held at 0 among them:
sign-off's mutant runs read the design without its bound assertions, so
only a difference at the ports catches a mutant there, and this one makes
none. It stays listed. The release run of all seven levels from a fresh
clone is run release_5_0 (runs/release_5_0.rst).
