.. ============================================================================
.. integration.rst
.. Notes for placing KAVA-RBE in the controller
.. ============================================================================

=====================================
KAVA-RBE Integration Notes
=====================================

1. Block
========

KAVA-RBE is delivered as one flat hard macro on ASAP7. The outline is 161.406
x 110.160 um, and the core sits 1.08 um inside it on the west and east and
2.16 um on the south and north. The macro holds about 50,000 standard cells
and seven SRAMs (two ``fakeram_256x64``, four ``fakeregfile_128x64`` and one
``fakeram7_256x32``). ``core_clk`` runs at 1.0 GHz and ``cfg_clk`` at 250 MHz,
asynchronous to it. The modes are ``func``, ``shift`` and ``capture``, and the
flops form 16 scan chains. The controller places two instances, one for each
drive-side fabric half. Ports, formats, registers and resets are specified in
the KAVA-RBE Interface Specification.

Figures that come from a layout run stand in table columns or cells that name
the run. The ones in sections 2 to 8 are those of run ``release_record``, the
release 1.0 layout made from commit 0427c9a. Release 1.1 keeps that layout's
pins, outline, grid, SRAM places and clock tree, and section 1.1 gives the
figures that it changes. Section 1.2 gives what the 1.2 GHz grade changes,
section 1.3 what the spare-cell base of release 3.0 changes, section 1.4
what release 3.1 changes at the register port, and section 1.5 the
outline, pins and models of the compact release 4.0.
All other figures follow from the constraints, the flow settings or the
specification and do not move with a run.

1.1 Release 1.1
---------------

Release 1.1 is a functional ECO of the scanner on the release 1.0 layout, and
its layout is the one handed off. Its sign-off holds the ports, pin shapes,
pin order, outline, clock tree and the place of every 1.0 cell that it keeps
unchanged against the 1.0 layout, and the LEF abstract of release 1.1 is
identical to that of release 1.0. At the top level the change shows in the
items below.

======================== =====================================================
Item                     Change
======================== =====================================================
``bu_ready``             high in every cycle after the clear after reset in
                         which no update is held. North can rely on one update
                         every 3 cycles, and on one every 2 while the scanner
                         has no read to make (Interface Specification, section
                         5.5). Release 1.0 took one every 2 cycles always.
waiting stripes          the first request of a waiting double-loss stripe
                         follows within a fixed bound under any update traffic
                         (Interface Specification, section 5.1)
``BITMAP_CMD``           waits at most 8 ``core_clk`` cycles for the bitmap
                         port, so register accesses are no longer held back by
                         a stream of updates
timing models            ``bu_valid`` setup 26 ps lower and hold 10 ps lower
                         at SS. Clock-to-output of ``rc_*``, ``rq_*`` and
                         ``rp_*`` moves by up to 11.5 ps at the largest load
                         and slew of the SS tables, and by less than 1 ps at
                         the smallest. The internal minimum period rises from
                         899 to 957 ps at SS, within the 1,000 ps period.
clock tree               two more sinks, insertion within 0.3 ps and skew
                         within 0.3 ps of release 1.0 at SS
======================== =====================================================

The table below gives the run figures of release 1.1 that replace those of
sections 3 to 6.

=================================== ======================================
Figure                              Run release_1_1
=================================== ======================================
worst setup slack, func SS          +59.8 ps, inside the scanner
worst hold slack, FF                +8.3 ps
worst output setup slack, SS        +233.1 ps (``rq_data[32]``)
port registers from the mean clock  13.7 ps (SS), 14.3 ps (FF) at most
core_clk insertion and skew, SS     291.0 ps, 46.3 ps
cfg_clk insertion and skew, SS      255.6 ps, 14.0 ps
static IR drop                      2.03%
standard cells                      49,538
=================================== ======================================

1.2 The 1.2 GHz grade
---------------------

The 1.2 GHz grade runs ``core_clk`` at 833 ps in ``func``. It is the RTL of
release 1.1 placed and routed anew, and it is delivered as a hard macro of its
own that takes the site of release 1.1. Its sign-off holds its ports, pin
shapes, pin order and outline to the release 1.1 layout, so sections 2, 4 and
6.1 apply to it once that holds. ``cfg_clk``, the test modes, the resets and
the register port are those of release 1.1.

The grade's figures in this section come from the layout of run
``grade_record`` (final DEF checksum e390a16a), built by ``make grade`` from
the sources of commit c36ef6f, from its sign-off and own checks, and from
the views that ``make views`` wrote from it. Run ``release_2_0``, a fresh
clone of commit 93db95b, rebuilt the same layout and gave the same figures
and views. The release 1.1 figures come
from the views and own checks of the release 1.1 layout of run
``release_1_1`` (final DEF checksum d299f976).

1.2.1 Clock and port budgets
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The constraints of the grade change only the items below. The top-level
share of each ``core_clk`` port keeps its value in ps, so the routes of
section 4.2 keep their budget and the 167 ps cut of the period falls on the
block's share.

============================ ====================== ======================
Item                         Release 1.1            1.2 GHz grade
============================ ====================== ======================
``core_clk`` period          1,000 ps               833 ps
top-level share, ``sv0_*``,  400 ps (40%)           400 ps (48%)
``sv1_*``, test and resets
top-level share, ``rc_*``    450 ps (45%)           450 ps (54%)
top-level share, ``rq_*``    550 ps (55%)           550 ps (66%)
top-level share, ``bu_*``    500 ps (50%)           500 ps (60%)
bound on the reset pins and  1,000 ps               833 ps
the clock crossings
============================ ====================== ======================

1.2.2 Timing models
^^^^^^^^^^^^^^^^^^^

The grade has its own Liberty model at SS, TT and FF, written from its own
layout and constraints. A top level that places the grade reads the grade's
models at every corner and never those of release 1.1. The setup, hold and
clock-to-output arcs of every port are the grade's own, and the view check
holds them within 5 ps of flat timing of the grade's layout (largest gap
4.3 ps, setup at SS). The figures of the models that matter most to the top
level are compared below, in ps. Insertion is the range of clock arrivals at
the register clock pins that the view check reads.

=================================== ====== ================ ================
Figure                              Corner Release 1.1      Run grade_record
=================================== ====== ================ ================
``core_clk`` insertion              SS     235.8 to 280.5   231.8 to 277.3
..                                  TT     176.8 to 210.9   172.2 to 205.6
..                                  FF     142.5 to 174.1   138.1 to 165.8
``cfg_clk`` insertion               SS     232.4 to 245.9   236.8 to 249.2
..                                  TT     168.0 to 178.1   170.6 to 179.2
..                                  FF     130.5 to 138.7   132.2 to 138.9
internal minimum period of          SS     957.4            795.4
``core_clk``                        TT     666.1            620.0
..                                  FF     577.2            547.3
=================================== ====== ================ ================

