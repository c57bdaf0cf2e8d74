.. ============================================================================
.. low_power_1200.rst
.. Layouts and sign-off runs of release 6.0: lp1200_probe to lp1200_4
.. ============================================================================

=================================
Runs lp1200_probe to lp1200_4
=================================

1. Start
========

Release 6.0 is release 5.0 closed at 0.833 ns on the outline and pins of
the final 5.0 layout (KAVA-RBE Block Specification, section 17). Before any
change, the final 5.0 layout (DEF 38db3635) was timed with the grade's
functional constraints and the SS parasitics of its own sign-off (run
lp1200_probe, ``make low-power-1200-paths-start``; the run itself called
``flow/paths.tcl`` with the same inputs). Three classes fell below zero,
all of them port paths, and the internal classes kept at least +4.0 ps.

================================================ ===== ======= ==========
Worst path of its class, func, SS                Cells Buffers Slack (ps)
================================================ ===== ======= ==========
``rq_ready`` to ``u_issue_queue.spare_data[16]`` 6     4       -21.2
``rq_ready`` to ``u_issue_queue.busy_q``         6     2       -18.5
``core_rst_n`` to ``u_core_reset.stage``         4     4       -16.7
``rc_tready`` to ``u_recon.pair_count[1]``       8     2       -4.9
into ``u_staging`` (``cur_count``)               15    7       +4.0
``bu_valid`` to ``u_scanner.bu_ready``           5     2       +20.3
slot pointer                                     13    2       +44.6
``sv1_tvalid`` to the input gate's enable        2     ..      +134.7
``sv0_tvalid`` to the input gate's enable        2     ..      +159.6
================================================ ===== ======= ==========

The ``core_rst_n`` path was its input buffer and three hold buffers. The
hold check of the test modes holds the pin from the mean arrival, and the
first stage sat on a leaf 27 ps behind the mean at FF, so repair delayed
the pin by three BUFx4 cells, 120 ps at SS inside a budget of 135 ps. The
pin-fed clock-gate enables of 5.0 kept their slack.

2. Runs
=======

Every run used ``make low-power-1200`` on 8 threads (about 7 minutes from
synthesis to the spare stages), then ``make signoff-command-low-power-1200``
and the own checks. Each row gives the layout's final DEF and what decided
the next run.

============== ======== =================================================
Run            DEF      Outcome
============== ======== =================================================
lp1200_1       1db20b35 own clock-tree check failed: core skew 82.6 ps at
                        SS; spare swaps to LVT alone left 141 endpoints
                        below the margin in a first try
lp1200_2       2ef624a0 every own check passed; sign-off failed the
                        bench's ``cfg_reset`` run and, from it, coverage,
                        mutants and gate-level simulation
lp1200_3       4d95aa88 SIGNOFF PASS (29 checks, recorded) and every own
                        check passed; the spare check failed on reach
lp1200_4       54f53a71 SIGNOFF PASS (29 checks, recorded), every own
                        check, the spare check with its list and faults,
                        the printed-line comparison and the lockstep
                        report passed
============== ======== =================================================

2.1 Run lp1200_1
----------------

The first placement read +40.2 ps of setup with ideal clocks at 63.3%
starting utilization (5,844.4 um2 of cells beside 2,879.2 um2 of SRAMs),
within the 5% of the period that the plan asks before routing, and global
route left no overflow. Repair aimed 20 ps above zero.

The swap stage of the spares stopped on its margin. With LVT swaps alone,
141 control endpoints within reach kept less than 100 ps::

   spare swap: round 5, 166 endpoints below 110 ps
   Error: spare_swap.tcl, 179 141 control endpoints within reach keep less than 100 ps

The stage now goes on to SLVT within the planned share
(``SPARE_SWAP_SLVT = 15``), which left 103 endpoints below the margin at
5.2% SLVT, every one of them fed from a port: the ``rq_ready`` output stage
of the issue queue, the two reset synchronizers, the pair registers behind
``rc_tready`` and the scanner's busy flag behind ``bu_valid``. They became
the level's margin list.

Each reset synchronizer's first stage hung one buffer higher up its tree
(``CTS_EARLY_SINKS``) took the core stage to 198.4 ps at SS, the earliest
sink of the core tree, and the own clock-tree check failed::

   CLOCK TREE FAIL func SS (extracted, no clock slew limit set): core_clk 8445 sinks insertion 281.0 ps skew 82.6 ps
   core_clk  earliest   198.4 ps at u_core_reset.stage$_DFF_P_/CLK

