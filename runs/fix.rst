.. ============================================================================
.. fix.rst
.. Layouts and sign-off runs of release 6.1: fix_1 to fix_3
.. ============================================================================

=====================
Runs fix_1 to fix_3
=====================

1. Start
========

Release 6.1 is release 6.0 with four fixes of the RTL (KAVA-RBE Block
Specification, section 18), placed and routed anew on the die, rows and pins
of the final 6.0 layout (DEF 54f53a71) with every setting of release 6.0.
Before the first layout the patched sources passed the locked bench's 12
runs at 0.833 ns with the scoreboard of ``fix/tb.patch`` (``signoff run
--only design,bench`` on a trial copy). Synthesis gave 39,309 cells and
8,387 flops against 39,322 and 8,386 for 6.0, the extra flop being the
configuration side's copy of ``cfg_up``, and 4.4% SLVT against 3.4%.

2. Runs
=======

Every run used ``make fix`` on 8 threads (about 7 minutes from synthesis to
the spare stages), then ``make signoff-command-fix`` and the own checks. The
table gives each run's final DEF and what decided the next run.

============== ======== =================================================
Run            DEF      Outcome
============== ======== =================================================
fix_1          none     the spare swap stage stopped: 105 control
                        endpoints within reach kept less than the 100 ps
                        ECO margin, and the level had no margin list yet
fix_2          3317cca1 the spare stages ran again with the new list;
                        sign-off passed 29 checks and failed the record,
                        which held no row of the level; every own check
                        passed
fix_3          3317cca1 sign-off again with ``--record``, after the read
                        data's crossing reason was corrected (KAVA-RBE
                        Design Review, finding 60): SIGNOFF PASS with 29
                        checks
============== ======== =================================================

The spare stage of run fix_1 reported the lines below. The 105 endpoints are
99 registers of the issue queue's output stage behind ``rq_ready``, three
registers of the East pair counter behind ``rc_tready``, the two first
reset stages, and one internal register, ``quarter_slot[1][3]``, which keeps
+91.2 ps after the swaps. They form ``spare/kava_rbe_fix_margin.txt``, with
the flow's slack. The spare check of run fix_2 read +101.1 ps on the
internal register with the sign-off parasitics and noted it.

::

    endpoints_in_reach             1468
    lvt_swaps                       720
    worst_endpoint_ps              30.0
    below_margin                    105
    setup_after_ps                 30.0
    hold_after_ps                   4.8

3. Figures
==========

The figures of the final layouts of releases 6.0 and 6.1 are given below,
from sign-off (run release_6_0 for 6.0, run fix_3 for 6.1) and from the own
checks.

=================================== ===================== =====================
Figure                              Release 6.0           Release 6.1
=================================== ===================== =====================
setup, func, SS                     +17.8 ps (core_rst_n) +26.9 ps (rq_ready)
hold, FF                            +9.0 ps               +6.8 ps (rp_wdata[1])
``core_rst_n`` to its first stage   +17.8 ps, 3 hold      +37.4 ps, 1 hold
                                    buffers               buffer
core insertion and skew, SS         280.1 and 54.2 ps     286.8 and 60.4 ps
``cfg_clk`` skew, SS                46.5 ps               36.9 ps
static drop                         1.15%                 0.97%
sign-off power                      50.3 mW               50.4 mW
SLVT share                          5.6%                  6.1%
idle ratio                          4.6%                  3.9%
starting utilization                63.2%                 63.3%
spare groups, listed endpoints      78, 116               72, 105
stripe cycles, beats per cycle      4,154, 2.0            4,154, 2.0
mutants                             27 of 30, 16 of 20    27 of 30, 16 of 20
=================================== ===================== =====================

The worst setup path of each class in run fix_3, from the sign-off SS
parasitics (``make fix-paths``), is given below.

================================================ ===== ======= ==========
Worst path of its class, func, SS                Cells Buffers Slack (ps)
================================================ ===== ======= ==========
``rq_ready`` to ``u_issue_queue.busy_q``         7     3       +27.5
``core_rst_n`` to ``u_core_reset.stage``         2     ..      +37.4
``scan_in[0]`` to ``u_regport.rp_rdata[5]/SI``   3     3       +41.6
``rc_tready`` to ``u_recon.pair_count[1]``       8     2       +51.7
into ``g_lane[0]`` (``m_q``)                     11    3       +94.7
into ``u_scanner`` (row pointer)                 12    2       +105.5
accumulator loop                                 12    4       +107.6
into ``u_staging`` (``cur_count``)               11    1       +121.8
slot pointer                                     12    1       +139.3
================================================ ===== ======= ==========

The select change added two flop outputs to the single-loss term of the
select, and ``rq_ready`` stays out of it. The worst path is again
``rq_ready`` into the output stage.

4. Checks
=========

Every own check of release 6.0 passed on the 6.1 layout: scan shift (16
chains of 530 to 538 flops), reset X on RTL and netlist (4,423 checks at
0.833 ns), the both-resets run on the netlist, the clock tree in every mode
and corner, SLVT share, idle ratio, floorplan, the spare check with its list
and its four faults, the armed-flag power-up run on the netlist, and the
one-layout power figure. The fault runs passed 8 of 8 outcomes, the
printed-line comparison against 6.0 passed with 22 accepted lines and
failed on the delayed copy, and the lockstep report passed. The views passed
the view check, 19 of 19, and the LEF equals that of 6.0.

The runs that set ``CTRL.RUN`` start the register file in two states, since
its epoch and read data take no reset. On the netlist this takes the
simulator off its fast path, so the both-resets run took about 2 minutes and
the workload about 4.5 minutes, against seconds in release 6.0. The idle
standard-cell power of the power figure fell from 0.571 to 0.488 mW. The
groups of the power figures of both layouts, from run release_6_1, put the
whole step in the clock tree above the leaf buffers, which runs in every
idle cycle: 0.174 mW in 6.1 against 0.256 mW in 6.0. The leaf buffers,
flops and combinational cells differ by less than 0.01 mW. The tree of a
new layout is built anew, and the tree above the leaves was not examined
further.