The own clock-tree check reads every sink, the SRAM clock pins included, in
all three modes. On the grade at SS it gave ``core_clk`` an insertion of
288.1 ps and a skew of 47.4 ps, and ``cfg_clk`` 259.1 ps and 12.7 ps, alike
in every mode (release 1.1: 291.0 and 46.3 ps, 255.6 and 14.0 ps).

1.2.3 Power
^^^^^^^^^^^

Standard-cell power in the sustained-rebuild workload rises with the clock.
The own power check of each layout gave the figures below at TT, with the
workload run at the layout's own period.

=================================== ====================== ======================
Figure                              Run release_1_1        Run grade_record
=================================== ====================== ======================
sustained, standard cells           14.115 mW              17.058 mW
idle, standard cells                1.128 mW               1.478 mW
idle over sustained                 8.0%                   8.7%
block power, SRAMs included         54.88 mW               65.68 mW
static IR drop                      2.03%                  2.43%
=================================== ====================== ======================

The block power and the drop are sign-off's, with the SRAM power scaled to
1.2 GHz (2.4, 2.16 and 1.44 mW), and rest on the SRAMs' typical views, so
they are estimates. The testbench rounds each half period to its 1 ps step,
so the grade's workload ran ``core_clk`` at 834 ps.

1.2.4 Footprint against release 1.1
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make views-compare`` reads the LEF views of release 1.1 and of the grade
and prints PASS only when the outline and each pin's name, place in the pin
list, direction, use and shapes are equal. On the views of run
``grade_record`` it printed PASS.

::

   VIEWS COMPARE PASS .../kava_rbe_1200/views/kava_rbe.lef against
   .../kava_rbe_eco/views/kava_rbe.lef: kava_rbe 161.406 x 110.16 um,
   465 pins and 511 pin shapes alike in name, order, direction, use, layer
   and shape; blockages alike

The grade's first layout had failed it, because the pin placer moved the 83
pins of the ``sv0_*`` group 1.632 um west. The grade's flow now copies every
pin shape from the release 1.1 layout, and the frozen check of its sign-off
holds the ports, pins, pin order and outline to that layout.

1.3 The spare-cell base
-----------------------

Release 3.0 is release 1.1 with 71 groups of spare cells added in its base
layers (Block Specification, section 14), so that later fixes can be made in
the metal and via layers alone. It takes the site of release 1.1. Its
function, ports, registers, clocks and modes are those of release 1.1, and
sign-off holds its ports, pin shapes, pin order, outline and the place of
every release 1.1 cell to the release 1.1 layout. The figures below come
from the layout of run ``release_3_0`` and from its views.

``make views`` builds the base's views beside those of release 1.1 and of
the grade, and they change for the top level as the table below gives.

======================== =====================================================
View                     Change against release 1.1
======================== =====================================================
LEF                      none. ``make views-compare`` finds the outline and
                         the 465 pins and 511 pin shapes alike in name, order,
                         direction, use, layer and shape, and the blockages
                         alike.
GDS                      923 spares and 142 tie cells in former filler sites,
                         the new wires of 601 nets, and 220 gates in their LVT
                         flavour
netlist                  the spare cells with their tie nets, 142 spare flops
                         on clock leaves and ``scan_en``
scan chains              16 chains of 527 to 537 flops with the spare flops,
                         in the chain table of the views
timing models            the base's own, at SS, TT and FF. At SS and the
                         smallest load and slew of each table, clock-to-output
                         moves by up to +12.5 ps (``rc_tdata``), and the setup
                         and hold of ``rq_ready`` by -18.8 and +18.0 ps,
                         because of the LVT swaps on its paths. At the largest
                         load and slew the moves reach about 50 ps. The
                         internal minimum period falls by 66 ps.
spare table              new, ``kava_rbe_spare_table.txt``, which names every
                         spare and gives each group's timing margin
======================== =====================================================

A top level that places the base reads the base's timing models, netlist
and scan chain table, never those of release 1.1, and may keep the release
1.1 LEF. The clock tree gained the 142 spare flops. At SS its ``core_clk``
insertion is 291.1 ps and skew 46.4 ps, and ``cfg_clk`` 255.7 ps and
14.0 ps, within 0.1 ps of release 1.1. A later metal-only release on the
base changes the GDS, the netlist, the timing models and possibly the scan
chain table, and keeps the LEF.

1.4 Release 3.1: the register port after a reset
------------------------------------------------

Release 3.1 changes which request the register port takes after a
configuration reset (Interface Specification, sections 7 and 8.2). A
request that is high when the port leaves the reset is taken only if
``rp_req`` was low at one of three ``cfg_clk`` edges: the last rising edge
before ``cfg_rst_n`` rises and the two after it. So the top level's driver
may raise a request as it releases ``cfg_rst_n`` or in the next two cycles,
and the port takes it; it is acknowledged within 24 ``cfg_clk`` cycles of the
later of its raise and the pin's rise. A request raised earlier in the reset, or held through it, is
never taken while it stays high: the driver drops ``rp_req`` for at least one
cycle and raises it again. The same holds for an access in flight when the
reset began, which gets no acknowledge.

Releases 1.1 and 3.0 take a request that was low at any edge of the
synchronized reset, so a driver that raised its request during a long reset
got it taken, and under release 3.1 must drop and raise it. At power-up,
with ``rp_req`` held high through the first resets, release 3.1 never takes
the request and drives ``rp_ack`` low, where the release 3.0 netlist drives
``rp_ack`` unknown and may take the request. A driver that holds
``rp_req`` low in every reset and raises requests only after
``cfg_rst_n`` rises sees no change.

Release 3.1 is made in the metal and via layers of the base alone, so its
LEF view is that of releases 1.1 and 3.0, byte for byte. The table below
lists what changes in the other views (run ``metal_1``).

======================== =====================================================
View                     Change against release 3.0
======================== =====================================================
GDS                      metal and via shapes of 14 nets around spare group
                         28, with the same cells in the same places
netlist                  seven spares of group 28 connected, the old
                         next-state inverter of ``armed`` without a load
