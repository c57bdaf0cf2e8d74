.. ============================================================================
.. power_4_0.rst
.. Power figure and attribution of release 4.0: run power_4_0
.. ============================================================================

===============
Run power_4_0
===============

1. Run
======

``make power-figure-compact`` ran the power figure on the release 4.0 layout
of run release_4_0 (final DEF 4386dc60) alone, with sign-off's TT parasitics
of that run, on 4 threads in 165 s: about 60 s of gate-level workload run,
50 s of timer and 30 s of counting SRAM edges in the dump. It gave ``POWER
FIGURE PASS kava_rbe_compact``. The windows are those of the locked bench,
4,911.5 to 17,199.5 ns (sustained, 12,288 cycles) and 21,686.5 to 23,686.5
ns (idle, 2,000 cycles), with activity on 100.0% of the pins in both.

The standard-cell totals agree with the idle-ratio check of run
release_4_0, which reads the flow's parasitics, within 1.2%:

=============== ===================== ======================
Window          Idle-ratio check      Power figure
=============== ===================== ======================
sustained       13.974 mW             13.813 mW
idle            1.225 mW              1.217 mW
idle ratio      8.8%                  8.8%
=============== ===================== ======================

2. Attribution
==============

The groups of the figure are given below in mW at TT. They add up to the
reader's totals with no difference, and the clock rows with the SRAM
clock-pin nets to its clock group (3.5735 and 0.6134 mW).

====================================== ========= ======
Group                                  Sustained Idle
====================================== ========= ======
clock tree above the leaf buffers      1.0612    0.2316
leaf buffers                           2.3764    0.2707
flops behind a clock gate              6.1507    0.0036
flops on the free clocks               0.6780    0.5670
combinational cells                    3.4110    0.0334
standard cells without the SRAM        13.6773   1.1063
clock-pin nets
SRAM clock-pin nets (estimate)         0.1360    0.1111
coefficient SRAM                       0.1296    0.1289
double-loss bitmap                     0.1302    0.1289
single-loss bitmap                     0.1289    0.1289
each of the four staging banks         2.8189    0.1289
====================================== ========= ======

The units are given below, sustained and idle, in mW. A cell with no unit in
its name takes the unit of what it drives, or else counts as other.

============== ======= ====== ====== ======= ============= ====== ======
Unit           Flops   Tree   Leaf   Gated   Free-clock    Comb.  Total
                                     flops   flops
============== ======= ====== ====== ======= ============= ====== ======
staging        2,800   0.194  1.198  3.222   0.362         1.007  5.982
               (215)   0.032  0.091  0.001   0.260         0.004  0.387
accumulator    2,349   0.400  0.240  0.636   0.004         0.914  2.193
               (3)     0.001  0.001  0.001   0.004         0.005  0.011
issue queue    1,530   0.174  0.300  0.731   0.007         0.045  1.255
               (5)     0.012  0.005  0.001   0.006         0.005  0.029
lanes          471     0.042  0.227  1.015   0.004         0.663  1.951
               (3)     0.001  0.000  0.000   0.004         0.001  0.006
reconstruction 707     0.029  0.145  0.241   0.147         0.324  0.886
               (114)   0.009  0.059  0.001   0.138         0.005  0.212
scanner        277     0.047  0.156  0.305   0.024         0.005  0.538
               (20)    0.000  0.004  0.000   0.024         0.005  0.034
register port  389     0.000  0.030  0.000   0.126         0.002  0.158
               (175)   0.000  0.030  0.000   0.126         0.001  0.156
reset          6       0      0      0       0.006         0      0.006
               (6)     0      0      0       0.006         0      0.006
other                  0.177  0.081  0       0             0.452  0.709
                       0.177  0.081  0       0             0.009  0.267
============== ======= ====== ====== ======= ============= ====== ======

The flops column gives each unit's flops with those on the free clocks in
brackets; the clock trees hold 1,180 cells, 873 of them leaf buffers.

In the sustained window each staging bank is enabled on 6,144 of 12,288
edges of each of its two clock pins, the coefficient SRAM on 3 and the
double-loss bitmap on 6. In the idle window no SRAM is enabled, and the
bitmaps' clock is held by the scanner's gate.

3. Reading
==========

Idle is half flops on the free clocks (0.567 of 1.106 mW): the survivor
input and allocation registers of the staging unit, the East register, and
the register port, whose 175 such flops are mostly on ``cfg_clk`` and stay
ungated. The data registers among them have load enables and take the gates
of section 16.3 of the specification. In the sustained window the staging
unit's gated flops (3.22 mW) are the largest source: the slot records and
counts and the order ring clock behind a unit gate that is open in every
cycle of a rebuild, though each loads only with an allocation or a beat of
its own slot. The scanner's 0.54 mW is held open by its set-bit counters.

4. Not checked
==============

The macros' signal-pin energy (0.013 pJ a toggle) and the switching of the
nets that the macros drive (about 35 uW sustained in the reader's macro
group) are left out of every figure. The enabled-edge counts were read from
the dump; a monitor in the simulation, not kept, gave the same counts on
seven of the eleven clock pins, which cover every SRAM.
