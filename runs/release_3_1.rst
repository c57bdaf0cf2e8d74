.. ============================================================================
.. release_3_1.rst
.. Release 3.1 sign-off of all five layouts
.. ============================================================================

=================
Run release_3_1
=================

1. Run
======

The run starts from a fresh clone of commit 1522171 beside the project, with
an empty build folder, so the lock check runs. ``make signoff`` built
release 1.0 to GDS, the functional ECO of release 1.1, the 1.2 GHz grade,
the spare-cell base of release 3.0 and release 3.1 on the base. It ran the
whole sign-off of each configuration under the release bars, the own checks
on each layout, the spare check and its deliberate faults on the base, and
the armed flag's power-up run on the netlists of 3.0 and 3.1. ``make
views`` then built and checked the hand-off views of release 1.1, the
grade, the base and release 3.1, and ``make views-compare`` compared their
LEF views.

::

   git clone <repository> release && cd release
   make signoff SIGNOFF_FLAGS=--release
   make views views-compare spare-armed-map metal-picture

Sign-off took 134 minutes on 8 threads and the views, map and picture
4 minutes. The final DEFs are 28e5080e (1.0), d299f976 (1.1), e390a16a
(grade) and f89cdd0b (base), byte-identical to those of run release_3_0,
and 4422fc8b for release 3.1, as in run metal_2. The picture equals the
committed ``doc/layout_metal.png``, and the clone's work tree was unchanged
at the end.

2. Sign-off
===========

All five configurations gave SIGNOFF PASS under the release bars, with no
open item. The verdicts and the main lines of release 3.1 follow.

::

   SIGNOFF PASS kava_rbe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kava_rbe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kava_rbe_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kava_rbe_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kava_rbe_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

   frozen   base_layers 0 changes, placement 0 changes, clock_tree 0 changes
   goals    cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0,
            nets_rerouted 15 (at most 15)
   equiv    8508 of 8508 registers' next states proved equal to the synthesised netlist
   mutants  27 of 30 caught; 17 of 20 caught (control)
   coverage 980 of 980; 416 of 416

Every own check passed on the five layouts (80 PASS lines), with the spare
check and its three faults on the base. The armed flag's power-up run gave
the expected outcome on both netlists.

::

   3.1 netlist kava_rbe_metal/final/final.v: ARMED powerup PASS held request through a 16 ns
       configuration reset from X: core reset ending before it: not taken, drop and raise
       acknowledged in 5 cycles; ending with it: not taken ... [expected PASS]
   3.0 netlist kava_rbe_spare/final/final.v: ARMED powerup FAIL control outputs unknown after
       the reset: rc_tvalid ... from 44.000 ns, rp_ack ... from 44.333 ns, rp_irq ... from
       52.333 ns, rq_valid ... from 277.000 ns [expected FAIL]
   METAL TESTS NETLIST PASS powerup fails on 3.0 and passes on 3.1 as expected

The sign-off bench's ``cfg_reset`` run now holds the twelve rows of
``metal/tb.patch``, and every row gave the outcome of the interface table.

::

   configuration reset, request raised in cycle -1: not taken, acknowledged 5 cycles after the drop and raise
   configuration reset, request raised in cycle 0: taken, acknowledged 10 cycles after the reset
   configuration reset, request held through the reset: not taken, acknowledged 5 cycles after the drop and raise
   configuration reset, request low at E(0) only in a long reset: taken, acknowledged 10 cycles after the reset

3. Release 3.1 against 3.0
==========================

Worst slack in ps of every mode at SS and FF, from sign-off, is given below
for release 3.1 and, in parentheses, the base.

========= ===================== ================= ============== ============
Mode      Setup at SS           Setup at FF       Hold at SS     Hold at FF
========= ===================== ================= ============== ============
func      +117.6 (+117.6)       +246.0 (+245.5)   +21.3 (+21.3)  +5.6 (+5.1)
shift     +4,791.5 (+4,791.4)   +4,895.3 (same)   +21.3 (same)   +5.6 (+5.1)
capture   +4,791.5 (+4,791.4)   +4,895.3 (same)   +21.3 (same)   +5.6 (+5.1)
========= ===================== ================= ============== ============

The other targets, with the base beside them, stand in the KAVA-RBE Release
Notes, section 5. Port-register skew on ``cfg_clk`` is 2.0 ps with the new
flop among 81 port registers, the insertion delay 291.2 ps (core) and
255.7 ps (cfg), idle power 8.4%, IR drop 2.04% and SLVT 1.9%.

4. Views
========

The view check passed 19 of 19 on each of release 1.1, the grade, the base
and release 3.1. ``make views-compare`` passed the LEF views of the grade,
the base and 3.1 against that of release 1.1.

5. Continuous integration
=========================

``.ci/run`` passed on a fresh clone of commit be61dec with an empty home
folder, 18 steps in 16 minutes 24 s at 8 threads while this run was
loading the machine. Commits after 1522171 change documents and run records
only.

6. Not run
==========

The armed-flag runs have no timing. The spare check was not run on release
3.1, whose seven used spares its rules would count as faults. Release 3.1
was not rebuilt by the grade's flow, which has no spares.