timing models            the ``rp_req`` arcs, which now reach the spare flop
                         ``spare_28_flop0`` too. At SS, at the smallest slew,
                         setup grows from 282.1 to 322.6 ps (rise) and from
                         237.5 to 268.5 ps (fall), and hold from 141.6 to
                         146.5 ps (rise) and from 134.7 to 175.4 ps (fall).
                         The ``cfg_clk`` minimum period grows from 680.2 to
                         704.1 ps, ``rp_ack``'s clock-to-output by up to
                         10.6 ps, and every other arc moves by 1.4 ps or less
scan chains              unchanged, the two flops taken stay in chain 0
spare table              the seven spares taken are marked ``used``
======================== =====================================================

Pins, pin order, outline, the power grid, the clock tree and its figures
(``core_clk`` insertion 291.2 ps and skew 46.4 ps at SS, ``cfg_clk``
255.7 ps and 14.0 ps) and the test modes stay those of release 3.0. The top level reads the 3.1 netlist, GDS and timing models
and keeps the LEF.

1.5 Release 4.0: the compact derivative
----------------------------------------

Release 4.0 carries the function of release 3.1 on a smaller outline
(Block Specification, section 15): a new layout with all layers, a new LEF,
and the register port rule of release 3.1 (section 1.4). The figures below
come from run ``compact_3`` (final DEF 4386dc60) and its views.

=============================== ============================ ============================
Figure                          Releases 1.1 to 3.1          Release 4.0
=============================== ============================ ============================
outline (um)                    161.406 x 110.160            147.204 x 99.360
die area (um2)                  17,781                       14,626
core margins (um)               1.08 west and east, 2.16     the same
                                south and north
pins                            463 signal pins, 2 supply    the same names, edges and
                                                             order
pin shape and pitch             0.024 x 0.084 um, M4 west    the same
                                and east, M5 south and
                                north, 0.096 um pitch
=============================== ============================ ============================

The pin groups lie as below at R0; a span gives the first and last pin
centre, from the south on the west and east edges and from the west on the
south and north edges.

====== ======================== ==== ===== ==================== ====================
Edge   Interface                Pins Layer Release 1.1 (um)     Release 4.0 (um)
====== ======================== ==== ===== ==================== ====================
west   clocks, resets and test  38   M4    62.508 to 66.060     55.980 to 59.532
west   register port            80   M4    68.364 to 75.948     61.644 to 69.228
south  survivor stream 0        83   M5    37.164 to 45.036     30.924 to 38.796
south  survivor stream 1        83   M5    91.884 to 99.756     83.052 to 90.924
east   reconstructed stream     95   M4    35.724 to 44.748     29.004 to 38.028
north  bitmap updates           34   M5    59.244 to 62.412     33.804 to 36.972
north  read requests            50   M5    83.148 to 87.852     72.684 to 77.388
====== ======================== ==== ===== ==================== ====================

A mirrored instance keeps its pins on grid as in section 4.1. The M4 and M5
tracks start 0.012 um from the outline at a pitch of 0.048 um. The 4.0
height, 99.360 um, is a whole number of pitches, as 110.160 um is, so after
MX the west and east pins lie 0.036 um past a multiple of the pitch from the
new lower edge, as in release 1.1. The 4.0 width, 147.204 um, leaves the
south and north pins 0.024 um past a multiple of the pitch from the new west
edge after MY (0.018 um in release 1.1). The top level sets the origin of
each mirrored instance by these offsets. The orientation table of section
4.1 holds unchanged.

The Liberty models are written from the 4.0 layout at SS, TT and FF, one
corner a session, and the view check holds every port slack within 5 ps of
flat timing of the layout (largest gap 3.9 ps, setup at SS). The figures that
matter most to the top level, in ps:

=================================== ====== ================ ================
Figure                              Corner Release 3.1      Release 4.0
=================================== ====== ================ ================
``core_clk`` insertion              SS     236.1 to 280.6   228.1 to 271.8
..                                  TT     177.0 to 211.5   169.6 to 205.2
..                                  FF     142.7 to 174.5   136.5 to 168.2
``cfg_clk`` insertion               SS     232.7 to 246.3   227.0 to 243.1
..                                  TT     168.1 to 178.3   163.9 to 175.1
..                                  FF     130.6 to 139.0   127.2 to 136.1
internal minimum period of          SS     891.4            864.3
``core_clk``                        TT     662.6            642.2
..                                  FF     577.2            556.1
internal minimum period of          SS     704.1            741.8
``cfg_clk``                         TT     470.4            499.6
..                                  FF     342.5            368.4
=================================== ====== ================ ================

The power grid keeps release 1.1's mesh and has its top straps (M7, M8 and
M9) at 10.8 um instead of 21.6 um, so the block has 39 VDD and 42 VSS pin
shapes on M9, against 21 and 21. The M9 straps (1.6 um wide, 1.6 um apart,
full height) have their centres at VSS 3.080 + 10.8 k um (k = 0 to 13) and
VDD 6.280 + 10.8 k um (k = 0 to 12) at R0 and MX, and at VSS 3.724 + 10.8 k
um and VDD 11.324 + 10.8 k um at MY and R180 (run ``compact_3``).
A top-level M9 grid at 21.6 um continues every
other strap of the block; the top level joins each M9 pin shape, as section
6.1 says for release 1.1. The static drop, analysed by sign-off as
in section 6.2 (TT rail of 0.70 V, the block alone with its M9 pins as
ideal sources, the sustained-rebuild workload), gives the top level a larger
share than release 1.1 did (run ``compact_3``):

=================================== ============================= =============================
..                                  Run compact_3
----------------------------------- -----------------------------------------------------------
Figure                              VDD                           VSS
=================================== ============================= =============================
drop inside the block               1.10% (7.7 mV)                0.97% (6.8 mV)
left for the top level              1.90% (13.3 mV)               2.03% (14.2 mV)
worst point in the block            ``clkbuf_sram_3`` at (30.024, ``clkbuf_sram_3`` at (30.024,
                                    33.750) um                    34.020) um
block power at TT, workload         54.8 mW, 42.4 mW of it in     as VDD
                                    the SRAMs
=================================== ============================= =============================

A top level that keeps the 0.97% budget of release 1.1 for its own grid
meets the 3% rail limit with either release.

Unchanged: the port names, directions, edges and order, the port budgets
and constraints of every mode, the supply pins on M9 and the grid pitches,
the clock and test modes, the 16 scan chains (531 to 536 flops), the
register port rule of release 3.1, and the orientation rules. The top level
takes a new LEF, GDS, netlist, SPEF, Liberty models, SDC views, chain table
and spare table, and a new site of 147.204 x 99.360 um for each instance.