The core stage now hangs behind a ``BUFx2`` of its own, fed from the parent
net. Its sign-off run was stopped when the cause was known.

2.2 Run lp1200_2
----------------

The core skew fell to 55.1 ps, and every own check passed. Sign-off passed
25 checks with setup +31.8 ps and hold +6.2 ps, but the locked bench failed
one run on the RTL::

   test cfg_reset, seed 6, core period 0.833 ns, cfg phase 0.222 ns
   BENCH FAIL cfg_reset: request held through the reset: acknowledged at E(-1), before the reset ended (at 6834.222 ns)

A request raised in cycle -6 of a configuration reset is accepted at E-5.
At 1.0 GHz its acknowledge comes back through the crossing after the
synchronized reset holds (E-1), so the host never sees it, as the table of
the Interface Specification, section 8.2, gives. At 1.2 GHz the core side
answers sooner, and at this phase ``rp_ack`` rose at E-2. The unchanged 5.0
sources fail the same run at 0.833 ns, so no layout can mend it. The grade's
patch ``power_1200/rtl.patch`` delays the acknowledge toggle by one core
cycle before it crosses, which makes the round trip about as long in ns as
in 5.0 at 1.0 GHz. With it the bench passed 16 of 16 runs at 0.833 ns, and
the ``cfg_reset`` run printed the same table as release 5.0 does at 1.0 ns.
The change moves ``rp_ack`` by a cycle at some phases, so it was reviewed as
a change of the microarchitecture (KAVA-RBE Design Review, section 11,
findings 46 to 53).

2.3 Run lp1200_3
----------------

The patched sources passed every sign-off check (setup +29.0 ps on
``rq_ready``, hold +6.9 ps, static drop 1.09%) and every own check, but the
spare check failed on reach::

   FAIL reach   u_regport.held_wdata[4]$_DFFE_PP_ at (2.133, 61.965) has no SDFH spare within 16 um
   SPARE CHECK FAIL 7 items

The register-port flops by the ``rp_*`` pins filled the rows around them,
and the spare flops of their tiles landed about 10 um south. A second box
of six rows just south of those flops is now kept free until the fill
stage (``SPARE_ROOM``), beside the box of release 5.0.

2.4 Run lp1200_4
----------------

The spare flops of the register-port tile now stand at (4.0, 57.8) and
(4.0, 58.1) um. Sign-off gave SIGNOFF PASS with 29 checks and was recorded.
The spare check first failed on six update-word registers behind
``bu_data``, which the flow's extraction put above 100 ps and sign-off's at
92.1 to 94.0 ps. They are fed from the port, their gates were swapped, and
they joined the margin list. The stages after it rebuilt the same DEF
(54f53a71), and the check then passed::

   SPARE CHECK PASS 78 groups, 1014 spares, 1467 control flops within reach of all 9 types,
     spare flops in 16 chains, setup within reach worst +17.5 ps (margin 100 ps, 5 untimed, 110 listed below it, ...)
   SPARE FAULT list_dropped PASS the check fails on table (1), margin (1)
   SPARE FAULTS PASS 3 of 3 faults caught

3. Sign-off of run lp1200_4
===========================

Lines of the sign-off report::

   PASS  slack        54 of 54 items passed
   PASS  clocks       24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS kava_rbe_low_power_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   setup/func/SS          0.01775 ns (at least 0), core_rst_n to u_core_reset.stage$_DFF_P_/D
   port_skew/func/SS/core_clk  0.014465 ns (at most 0.04165), 0 of 402 port registers over
   drop/VDD               1.1486 % (at most 2.03), 8.04 mV at clkbuf_4_2__f__08842_ (83.808, 12.15)
   mutants all            90 % (at least 85), 27 of 30 caught
   mutants control        80 % (at least 70), 16 of 20 caught
   goals bench_stripe_cycles 4154 (at most 4192)

The worst path of each class after the grade, from ``make
low-power-1200-paths`` on the sign-off parasitics of lp1200_4 (the flow's
timer, func, SS), stands beside the start below.

