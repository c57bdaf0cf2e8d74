.. ============================================================================
.. compact_layout.rst
.. First layouts and sign-off runs of release 4.0: compact_1 to compact_3
.. ============================================================================

=======================================
Runs compact_1, compact_2 and compact_3
=======================================

1. Run compact_1
================

``make compact`` on 8 threads, with the outline of run compact_trial and the
repair margin of run compact_spares_2, built the layout in 4 min 23 s (final
DEF af127f6e, byte-identical to the 7-thread build of compact_spares_2).
Then ``make signoff-command-compact SIGNOFF_FLAGS=--record``,
``make signoff-own-compact``, ``make compact-tests-netlist`` and
``make views-compact`` ran on it.

::

   PASS  frozen       2 of 2 items passed, 174 s
   PASS  equiv        6 of 6 items passed, 190 s
   PASS  slack        54 of 54 items passed, 472 s
   PASS  ir           2 of 2 items passed, 1308 s
   PASS  drc          3 of 3 items passed, 1228 s
   PASS  mutants      2 of 2 items passed, 1497 s
   SIGNOFF PASS kava_rbe_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   FLOORPLAN PASS utilization 65.0% (target 65%), core 145.044 x 95.040 um (aspect 1.526), ...
   SCAN SHIFT PASS final.v: 16 chains of 530 to 535 flops, 9636 bits compared at 100 MHz
   METAL TESTS NETLIST PASS powerup passes on 4.0 as expected
   VIEW CHECK PASS 19 passed, 0 failed
   VIEWS COMPARE PASS .../kava_rbe_compact/views/kava_rbe.lef against .../kava_rbe_eco/views/kava_rbe.lef:
   kava_rbe 147.204 x 99.36 um, 463 signal pins alike in name, direction, use, edge, order along the
   edge and layer (west 118, east 95, south 166, north 84)

All 16 own checks passed. Sign-off read +137.1 ps of setup and +7.7 ps of
hold, 54.8 mW, and a static drop of 2.18% on VDD (15.3 mV at
``u_staging.g_stream[1].u_bank0``, at (76.81, 19.10) um) and 2.16% on VSS.
That is within the limit of 3% but over the block's share of 2.03%, which
the plan of release 4.0 keeps so that the top level keeps its 0.97%
(design review, finding 31).

The cause, read from sign-off's voltage map in 10 um bins: the drop
gathers over the south band, where the four staging banks (1.8 mW each in
their views) and the densest logic sit. The band's worst bins read 10 to
15 mV, against 9 to 14 mV in release 3.1, because the same power now comes
from a die 9% narrower and 10% lower, with its top straps (M7 to M9, 21.6
um) at the same pitch, so fewer straps feed each bank. The bank at 72.6 to
81.0 um has its nearest M7 to M9 straps 1.5 um west of it and 11.7 um east
of it.

The ``check`` step of CI failed twice on this level and was mended: it read
the release 1.0 floorplan, because the top-level make exports its names
(now passed by ``ci-compact-flow``), and then its placed-utilization bound
of 0.70 belongs to the 53% outline, so a level may set its own
(``PLACED_UTILIZATION_LIMIT``, 0.76 for 4.0 from the density budget).

2. Run compact_2
================

The top straps of the compact level go to half the pitch, 10.8 um on M7, M8
and M9 (``TOP_STRAP_PITCH``), the only change. M8 and M9 carry no signals,
and M7 carried 15,536 um of signal wire (5% of the total) in compact_1.
The layout (final DEF 5e53bfd7, byte-identical to the 7-thread build of
the same settings) routed with no violation. ``make
signoff-command-compact SIGNOFF_FLAGS=--record`` then gave:

::

   PASS  ir           2 of 2 items passed, 1205 s
   PASS  mutants      2 of 2 items passed, 1330 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS kava_rbe_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   drop/VDD 1.0873 % (at most 3), 7.61 mV at clkbuf_sram_3 (30.24, 33.75)
   drop/VSS 0.98671 % (at most 3), 6.91 mV at _78910_ (30.213, 34.02)

Setup +144.8 ps, hold +9.6 ps (``rp_wdata[7]`` at FF), 54.8 mW. The 16 own
checks, the armed-flag power-up run (PASS) and the view check (19 of 19)
passed, and the pin compare against release 1.1 passed. A run of ``signoff
run --only ir`` on the same layout before (build folder ``ir_test_g108``)
had read the same drop in 8 minutes.

The spare check failed on this layout, and on that of compact_1, where it
had not been run:

::

   FAIL reach   u_regport.held_addr[2]$_DFFE_PP_ at (2.727, 64.395) has no SDFH spare within 16 um
   ... 11 register-port flops in all, at x 1.9 to 3.1 um and y 62.0 to 65.5 um
   SPARE CHECK FAIL 11 items
   SPARE FAULTS FAIL 2 of 3 faults not caught

The flops sit in the 6.6 um strip between the west edge, where the
``rp_*`` pins are, and the bitmap pair at 0.19 of the core width. The
macro and pin keep-outs of the spare stage leave no free site for a spare
flop (1.35 um wide) there, so the nearest spare flops went to (1.46, 80.73)
and (7.99, 51.57) um, 17.9 and 17.7 um away. The faults count as missed
because the check already fails on the clean layout. The release run
started on this commit was stopped.


3. Run compact_3
================

The bitmap pair moves from 0.19 to 0.22 of the core width, the only
change, which widens the strip west of it to 11 um. Two builds on 7 threads
at 0.22 and 0.24 both passed the spare check with the flow's own
parasitics; 0.22 was taken, because it routed with fewer cells (51,821
against 52,435 at global route) and a fuller margin to the router's
capacity (92% against 95% at the fullest area). ``make compact`` on 8
threads rebuilt the 0.22 layout byte for byte (final DEF 4386dc60), and
the sign-off without ``--record`` held its figures within the record of
compact_2:

::

   PASS  ir           2 of 2 items passed, 1083 s
   PASS  mutants      2 of 2 items passed, 1368 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS kava_rbe_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

   drop/VDD 1.1029 % (at most 3), 7.72 mV at clkbuf_sram_3 (30.024, 33.75)
   setup/func/SS 0.13696 ns (at least 0), rq_ready to u_issue_queue.spare_data[26]$_DFFE_PP_/D
   hold/func/FF 0.005369 ns (at least 0), sv0_tuser[2] to u_staging.g_stream[0].in_tag[2]$_DFFE_PP_/D

   SPARE CHECK PASS 72 groups, 936 spares, 1465 control flops within reach of all 9 types, spare
   flops in 16 chains, setup within reach worst +142.3 ps (margin 100 ps, 5 untimed)
   SPARE FAULTS PASS 3 of 3 faults caught
   METAL TESTS NETLIST PASS powerup passes on 4.0 as expected
   FLOORPLAN PASS utilization 65.0% (target 65%), core 145.044 x 95.040 um (aspect 1.526), ...,
   spares and ties 1080 cells, 139.6 um2 or 1.01 points of utilization in final.v
   VIEW CHECK PASS 19 passed, 0 failed

All 16 own checks passed: ``core_clk`` insertion 282.8 ps and skew 45.5 ps
at SS, ``cfg_clk`` 253.9 and 16.5 ps, idle ratio 8.8%, SLVT 3.0%, chains of
531 to 536 flops. Run release_4_0 is the fresh-clone release run of
commit 971ce12, which holds these settings (runs/release_4_0.rst).