1.6 Release 5.0: power recovery
-------------------------------

Release 5.0 drops into the place of release 4.0 (Block Specification,
section 16). Its LEF equals that of 4.0 in outline and in every pin name,
direction, layer and shape (465 pins, 544 shapes, ``make views-compare``),
and its ports behave as those of 4.0 in every cycle. The figures below
come from run ``low_power_4`` (final DEF 38db3635) and its views; the
release run ``release_5_0`` rebuilt the same DEF and gave the same figures
and views.

Its standard-cell power, by the project's power figure in the same run as
release 4.0, at TT with each layout's sign-off parasitics, in mW, is given
below. The windows are those of the locked bench's workload run: a
sustained rebuild of two survivor beats a cycle (12,288 cycles) and idle
with the core clock running and nothing pending (2,000 cycles).

=============================== ========== ========== ========== ==========
Figure                          4.0,       5.0,       4.0,       5.0,
                                sustained  sustained  idle       idle
=============================== ========== ========== ========== ==========
standard cells, without the     13.677     9.963      1.106      0.389
SRAM clock-pin nets
SRAM clock-pin nets (estimate)  0.136      0.102      0.111      0
SRAMs, on enabled edges         11.664     11.664     0.902      0.902
=============================== ========== ========== ========== ==========

The standard-cell figures rest on the kit's Liberty and the gate-level
activity of the netlist. The SRAM clock-pin nets rest on the views' clock-pin
capacitance and are an estimate. The SRAM figures charge the views'
clock-pin energy only on edges at which a macro is enabled, plus the views'
leakage, and leave out the fixed macro powers of the drop analysis, so they
are estimates too. In idle 5.0 stops the clocks of all seven SRAMs, where
4.0 clocked five of them. Sign-off's own power figure, which charges every
SRAM clock edge and adds the fixed macro powers, reads 42.1 mW for 5.0
against 54.8 mW for 4.0, and the static drop is 0.89% (VDD, worst at
``clkbuf_sram_5``) against 1.10%.

Unchanged: the outline, pins and LEF, the port budgets and constraints of
every mode, the supply pins on M9 and the grid pitches, the clock and test
modes, the 16 scan chains (529 to 541 flops), the register port rule of
release 3.1 and the orientation rules. The top level takes a new GDS,
netlist, SPEF, Liberty models, SDC views, chain table and spare table.

1.7 Release 6.0: the 1.2 GHz grade of release 5.0
-------------------------------------------------

Release 6.0 drops into the place of releases 4.0 and 5.0 (Block
Specification, section 17). Its LEF equals that of 5.0 in outline and in
every pin name, direction, layer and shape (465 pins, 544 shapes, ``make
views-compare``), and its view check passed 19 of 19. It is the grade for
new designs that need 1.2 GHz; release 2.0 stays the grade of the large
outline, without the armed-flag fix and the power recovery. The figures
below come from the layout of run ``lp1200_4`` (final DEF 54f53a71) and the
views written from it.

The top level sees three differences from release 5.0.

- ``core_clk`` runs at 833 ps in ``func``. The top-level share of each port
  keeps its value in ps, as for release 2.0 (section 1.2.1), and the bound
  on the reset pins and the crossings is 833 ps.
- The register port acknowledges an access four ``cfg_clk`` edges after it
  takes it at every phase of the two clocks, as release 5.0 does at
  1.0 GHz, where 5.0 run at 1.2 GHz would take three edges on about three
  accesses in four. The handshake, the 24-cycle bound and the rules of the
  Interface Specification, section 8.2, are unchanged.
- The timing models and the power are those of the table below, from the
  release's own views and power figure (TT, sign-off parasitics, the locked
  bench's windows at 834 ps, since the bench rounds each half period to
  1 ps).

=================================== ====== ================= =================
Figure                              Corner Release 5.0       Release 6.0
=================================== ====== ================= =================
``core_clk`` insertion at the       SS     195.6 to 261.0 ps 200.5 to 252.9 ps
register clock pins                 TT     144.5 to 193.6 ps 148.4 to 186.9 ps
..                                  FF     116.3 to 156.2 ps 119.0 to 150.8 ps
``cfg_clk`` insertion               SS     235.7 to 250.4 ps 204.6 to 250.7 ps
internal minimum period of          SS     834.7 ps          781.0 ps
``core_clk``                        TT     626.1 ps          606.4 ps
..                                  FF     548.7 ps          540.1 ps
sustained, standard cells           TT     10.065 mW         12.290 mW
idle, standard cells                TT     0.389 mW          0.571 mW
SRAMs, sustained and idle           TT     11.664, 0.902 mW  13.806, 0.902 mW
sign-off power                      TT     42.1 mW           50.3 mW
static drop, worst rail             ..     0.89%             1.15%
=================================== ====== ================= =================

Per ``core_clk`` cycle the sustained standard-cell energy rises from 10.07
to 10.24 pJ and the idle energy from 0.39 to 0.48 pJ. The static drop
leaves the top level 1.85% of the 3% per rail. The SRAM and sign-off power
rest on the SRAMs' typical and abstract views, with the macro power scaled
to 1.2 GHz (2.4, 2.16 and 1.44 mW), so they are estimates. The 6.0 spare
table marks 116 endpoints as ``limited``: they keep less than the 100 ps
ECO margin and can be changed by a full-layer release only.

Unchanged: the outline, pins and LEF, the supply pins on M9 and the grid
pitches, ``cfg_clk``, the test modes and their constraints, the 16 scan
chains (530 to 536 flops) and the orientation rules. The top level takes a
new GDS, netlist, SPEF, Liberty models, SDC views (``func`` at 833 ps),
chain table and spare table.

1.8 Release 6.1: fixes of release 6.0
-------------------------------------

Release 6.1 drops into the place of releases 4.0 to 6.0 (Block
Specification, section 18). Its LEF equals that of 6.0 in outline and in
every pin name, direction, layer and shape (465 pins, 544 shapes, ``make
views-compare``), and its view check passed 19 of 19. It replaces release
6.0 as the grade for new designs that need 1.2 GHz. The figures below come
from the layout of run ``fix_3`` (final DEF 3317cca1) and the views written
from it.

The top level and its firmware see four differences from release 6.0, each
the fix of a fault that releases 1.0 to 6.0 keep.

- A core reset keeps the epoch, so the firmware start of section 7.3 may
  follow a core reset without waiting for the fabric, once in the fabric's
  latency.
