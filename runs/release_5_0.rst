.. ============================================================================
.. release_5_0.rst
.. Release 5.0 sign-off of all seven layouts
.. ============================================================================

=================
Run release_5_0
=================

1. Run
======

The run starts from a fresh clone of commit 6ffcfc7 beside the project,
with an empty build folder, so the lock check runs. ``make signoff`` built
release 1.0 to GDS, the functional ECO of release 1.1, the 1.2 GHz grade,
the spare-cell base of release 3.0, release 3.1 on the base, release 4.0 on
its compact outline, and release 5.0 on the outline and pins of the 4.0
layout. It ran the whole sign-off of each of the seven configurations under
the release bars, two at a time (``SIGNOFF_JOBS=2``, 8 threads each), then
the own checks on each layout, the spare check and its deliberate faults on
the base, 4.0 and 5.0, the armed flag's power-up run on the netlists of
3.0, 3.1, 4.0 and 5.0, the power figure of 5.0 against 4.0, and the
lockstep run of 5.0 against 4.0 with its two deliberate faults. ``make
views`` then built and checked the hand-off views of release 1.1, the
grade, the base, 3.1, 4.0 and 5.0, and ``make views-compare`` compared
their LEF views.

::

   git clone <repository> release && cd release
   make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=2
   make views views-compare spare-armed-map metal-picture compact-picture low-power-picture

``make signoff`` took 150.5 minutes (9,030 s): the seven layouts 25
minutes, the seven sign-off runs 99 minutes and the own checks 26 minutes.
The views, map and pictures took 7 minutes. Run release_4_0 took 189
minutes for six levels run one after the other.

Free disk before the run was 83.2 GB of 270.6 GB. The build folder held
31.2 GB at the end (31,187,892,507 bytes), and free disk fell to 52.0 GB.

The final DEFs, by the first eight digits of their MD5 sums, are 28e5080e
(1.0), d299f976 (1.1), e390a16a (grade), f89cdd0b (base), 4422fc8b (3.1)
and 4386dc60 (4.0), byte-identical to those of run release_4_0, and
38db3635 for release 5.0, as in run low_power_4. The three pictures that
the run drew again (``doc/layout_metal.png``, ``doc/layout_compact.png``
and ``doc/layout_low_power.png``) equal the committed files: the clone's
working tree was clean after the run.

2. Sign-off
===========

All seven configurations gave SIGNOFF PASS under the release bars, with no
open item. The verdicts and the lines of release 5.0 follow.

::

   SIGNOFF PASS kava_rbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kava_rbe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kava_rbe_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kava_rbe_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kava_rbe_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kava_rbe_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kava_rbe_low_power: 30 passed; not applicable: antenna, rebuilt, levels, faults

   kava_rbe_low_power:
   PASS  frozen       2 of 2 items passed, 166 s
   PASS  equiv        6 of 6 items passed, 454 s
   PASS  slack        54 of 54 items passed, 384 s
   PASS  clocks       24 of 24 items passed, 816 s
   PASS  lvs          7 of 7 items passed, 285 s
   PASS  drc          3 of 3 items passed, 1192 s
   PASS  ir           2 of 2 items passed, 1180 s
   PASS  gatesim      24 of 24 items passed, 1373 s
   PASS  mutants      2 of 2 items passed, 1531 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s

The log also holds one ``SIGNOFF PARTIAL kava_rbe_compact`` line with 5
checks passed. It is the early sign-off of the 4.0 flow through placement
(``ci-compact-flow``), which runs only the checks that apply before
routing and is not a verdict on the layout.

Release 5.0 read +148.1 ps of setup and +7.7 ps of hold, 42.1 mW and a die
of 14,626 um2, and release 4.0 +137.0 ps, +5.4 ps, 54.8 mW and 14,626 um2,
as in runs low_power_4 and release_4_0. Sign-off's mutant check on 5.0
caught 27 of 30 over all and 16 of 20 in control. The seven survivors are
those of run low_power_5, the scanner's quiet term held at 0 among them.

3. Own checks
=============

Every own check passed on the seven layouts, and none failed. Each layout
gave 16 PASS lines (floorplan, scan shift, two reset-X runs, both resets,
nine clock-tree lines, SLVT share and power ratio), 112 in all. The lines of
release 5.0 and the checks that the releases share:

::

   FLOORPLAN PASS utilization 62.9% (target 63%), core 145.044 x 95.040 um (aspect 1.526), die 147.204 x
   99.360 um, cells 5797.9 um2 and macros 2879.2 um2 from synth.v, spares and ties 1080 cells, 139.6 um2
   or 1.01 points of utilization in final.v
   SCAN SHIFT PASS final.v: 16 chains of 529 to 541 flops, 9727 bits compared at 100 MHz
   CLOCK TREE PASS func SS (extracted, no clock slew limit set): core_clk 8446 sinks insertion 290.3 ps
   skew 66.5 ps tree slew 56.0 ps; cfg_clk 95 sinks insertion 260.1 ps skew 15.0 ps tree slew 48.2 ps
   SLVT SHARE PASS 3.0% (1403 SLVT, 3833 LVT, 41519 RVT of 46755 standard cells, ...)
   POWER RATIO PASS 3.8% (idle 0.391 mW over 21686.5 to 23686.5 ns, sustained 10.193 mW over 4911.5
   to 17199.5 ns, standard cells, TT, ...)

   SPARE CHECK PASS 71 groups, 923 spares, ... setup within reach worst +115.3 ps (base)
   SPARE CHECK PASS 72 groups, 936 spares, ... setup within reach worst +142.3 ps (4.0)
   SPARE CHECK PASS 72 groups, 936 spares, 1466 control flops within reach of all 9 types, spare flops
   in 16 chains, setup within reach worst +145.8 ps (margin 100 ps, 5 untimed) (5.0)
   SPARE FAULTS PASS 3 of 3 faults caught                      (each of the base, 4.0 and 5.0)

   METAL TESTS NETLIST PASS powerup fails on 3.0 and passes on 3.1 as expected
   METAL TESTS NETLIST PASS powerup passes on 4.0 as expected
   METAL TESTS NETLIST PASS powerup passes on 5.0 as expected

   POWER FIGURE PASS kava_rbe_low_power against kava_rbe_compact: idle standard cells without SRAM
   clock-pin nets 0.351, sustained standard cells without SRAM clock-pin nets 0.728, sustained SRAMs
   1.000, idle SRAMs 1.000, sustained SRAM clock-pin nets 0.753, idle SRAM clock-pin nets 0.000,
   idle ratio 3.9%

   LOCKSTEP RUN PASS +test=workload: 27983 core_clk and 6996 cfg_clk edges, 4.6 s
   ...                                                          (12 runs of the locked bench)
   LOCKSTEP NOTE never changed in these runs: scan_out
   LOCKSTEP PASS 12 runs of release 5.0 against release 4.0, no mismatch
   LOCKSTEP FAULTS PASS 2 faults, each stopped on a mismatch

The power ratio check reads 3.8% from its own reader, and the power figure
3.9%, because the figure's idle ratio counts the SRAM clock-pin nets in
the sustained standard cells. The floorplan check read 53.2% on releases
1.0, 1.1, the base and 3.1, 53.4% on the grade and 65.0% on 4.0, each
within a point of its target.

4. Views
========

::

   VIEW CHECK PASS 19 passed, 0 failed      (each of 1.1, the grade, the base, 3.1, 4.0 and 5.0)
   VIEWS COMPARE PASS .../kava_rbe_1200/views/kava_rbe.lef against .../kava_rbe_eco/views/kava_rbe.lef ...
   VIEWS COMPARE PASS .../kava_rbe_spare/views/kava_rbe.lef against ...
   VIEWS COMPARE PASS .../kava_rbe_metal/views/kava_rbe.lef against ...
   VIEWS COMPARE PASS .../kava_rbe_compact/views/kava_rbe.lef against .../kava_rbe_eco/views/kava_rbe.lef:
   kava_rbe 147.204 x 99.36 um, 463 signal pins alike in name, direction, use, edge, order along the edge
   and layer
   VIEWS COMPARE PASS .../kava_rbe_low_power/views/kava_rbe.lef against
   .../kava_rbe_compact/views/kava_rbe.lef: kava_rbe 147.204 x 99.36 um, 465 pins and 544 pin shapes
   alike in name, order, direction, use, layer and shape

5. Power figure and attribution
===============================

The power figure of the run (``build/power_figure/power_figure.rst``), in
mW at TT with each layout's sign-off TT parasitics, over the windows of
the locked bench (sustained 4911.5 to 17199.5 ns, 12,288 cycles; idle
21686.5 to 23686.5 ns, 2,000 cycles). The SRAM clock-pin nets are an
estimate, since their load is the abstract view's pin capacitance.

