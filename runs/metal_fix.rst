.. ============================================================================
.. metal_fix.rst
.. First layout and sign-off runs of release 3.1
.. ============================================================================

=============================
Runs metal_1 and metal_2
=============================

1. Runs
=======

Both runs made release 3.1 with ``make metal`` on the final release 3.0
layout of this checkout (final DEF f89cdd0b, that of run release_3_0) and
ran the whole sign-off of ``kava_rbe_metal`` on it. The layout stages took
about a minute in all, with the detailed route of the 14 nets in 5 s on 8
threads. Both runs read the same final DEF (4422fc8b). Run ``metal_1`` ran
without ``--record`` and failed only on the record. Run ``metal_2`` ran
with ``--record`` and wrote the rows of ``runs/signoff.csv``, after the
configuration gained the goal on rerouted nets. Neither run had the
sign-off bench rows of ``metal/tb.patch``, which came later and are part of
run release_3_1.

::

   PASS  frozen       7 of 7 items passed, 157 s
   PASS  equiv        6 of 6 items passed, 348 s
   PASS  rtl          6 of 6 items passed, 672 s
   PASS  goals        10 of 10 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for kava_rbe_metal: run once with --record, and commit it
   SIGNOFF FAIL kava_rbe_metal (not signed off): 29 passed; failed: record

   SIGNOFF PASS kava_rbe_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

2. The fix
==========

``flow/metal_connect.tcl`` found the armed flop, its old OA331 and
inverter, the nets of the map and group 28 by query, cleared
``dont_touch`` on seven spares and made 13 connections. The inverted reset
that the map names is ``_18414_``, an inverter of the synchronized reset
``_08267_``. The stage then compared every net's pins with the start and
stripped the wires of the 14 nets that changed. The router gave no
violation and no antenna, and no untouched net had to be torn up. The
frozen check kept ports, pins, pin order, outline, base layers, placement
and clock tree against release 3.0, with 0 cells added, removed, moved or
resized and 15 nets rerouted, the 14 and the removed old next-state net.

The routed new endpoints, from the flow's extraction in stage
``metal_final``, are below beside the placement estimates that run
release_3_0 made on the base.

======================== ===================== =====================
Endpoint                 Routed, SS / FF       Estimate, SS / FF
======================== ===================== =====================
``armed`` setup          +1,761.5 / +1,978.4   +1,773.4 / +1,978.4
``armed`` hold           +72.3 / +27.3         +65.7 / +28.3
``spare_28_flop0`` setup +1,972.9 / +2,075.0   +1,977.9 / +2,072.1
``spare_28_flop0`` hold  +43.5 / +18.5         +39.8 / +21.4
``spare_28_flop1`` hold  +89.3 / +36.8         +88.8 / +36.6
======================== ===================== =====================

3. Release 3.1 against 3.0
==========================

Sign-off and the own checks on release 3.1 (run ``metal_2``, own checks in
this checkout) against release 3.0 (run release_3_0) are below.

======================== ================== ==================
Figure                   3.1                3.0
======================== ================== ==================
Setup, every mode        +117.6 ps          +117.6 ps
Hold, every mode         +5.6 ps            +5.1 ps
Port-register skew, cfg  2.0 ps, 81 regs    2.0 ps, 80 regs
Insertion, core at SS    291.2 ps           291.1 ps
Skew, core at SS         46.4 ps            46.4 ps
Idle ratio               8.4%               8.4%
IR drop                  2.04%              2.04%
SLVT share               1.9%               1.9%
Scan chains              527 to 537         527 to 537
Wire length              305,080 um         305,047 um
======================== ================== ==================

The armed-flag runs gave the results below (``make metal-tests-rtl``,
``make metal-tests-netlist``, ``make metal-tests-mutant``). On the 3.0
netlist ``powerup`` leaves ``rp_ack``, ``rp_irq``, ``rc_tvalid`` and
``rq_valid`` unknown after the resets. On 3.0 ``random_start`` fails on
the one of its 64 start states (seed 1) that is the state the plan's review
named.

============== ================================== =====================
Run            3.0                                3.1
============== ================================== =====================
powerup        FAIL on the routed netlist         PASS on the routed netlist
random_start   FAIL                               PASS
forced_start   FAIL                               PASS
raise_sweep    FAIL at cycle -1                   PASS
drop_rise      FAIL at d = -3, -2, -1             PASS
warm_reset     PASS                               PASS
both_resets    PASS                               PASS
first_access   PASS                               PASS
============== ================================== =====================

4. Not run
==========

The armed-flag runs have no timing, and the reset pin changes only at
falling edges of ``cfg_clk``. The spare check of release 3.0 was not run on
3.1, because its rules are those of free spares and seven are now used.
The 1.2 GHz grade has no spares and keeps the release 1.1 rule.

``flow/picture_fix.py`` was seen to stop with a message and no picture on
a nets list that names a net missing from the DEF, on a net without
routing, on a DEF without group 28, on a route line with a word it cannot
read and on an empty nets list. Those inputs were scratch copies and are
not kept as test cases.