- A configuration reset near the end of a core reset executes no access.
- A single-loss group is chosen only while no request is on ``rq_valid``,
  so ``rq_valid`` is low for at least one cycle before its first request.
- A read in flight at a core reset returns zero or the value it read, never
  a mixture of the two.

The timing models and the power are those of the table below, from the
release's own views and power figure (TT, sign-off parasitics, the locked
bench's windows at 834 ps).

=================================== ====== ================= =================
Figure                              Corner Release 6.0       Release 6.1
=================================== ====== ================= =================
``core_clk`` insertion at the       SS     200.5 to 252.9 ps 198.4 to 257.6 ps
register clock pins                 TT     148.4 to 186.9 ps 146.9 to 191.5 ps
..                                  FF     119.0 to 150.8 ps 117.4 to 155.4 ps
``cfg_clk`` insertion               SS     204.6 to 250.7 ps 215.5 to 252.0 ps
sustained, standard cells           TT     12.290 mW         12.372 mW
idle, standard cells                TT     0.571 mW          0.488 mW
SRAMs, sustained and idle           TT     13.806, 0.902 mW  13.806, 0.902 mW
sign-off power                      TT     50.3 mW           50.4 mW
static drop, worst rail             ..     1.15%             0.97%
=================================== ====== ================= =================

The static drop leaves the top level 2.03% of the 3% per rail. The SRAM and
sign-off power rest on the SRAMs' typical and abstract views, so they are
estimates. The 6.1 spare table marks 105 endpoints as ``limited``.

Unchanged: the outline, pins and LEF, the supply pins on M9 and the grid
pitches, ``core_clk`` at 833 ps, ``cfg_clk``, the port budgets, the test
modes and their constraints, the 16 scan chains (530 to 538 flops) and the
orientation rules. The top level takes a new GDS, netlist, SPEF, Liberty
models, SDC views, chain table and spare table.

2. Pins
=======

The block has 463 signal pins and the two supply pins of section 6. Each
signal pin is a 0.024 x 0.084 um shape on the outline, on M4 on the west and
east edges and on M5 on the south and north edges. The pins of a group stand
at a pitch of 0.096 um, on alternate tracks. The groups are listed below by
edge at orientation R0. A span gives the first and last pin centre, measured
from the south on the west and east edges and from the west on the south and
north edges. The position of each pin is in the LEF view.

====== ======================== ====================== ==== ===== ====================
..     ..                       ..                     ..   ..    Run release_record
------ ------------------------ ---------------------- ---- ----- --------------------
Edge   Interface                Ports                  Pins Layer Span (um)
====== ======================== ====================== ==== ===== ====================
west   clocks, resets and test  ``core_clk``,          38   M4    62.508 to 66.060
                                ``cfg_clk``,
                                ``core_rst_n``,
                                ``cfg_rst_n``,
                                ``scan_en``,
                                ``test_mode``,
                                ``scan_in[15:0]``,
                                ``scan_out[15:0]``
west   register port            ``rp_*``               80   M4    68.364 to 75.948
south  survivor stream 0        ``sv0_*``              83   M5    37.164 to 45.036
south  survivor stream 1        ``sv1_*``              83   M5    91.884 to 99.756
east   reconstructed stream     ``rc_*``               95   M4    35.724 to 44.748
north  bitmap updates           ``bu_*``               34   M5    59.244 to 62.412
north  read requests            ``rq_*``               50   M5    83.148 to 87.852
====== ======================== ====================== ==== ===== ====================

``bu_data[31:16]`` and ``rp_addr[1:0]`` are not read inside the block, as the
interface specification ignores them.

3. Port timing
==============

Each port is registered at the block edge. The constraints divide each period
between the top level and the block by an input or output delay on the port,
which is the share of the top level, and the block keeps the rest. Sign-off
takes its 30 ps of setup uncertainty from the share of the block. The shares in
``func`` are given in the table below in ps and as a part of the period
(1,000 ps for ``core_clk``, 4,000 ps for ``cfg_clk``).

==================== ============================== ==== ======== =========== ===========
Interface            Ports                          Dir  Clock    Top level   Block
==================== ============================== ==== ======== =========== ===========
survivor streams     ``sv0_*``, ``sv1_*`` but the   in   core_clk 400 (40%)   600 (60%)
                     ``tready`` outputs
survivor streams     ``sv0_tready``,                out  core_clk 400 (40%)   600 (60%)
                     ``sv1_tready``
reconstructed stream ``rc_tready``                  in   core_clk 450 (45%)   550 (55%)
reconstructed stream ``rc_*`` but ``rc_tready``     out  core_clk 450 (45%)   550 (55%)
read requests        ``rq_ready``                   in   core_clk 550 (55%)   450 (45%)
read requests        ``rq_valid``, ``rq_data``      out  core_clk 550 (55%)   450 (45%)
bitmap updates       ``bu_valid``, ``bu_data``      in   core_clk 500 (50%)   500 (50%)
bitmap updates       ``bu_ready``                   out  core_clk 500 (50%)   500 (50%)
register port        ``rp_req``, ``rp_we``,         in   cfg_clk  1,800 (45%) 2,200 (55%)
                     ``rp_addr``, ``rp_wdata``
register port        ``rp_ack``, ``rp_rdata``,      out  cfg_clk  1,800 (45%) 2,200 (55%)
                     ``rp_irq``
test                 ``scan_en``, ``test_mode``,    in   core_clk 400 (40%)   600 (60%)
                     ``scan_in``
test                 ``scan_out``                   out  core_clk 400 (40%)   600 (60%)
resets               ``core_rst_n``, ``cfg_rst_n``  in   core_clk 400 (40%)   600 (60%)
==================== ============================== ==== ======== =========== ===========

In ``func`` the scan enable and the test mode are held low and the scan
outputs are gated low, so the test rows bind no path in operation. The resets
are asynchronous. Each reset pin is bounded to the first stage of its
synchronizer by a ``set_max_delay`` of 1,000 ps that counts the 400 ps
outside, and its hold is not timed, so the top level needs to meet only the
reset length of section 7.

In ``shift`` and ``capture`` both clocks run at 10,000 ps and each port is
held to 40% of that period, as the table below gives. No reset exception
applies there, and each reset is timed as an ordinary input on its own clock.