============================================ ========= ========= ===== ===========
Figure                                       4.0       5.0       Ratio Target
============================================ ========= ========= ===== ===========
idle standard cells without SRAM clock nets  1.1063    0.3888    0.351 0.80 or less
sustained, the same                          13.6773   9.9631    0.728 0.95 or less
sustained SRAMs                              11.6643   11.6643   1.000 not higher
idle SRAMs                                   0.9023    0.9023    1.000 not higher
sustained SRAM clock-pin nets                0.1360    0.1023    0.753 not higher
idle SRAM clock-pin nets                     0.1111    0.0000    0.000 not higher
============================================ ========= ========= ===== ===========

Attribution by group:

====================================== ========= ========= ====== ======
Group                                  4.0,      5.0,      4.0,   5.0,
                                       sustained sustained idle   idle
====================================== ========= ========= ====== ======
clock tree above the leaf buffers      1.0612    1.3409    0.2316 0.1490
leaf buffers                           2.3764    1.3196    0.2707 0.0924
flops behind a clock gate              6.1507    3.7816    0.0036 0.0048
flops on the free clocks               0.6780    0.1136    0.5670 0.1123
combinational cells                    3.4110    3.4074    0.0334 0.0303
standard cells without SRAM clock nets 13.6773   9.9631    1.1063 0.3888
====================================== ========= ========= ====== ======

Attribution by unit (standard cells without the SRAM clock-pin nets):

============= ========= ========= ====== ======
Unit          4.0,      5.0,      4.0,   5.0,
              sustained sustained idle   idle
============= ========= ========= ====== ======
g_lane[0]     0.9842    0.9951    0.0022 0.0075
g_lane[1]     0.9663    0.9858    0.0035 0.0055
u_accumulator 2.1933    2.2048    0.0111 0.0085
u_cfg_reset   0.0006    0.0006    0.0006 0.0006
u_core_reset  0.0049    0.0101    0.0049 0.0101
u_issue_queue 1.2552    1.2781    0.0287 0.0226
u_recon       0.8855    0.7704    0.2116 0.0378
u_regport     0.1579    0.0866    0.1561 0.0850
u_scanner     0.5376    0.0126    0.0340 0.0121
u_staging     5.9824    3.0439    0.3870 0.0518
other         0.7094    0.5750    0.2665 0.1472
total         13.6773   9.9631    1.1063 0.3888
============= ========= ========= ====== ======

Each SRAM's energy is the same in both layouts: the staging banks are
enabled on 6,144 of 12,288 edges of each clock pin in the sustained window
and on none in the idle window, in both. In 5.0, 8,367 of the 8,530 flops
clock behind a gate, against 7,988 of 8,529 in 4.0, and the clock trees
hold 1,572 cells (1,032 leaf buffers) against 1,180 (873).

Leakage, summed from the per-cell figures of the same run
(``cells_idle.json`` and ``cells_sustained.json`` of each layout), is
0.041 mW of the 0.389 mW idle standard-cell power of 5.0 and 0.036 mW of
its 10.065 mW sustained (with the SRAM clock-pin nets), and 0.041 and
0.036 mW in 4.0. The savings are in switching and internal power. A swap of
low-threshold cells to RVT, which acts mainly on leakage, has little left
to save at TT; downsizing after repair, which would act on switching and
internal power, was not tried.

6. Release 5.0 against release 4.0
==================================

=============================== ===================== =====================
Figure                          Release 5.0           Release 4.0
=============================== ===================== =====================
die                             147.204 x 99.360 um,  147.204 x 99.360 um,
                                14,626 um2            14,626 um2
starting utilization            62.9% (target 63%)    65.0% (target 65%)
setup at SS                     +148.1 ps             +137.0 ps
hold at FF                      +7.7 ps               +5.4 ps
port-register skew (core, cfg)  20.7 ps, 0.9 ps       10.4 ps, 0.9 ps
insertion, skew (core, SS)      290.3 ps, 66.5 ps     282.8 ps, 45.5 ps
insertion, skew (cfg, SS)       260.1 ps, 15.0 ps     253.9 ps, 16.5 ps
static drop                     0.89%                 1.10%
sign-off power at TT            42.1 mW               54.8 mW
idle ratio (own check)          3.8%                  8.8%
idle standard cells (figure)    0.389 mW              1.106 mW
sustained standard cells        9.963 mW              13.677 mW
SLVT share                      3.0%                  3.0%
standard cells (placed)         46,755                50,044
spare groups, spares            72, 936               72, 936
spare reach, worst setup        +145.8 ps             +142.3 ps
scan chains                     529 to 541 flops      531 to 536 flops
mutants (all, control)          27 of 30, 16 of 20    27 of 30, 17 of 20
=============================== ===================== =====================

Every figure of the table comes from this run: the port-register skews
from sign-off's clocks check (func, SS), the mutants from its mutant check,
and the rest from its record figures and the own checks.