================================= ================= ================
Class                             5.0 at 0.833 ns   6.0 (lp1200_4)
================================= ================= ================
``rq_ready`` into the issue queue -21.2 ps          +22.3 ps
``core_rst_n``                    -16.7 ps          +17.5 ps
``rc_tready`` into ``u_recon``    -4.9 ps           +56.5 ps
``bu_valid`` into the scanner     +20.3 ps          +86.0 ps
into ``u_staging``                +4.0 ps           +120.5 ps
scan move                         +86.8 ps          +152.4 ps
lanes to accumulator              +83.5 ps          +109.5 ps
accumulator loop                  +101.8 ps         +110.7 ps
``sv0``, ``sv1`` input gates      +159.6, +134.7 ps +153.7, +143.2 ps
================================= ================= ================

The reset remedy held for ``cfg_rst_n``, whose first stage clocks 37 ps
ahead of the mean at SS: one BUFx2 of hold delay is left on the pin in
place of three, and the path keeps +85.1 ps. The core stage did
not get ahead: its leaf arrived 10 ps behind the mean, so one level up and
its own ``BUFx2`` put it at the mean (256.4 ps against 254.2 ps), and repair
delayed the pin by three hold buffers again. The path keeps +17.5 ps (+17.8
ps at sign-off), against +20.3 ps in release 2.0.

The core tree's skew is 54.2 ps at SS by the own check. Read from the same
path report as the capture clock's latency less the launch's, with the
derates, it takes slack from the paths below. On a port path the launch is
the reference arrival.

=================================================== ============ ==========
Path                                                Capture less Slack (ps)
                                                    launch (ps)
=================================================== ============ ==========
``rq_ready`` to ``u_issue_queue.busy_q``            -33.4        +22.3
``rq_ready`` to ``u_issue_queue.out_data[14]``      -52.3        +26.0
``rq_ready`` to ``u_issue_queue.spare_data[47]``    -39.5        +26.4
``rc_tready`` to ``u_recon.u_out_gate`` enable      -126.0       +56.5
``sv0_tvalid`` to the stream 0 input gate's enable  -125.2       +153.7
staging bank 1 of stream 1 to ``g_lane[1]``         -71.3        +355.8
=================================================== ============ ==========

The output stage behind ``rq_ready`` clocks up to 52 ps ahead of the
reference, of which about 25 ps is the gap between the late launch and the
early capture, so its leaves sit about 8 to 27 ps ahead of the mean. The
pin-fed gate enables are timed to the gate's own clock, which leads its
flops by the tree below it, as planned.

4. Own checks of run lp1200_4
=============================

Every own check passed. The clock tree read 280.1 ps of insertion and
54.2 ps of skew for ``core_clk`` and 261.4 ps and 46.5 ps for ``cfg_clk``
at SS in every mode. The scan chains hold 530 to 536 flops, the SLVT share
is 5.6% against the planned 15%, the idle ratio 4.6%, and the floorplan
63.2% against the 63% target. Reset X, both resets at 0.833 ns and the
armed-flag power-up run on the 6.0 netlist passed.

The printed-line comparison (``make low-power-1200-waits``) passed with its
60 accepted differences, and its delayed copy failed on lines that differ.
The lockstep report (``make low-power-1200-lockstep``) passed every run at
0.833 and 1.0 ns with only ``rp_ack`` and ``rp_rdata`` differing, and both
of its faults failed it on a core-domain port (``bu_ready`` and
``rc_tdata``).

The power figure in its one-layout form (``make
power-figure-low-power-1200``, TT, sign-off parasitics) gave::

   POWER FIGURE PASS kava_rbe_low_power_1200: sustained 12.290 mW and idle 0.571 mW of standard cells,
     0.123 and 0.000 mW of them on SRAM clock-pin nets, SRAMs 13.806 and 0.902 mW, idle ratio 4.6%

5. Checks on the flow changes
=============================

The early sinks, the own buffer of an early sink, the SLVT swaps and the
margin list act only where a level sets them. After ``flow/cts.tcl``,
``flow/spare_swap.tcl`` and ``flow/spare_final.tcl`` had changed, ``make
low-power`` rebuilt release 5.0 from its clock tree on and wrote the same
final DEF (38db3635). The release run checks releases 1.0 to 4.0.

Not run in these layouts: the own four-state checks at 0.833 ns kept the
1.0 ns core period of their benches (reset X and the armed-flag power-up
run), as the review notes in finding 51. The reset X check now takes the
period of the layout's constraints and passed at 0.833 ns on the RTL and
the routed netlist of lp1200_4; the armed-flag bench is locked at 1.0 ns.