=============================================== ========= ============== ==============
Ports                                           Clock     Top level      Block
=============================================== ========= ============== ==============
``rp_req``, ``rp_we``, ``rp_addr``,             cfg_clk   4,000 (40%)    6,000 (60%)
``rp_wdata``, ``cfg_rst_n``, ``rp_ack``,
``rp_rdata``, ``rp_irq``
all other inputs and outputs                    core_clk  4,000 (40%)    6,000 (60%)
=============================================== ========= ============== ==============

Each delay counts from the mean arrival of its clock at the registers of the
block, not from the clock pin. The constraints take that reference from the
port-budget helper of the sign-off tool, which they source. Its
``at_mean_arrival`` returns ``-clock`` with a ``-reference_pin`` at the
register whose clock arrival is nearest the mean at each corner, and
``-clock`` alone before the clock tree exists. The references that it resolved
to in sign-off, which reads one corner in each session, are listed below. They
are the same in all three modes, and the mean arrivals that they stand for are
in section 5.1.

========== ====== ===========================================================
..         ..     Run release_record
---------- ------ -----------------------------------------------------------
Clock      Corner Reference pin
========== ====== ===========================================================
core_clk   SS     ``u_recon.pair_lost0[0][23]$_DFFE_PP_/CLK``
core_clk   TT     ``u_recon.pair_lost0[0][8]$_DFFE_PP_/CLK``
core_clk   FF     ``u_staging.g_stream[0].slot_count[3][0]$_DFFE_PP_/CLK``
cfg_clk    SS     ``u_regport.held_wdata[14]$_DFFE_PP_/CLK``
cfg_clk    TT     ``u_regport.held_wdata[14]$_DFFE_PP_/CLK``
cfg_clk    FF     ``u_regport.held_wdata[15]$_DFFE_PP_/CLK``
========== ====== ===========================================================

When the top level clocks its own registers at the instance's mean arrival,
so that the clock reaches the instance's pin that much earlier, the top-level
share is the whole budget of the top-level path. For an input it runs from the
launching register's clock to the pin, and for an output from the pin to the
capturing register's setup. The ``-min`` delays are 0 in all modes. The block
meets hold at its inputs for any top-level path whose data reaches the pin at
or after the mean arrival, and its outputs change no earlier than that
arrival, so the top-level path has to cover only the hold of its own
capturing register.

The shares hold for the environment of the constraints, in which each input is
driven by a ``BUFx4_ASAP7_75t_R`` and each output drives 5 fF. The top level
drives each input at least that strongly and loads each output no more,
normally with a buffer next to the pin.

4. Placement
============

4.1 Orientation
---------------

An instance may be mirrored about either axis. It is never turned by 90
degrees, because the SRAMs inside it are never turned. The table below gives
the edge of each pin group in each allowed orientation, with the orientation's
DEF name in parentheses.

==================================== ======= ======= ======= =======
Pin group                            R0 (N)  MX (FS) MY (FN) R180 (S)
==================================== ======= ======= ======= =======
``sv0_*``, ``sv1_*``                 south   north   south   north
``rc_*``                             east    east    west    west
``bu_*``, ``rq_*``                   north   south   north   south
``rp_*``, clocks, resets and test    west    west    east    east
==================================== ======= ======= ======= =======

MX takes a pin at height y to 110.160 - y and keeps its distance from the
west. MY takes a pin at x to 161.406 - x, so ``sv1_*`` then lies west of
``sv0_*``. In the block's own frame the M4 and M5 tracks start 0.012 um from
the outline at a pitch of 0.048 um. After MX the west and east pins lie 0.036
um past a multiple of the pitch from the new lower edge, and after MY the
south and north pins lie 0.018 um past it from the new west edge, so the top
level chooses the origin of each mirrored instance to put these pins on its
own tracks.

4.2 The pair
------------

The survivor streams enter on the south edge at R0, and mirroring about the x
axis is the only allowed change that moves them, to the north edge. For the
survivor edge of each instance to face its own fabric half, the two halves lie
on opposite sides of the pair, one to the south and one to the north. The
instance next to the southern half is placed at R0, and the one next to the
northern half is placed at MX.

MX keeps the west and east edges. Both instances therefore take the register
port, clocks, resets and scan on the west and send their East stream east,
and their M9 straps keep the same x positions and order (section 6). The
``bu_*`` and ``rq_*`` groups of the two instances face each other between
them at the same x positions, so the two outlines must never touch. The
request bus of each instance leaves on the side away from its fabric half and
runs around the west or east edge of the block to reach it. That route must
fit the 550 ps share of section 3.

4.3 Halo and routing
--------------------

The top level keeps a halo of 2.16 um clear of its own cells on all four
edges of each instance. The block already holds its rows 1.08 um inside the
outline on the west and east and 2.16 um on the south and north, so the halo
serves only the outer side of each pin. A pin's wire leaves straight out on
the pin's own layer and takes its first via or turn beyond the outline. In run
``release_record`` the block's router reached the 83-pin survivor groups at
0.096 um pitch across its 2.16 um margin with no violation, so the same
clearance outside, 45 tracks of M4 or M5, serves the densest groups on all
four edges. It also keeps the rail ends, taps and M1 to M3 shapes of the top
level clear of the pin faces.

Where the two instances face each other, the halos leave 4.32 um between the
outlines (90 tracks of M4). The 84 ``bu_*`` and ``rq_*`` wires of each
instance turn in that gap, 168 in all, so the top level sizes the gap from its
own global route and widens it where needed.

The abstract blocks every layer from M1 to M9 over the whole outline, pins
aside. The top level routes no signal across an instance and takes each wire
around it.

5. Clocks
=========

5.1 Insertion delay
-------------------

The clock trees of the block start at the ``core_clk`` and ``cfg_clk`` pins
on the west edge. The insertion delays in the table below are for balancing
the top-level tree. The reference arrival is the clock arrival at the
reference pin of section 3, which sign-off used as the reference of the port
budgets. It lies within 0.6 ps of the mean arrival at the registers, which
leaves out the SRAM clock pins. The project's own clock-tree check reads all
sinks on the extracted layout, the SRAM clock pins included, and gives the
spread around that reference.

=================================== ========== ======= ======= =======
..                                  ..         Run release_record (ps)
----------------------------------- ---------- -----------------------
Figure                              Clock      SS      TT      FF
=================================== ========== ======= ======= =======
reference arrival, sign-off         core_clk   265.7   197.9   160.2
earliest sink, own check            core_clk   244.4   182.3   146.6
latest sink, own check              core_clk   291.0   217.6   179.0
skew, own check                     core_clk   46.6    35.3    32.4
reference arrival, sign-off         cfg_clk    250.6   179.9   139.1
earliest sink, own check            cfg_clk    241.5   173.7   134.3
latest sink, own check              cfg_clk    255.3   184.0   142.7
skew, own check                     cfg_clk    13.8    10.3    8.3
=================================== ========== ======= ======= =======

The top level reaches each clock pin earlier than its own registers by the
reference arrival of that clock and corner. The spread of the block's
sinks around that arrival is part of the block's own timing. In ``func`` the two
clocks are asynchronous, and the top level sets no relation between them.

5.2 Test-mode clocking
----------------------

The modes are selected by ``test_mode`` and ``scan_en``, as the table below
gives.

========= =========== ========= ========================= =========================
Mode      test_mode   scan_en   core_clk                  cfg_clk
========= =========== ========= ========================= =========================
func      0           0         1.0 ns from the top level 4.0 ns, asynchronous
shift     1           1         10 ns from the tester     10 ns, same source, in
                                                          phase with core_clk
capture   1           0         10 ns from the tester     10 ns, same source, in
                                                          phase with core_clk
========= =========== ========= ========================= =========================

In ``shift`` and ``capture`` both clocks come from the tester at 100 MHz, and
the paths between the two domains are timed as ordinary paths. A scan chain
that passes from one domain to the other goes through a lockup latch
(``DLLx1_ASAP7_75t_L``), which is open while the launching clock is low and
holds the bit for half a cycle. The block's ``cfg_clk`` tree arrives 15 to
21 ps ahead of the ``core_clk`` tree in run ``release_record`` (section 5.1).
Any skew that the top-level test
clock paths put between the two clock pins of an instance uses up the hold
slack of the paths between the domains. The top level keeps it below the
slack that the table below gives for its direction and corner.

======================================== ======= ======= =======
..                                       Run release_record (ps)
---------------------------------------- -----------------------
Hold slack between domains               SS      TT      FF
======================================== ======= ======= =======
cfg_clk to core_clk (core_clk pin late)  105.5   59.7    32.4
core_clk to cfg_clk (cfg_clk pin late)   79.2    59.0    48.7
======================================== ======= ======= =======

6. Power
========

6.1 Supply pins
---------------

VDD and VSS are pins on the block's M9 straps. The straps run the full height
of the outline and each one has a pin face on both the south and the north
edge. Their geometry is listed below.

=============================== ============================= =====================
Figure                          Value                         Source
=============================== ============================= =====================
layer                           M9 only                       flow settings
strap width                     1.6 um                        flow settings
gap between VSS and VDD         1.6 um                        flow settings
pitch of one net                21.6 um                       flow settings
straps                          8 VDD and 8 VSS               run release_record
centres at R0 and MX            VSS 3.080 + 21.6 k um,        run release_record
                                VDD 6.280 + 21.6 k um,
                                k = 0 to 7
centres at MY and R180          VDD 3.926 + 21.6 k um,        run release_record
                                VSS 7.126 + 21.6 k um,
                                k = 0 to 7
=============================== ============================= =====================

The abstract blocks M9 over the outline apart from these pins, so a top-level
M9 strap either stops at the outline or continues a strap of the block. The
top-level M9 grid therefore takes the 21.6 um pitch, and each instance is
placed with its straps on that grid. MY reverses the order of the two nets, so
the grid over an MY instance needs the opposite order, which the MX pair of
section 4.2 avoids.

6.2 Static drop
---------------

The static drop from the supply source to the cells must stay within 3% of the
rail. Sign-off analysed the TT rail of 0.70 V, where 3% is 21.0 mV, and
measured the block alone with its M9 pins as ideal sources, at the power of
the sustained-rebuild workload. The share that is left for the top-level
grid, up to the block's M9 pins, is given below.

=================================== ============================= =============================
..                                  Run release_record
----------------------------------- -----------------------------------------------------------
Figure                              VDD                           VSS
=================================== ============================= =============================
drop inside the block               2.03% (14.2 mV)               2.02% (14.1 mV)
left for the top level              0.97% (6.8 mV)                0.98% (6.9 mV)
worst point in the block            ``u_staging.g_stream[0]``     ``u_staging.g_stream[0]``
                                    ``.u_bank1`` at (55.048,      ``.u_bank1`` at (55.048,
                                    19.104) um                    18.720) um
block power at TT, workload         54.9 mW, 78 mA at 0.70 V,     as VDD
                                    42.4 mW of it in the SRAMs
=================================== ============================= =============================

The power and the drop rest on the typical SRAM view, so both are estimates.

7. Resets, test and start-up
============================

7.1 Resets
----------

Each reset pin is asynchronous and is synchronized inside the block in its own
clock domain. Each must be held low for at least 16 ns with both clocks
running. The resets may be asserted together or in any order, and at
power-up the top level holds both low until that length has passed with both
clocks running. The table below gives what each reset does alone.

=============== ==============================================================
Reset           Effect
=============== ==============================================================
``core_rst_n``  Clears all registers and all work and keeps the SRAM
                contents. The block then clears both bitmaps in 256 cycles
                with ``STATUS.CLEARING`` set and ``bu_ready`` low. Survivor
                beats are taken from the first cycle after the reset and
                dropped as stale until ``CTRL.RUN`` is set. A register access
                waits until the core has left reset, and one that was in
                flight is acknowledged. A write may or may not have taken
                effect, and a read returns zero or the value it read.
``cfg_rst_n``   Abandons the register access in flight. The host sees no
                acknowledge, and the access may or may not have taken effect.
                The port takes a new access only after it has seen ``rp_req``
                low.
both            The block starts as after a core reset.
=============== ==============================================================

From the third rising edge of its clock after a reset pin falls until the
reset ends, ``sv0_tready``, ``sv1_tready``, ``bu_ready``, ``rq_valid`` and
``rc_tvalid`` are low during a core reset, and ``rp_ack`` and ``rp_irq`` are
low during a configuration reset. Before that edge, as at power-up, these
outputs are undefined and the fabric and the register host must ignore them.
The ports return to operation within four cycles of their clock after the
reset pin rises.

7.2 Test and scan
-----------------

``test_mode`` and ``scan_en`` are held low in operation. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``. Each scan output is gated by an AND2 cell with ``test_mode``
and leaves through a ``BUFx2_ASAP7_75t_R`` port buffer, so it stays low in
operation. Each link of a chain is taken from the ``QN`` output of the flop
before it, so the data inverts at every flop. The order and the inversions
are those of the netlist view. In the test modes the tester sets the internal
resets through the chains, and the reset pins are timed as ordinary inputs
(section 3). The chains are described below.

=================================== ==========================================
Figure                              Run release_record
=================================== ==========================================
chains                              16, balanced within 10%
flops per chain                     523 to 524
flops                               8,380 (8,291 on core_clk, 89 on cfg_clk)
lockup latches                      1, in chain 0, from the cfg_clk flops to
                                    the core_clk flops
synchronizer first stages           7, none of which ends a chain
=================================== ==========================================

7.3 Firmware start
------------------

After both resets, firmware starts the block in the following order:

1. Wait until ``STATUS.CLEARING`` is clear.
2. Write the 171 used coefficient words, pattern p at 0x400 + 4p for p from 0
   to 170.
3. Write ``LAYOUT``, ``FAILED0`` and ``FAILED1``, and ``IRQ_ENABLE`` if the
   reset value 0xF does not suit.
4. Read ``ERROR`` and check that ``REFUSED`` is clear.
5. Set ``CTRL.RUN``.

Stripes are marked in the bitmaps on the ``bu_*`` port or through
``BITMAP_CMD``. To change the layout or the failed drives, firmware clears
``CTRL.RUN``, waits until ``STATUS.BUSY`` is clear and the fabric holds no
read of the block, writes the registers and sets ``CTRL.RUN`` again.

The same start follows a core reset in mid-traffic. In release 6.1 the
epoch survives the core reset, so firmware sets ``CTRL.RUN`` without waiting
for the fabric, and the late beats of the run before the reset are dropped
as stale. The epoch is one bit, so firmware never sets ``CTRL.RUN`` while
the fabric may still hold a read made before the previous setting of
``CTRL.RUN``. After a second core reset, or a clear of ``CTRL.RUN``, within
the fabric's latency of the first, firmware waits until the fabric holds no
read of the block before step 5, from the fabric's own count of outstanding
reads or its longest latency, since the block keeps no count of reads across
a core reset. In releases 1.0 to 6.0 a core reset clears the epoch, so
firmware waits for the fabric after every core reset.

8. Views and checks
===================

8.1 Views
---------

``make views`` builds the hand-off views from the release 1.1 layout into
``build/kava_rbe_eco/views``, and those of the 1.2 GHz grade from the grade's
layout into ``build/kava_rbe_1200/views``. The grade's views are written from
its own constraints, so its ``func`` file and its models carry the 833 ps
clock. The views are listed below with what each rests on.

=========== ============================ =====================================
View        File                         Rests on
=========== ============================ =====================================
GDS         ``kava_rbe.gds``             final layout with the kit's cell
                                         layouts. The SRAMs are the
                                         platform's black boxes, to be merged
                                         at the top level.
LEF         ``kava_rbe.lef``             abstract of the final layout with
                                         the signal pins and the M9 supply
                                         pins. M1 to M8 and the
                                         threshold-voltage layers are blocked
                                         over the outline, and M9 between the
                                         supply stripes, which stay open for
                                         the top level.
Liberty     ``kava_rbe_SS.lib``,         timing model of one corner each,
            ``kava_rbe_TT.lib``,         written with only that corner loaded
            ``kava_rbe_FF.lib``          from the ``func`` constraints without
                                         their driving cell. ``scan_en``,
                                         ``test_mode`` and the resets have
                                         setup and hold, and ``scan_out`` has
                                         clock-to-output. Setup and hold
                                         carry the block's derates, while
                                         clock-to-output and insertion delay
                                         do not, so the top level derates the
                                         block as one of its cells. The SRAM
                                         arcs rest on the typical view.
Verilog     ``kava_rbe.v``               final netlist with the scan chains,
                                         fill and tap cells left out
SPEF        ``kava_rbe_SS.spef``,        extraction of the final layout.
            ``kava_rbe_TT.spef``,        ASAP7 has one set of extraction
            ``kava_rbe_FF.spef``         rules, so the three hold the same
                                         wires.
SDC         ``kava_rbe_func.sdc``,       the constraints of the three modes,
            ``kava_rbe_shift.sdc``,      written from the routed block with
            ``kava_rbe_capture.sdc``     every port budget resolved. Inputs
                                         and outputs count from the clock
                                         arrival at one named register of
                                         each clock, which lies within 0.7 ps
                                         of the mean at every corner in run
                                         ``release_record``. The
                                         reasons for the exceptions stand in
                                         the project's constraints.
Scan chains ``kava_rbe_scan_chains.txt`` chain table traced in the final
                                         layout: scan input and output,
                                         length, flops of each clock, lockup
                                         latches, then every cell in shift
                                         order
=========== ============================ =====================================

The SRAM macros have a typical timing view only. Sign-off derates them by 10%,
and any timing or power figure that rests on them is an estimate.

8.2 What was checked
--------------------

The checks that were run on the layout are listed below.

=================================== ==========================================
Check                               Run release_record
=================================== ==========================================
sign-off of the flat block, three   PASS with 28 checks passed. Antenna,
modes at SS, TT and FF              levels, rebuilt, frozen, faults and
                                    record were not applicable, the last
                                    because this run wrote its figures to
                                    the record instead of comparing them.
sign-off DRC                        PASS, deck run on 41 of 204 windows of
                                    the die
own scan shift check                PASS, 16 chains of 523 to 524 flops,
                                    9,604 bits compared at 100 MHz
own reset check                     PASS, 4,473 checks of 9 control outputs,
                                    resets of 16 ns
own clock-tree check                PASS at SS, TT and FF (section 5.1)
own view check                      PASS, 19 items. The Liberty lies within
                                    5 ps of flat timing at SS, TT and FF,
                                    with the largest gap 4.2 ps at SS.
=================================== ==========================================

The views are built by ``make views`` and checked by the project's own view
check, which compares the LEF with the DEF and the GDS, the netlist ports with
the LEF and the Liberty, the Liberty with flat timing, and reads back the SDC.
The hand-off is accepted only when the controller's top-level team accepts
it.

The following was not checked:

- the block inside the controller, that is top-level timing with the views,
  the top-level drop with the block's current and the test clock skew between
  the two clock pins
- DRC and LVS of the merged GDS with the SRAM layouts
- SRAM timing and power at SS and FF beyond the 10% derate
- current density in the block's grid, which sign-off does not judge
- DRC of the die outside the windows that sign-off sampled
- the derate of the models' clock-to-output and insertion delays, which the
  top level must apply itself because the models carry the block's derates
  in setup and hold only
