.. ============================================================================
.. worst_paths.rst
.. Worst paths and route usage of the release layout
.. ============================================================================

=====================================
Run worst_paths
=====================================

1. Run
======

The run times the layout of run release_record (commit 0427c9a) from its
final DEF with the sign-off parasitics of that run, at SS for setup and at FF
for hold. Each corner is timed in a session of its own, with the functional,
shift and capture constraints loaded side by side, so every table of a corner
comes from one timing graph. ``make paths`` runs ``flow/paths.tcl`` in the
layout tool and writes the tables below as list-tables under
``build/flow/reports/paths``, with every path in full beside them. The tables
of this record were pasted from that output unchanged.

::

   make paths THREADS=3

Depth counts the cells of the data path after the launching register or
port, and Buffers counts the buffers and inverters among them. Path is the
data path delay from the launching clock pin or port to the end pin. Wire
share is the interconnect delay at the receiving pins over that delay. The
load of a wire shows in the delay of the cell that drives it, so the share
counts the wires' resistance and not their capacitance.

The worst setup slack at SS is +93.2 ps and the worst hold slack at FF is
+8.2 ps. The sign-off of run release_record, which passed, gives +96.6 ps and
+8.5 ps on the same parasitics in the report lines below.

::

   setup/func/SS  0.096635 ns (at least 0), rq_ready to
                  u_issue_queue.busy_q$_DFF_P_/D
   hold/func/FF   0.008478 ns (at least 0), scan_in[15] to
                  u_staging.new_desc[1]$_DFFE_PP_/SI

Both analyses find the same limiters, the rq_ready input for setup and the
staging unit's inputs for hold, but this run is lower by 3.4 ps in setup and
by 0.3 ps in hold. It puts ``busy_q`` at +93.7 ps, second behind
``out_data[44]``, and ``scan_in[15]`` to ``new_desc[1]`` at +8.2 ps, level
with ``sv1_tuser[7]``. The gap is wider on the output ports (see section 4).
Section 8 traces both gaps to the two timers.

2. Setup
========

The ten worst setup paths in func at SS all start at the input ``rq_ready``
and end in the issue queue, at the request output register and at the
queue's busy flag.

.. list-table::
   :header-rows: 1

   * - Start
     - Unit
     - End
     - Unit
     - Slack (ps)
     - Depth
     - Buffers
     - Path (ps)
     - Wire share
   * - ``rq_ready``
     - port rq
     - ``u_issue_queue.out_data[44]/D``
     - u_issue_queue
     - 93.2
     - 6
     - 3
     - 258.4
     - 1%
   * - ``rq_ready``
     - port rq
     - ``u_issue_queue.busy_q/D``
     - u_issue_queue
     - 93.7
     - 8
     - 4
     - 260.6
     - 2%
   * - ``rq_ready``
     - port rq
     - ``u_issue_queue.out_data[42]/D``
     - u_issue_queue
     - 94.0
     - 6
     - 3
     - 257.5
     - 1%
   * - ``rq_ready``
     - port rq
     - ``u_issue_queue.out_data[9]/D``
     - u_issue_queue
     - 94.5
     - 6
     - 3
     - 257.1
     - 1%
   * - ``rq_ready``
     - port rq
     - ``u_issue_queue.out_data[46]/D``
     - u_issue_queue
     - 94.5
     - 6
     - 3
     - 257.1
     - 1%
   * - ``rq_ready``
     - port rq
     - ``u_issue_queue.out_data[43]/D``
     - u_issue_queue
     - 95.5
     - 6
     - 3
     - 256.4
     - 1%
   * - ``rq_ready``
     - port rq
     - ``u_issue_queue.out_data[12]/D``
     - u_issue_queue
     - 95.8
     - 9
     - 5
     - 257.0
     - 2%
   * - ``rq_ready``
     - port rq
     - ``u_issue_queue.out_data[41]/D``
     - u_issue_queue
     - 97.1
     - 6
     - 3
     - 255.1
     - 1%
   * - ``rq_ready``
     - port rq
     - ``u_issue_queue.out_data[13]/D``
     - u_issue_queue
     - 97.4
     - 9
     - 5
     - 257.6
     - 2%
   * - ``rq_ready``
     - port rq
     - ``u_issue_queue.out_data[45]/D``
     - u_issue_queue
     - 97.6
     - 7
     - 4
     - 260.5
     - 1%

The test modes run at 100 MHz and keep wide margins. The worst setup path of
each mode is given below.

.. list-table::
   :header-rows: 1

   * - Mode
     - Start
     - Unit
     - End
     - Unit
     - Slack (ps)
     - Depth
     - Buffers
     - Path (ps)
     - Wire share
   * - func
     - ``rq_ready``
     - port rq
     - ``u_issue_queue.out_data[44]/D``
     - u_issue_queue
     - 93.2
     - 6
     - 3
     - 258.4
     - 1%
   * - shift
     - ``scan_lockup_0``
     - top
     - ``u_staging.g_stream[0].in_data[14]/SI``
     - u_staging
     - 4791.4
     - 0
     - 0
     - 92.2
     - 8%
   * - capture
     - ``scan_lockup_0``
     - top
     - ``u_staging.g_stream[0].in_data[14]/SI``
     - u_staging
     - 4791.4
     - 0
     - 0
     - 92.2
     - 8%

The paths that the requirements expect to set the clock are timed by class
in the table below, followed by the worst path into each unit.

.. list-table::
   :header-rows: 1

   * - Paths
     - Start
     - End
     - Slack (ps)
     - Depth
     - Buffers
     - Wire share
   * - accumulator loop
     - ``u_accumulator.g_entry[0].full``
     - ``u_accumulator.g_entry[9].full/D``
     - 274.0
     - 10
     - 2
     - 5%
   * - lanes to accumulator
     - ``g_lane[0].u_lane.m_entry[0]``
     - ``u_accumulator.g_entry[15].q_low[6]/D``
     - 195.2
     - 11
     - 7
     - 5%
   * - staging banks to g_lane[0]
     - ``u_staging.g_stream[0].u_bank0.u_macro``
     - ``g_lane[0].u_lane.l1_data[55]/D``
     - 531.4
     - 2
     - 0
     - 1%
   * - staging banks to g_lane[1]
     - ``u_staging.g_stream[1].u_bank0.u_macro``
     - ``g_lane[1].u_lane.l1_data[33]/D``
     - 536.1
     - 2
     - 0
     - 1%
   * - into u_accumulator
     - ``g_lane[0].u_lane.m_entry[0]``
     - ``u_accumulator.g_entry[15].q_low[6]/D``
     - 195.2
     - 11
     - 7
     - 5%
   * - into u_staging
     - ``u_staging.g_stream[0].next_slot[0]``
     - ``u_staging.g_stream[0].in_window/D``
     - 110.4
     - 13
     - 1
     - 1%
   * - into g_lane[0]
     - ``g_lane[0].u_lane.l1_coef[5]``
     - ``g_lane[0].u_lane.m_q[36]/D``
     - 166.8
     - 9
     - 2
     - 1%
   * - into g_lane[1]
     - ``g_lane[1].u_lane.l1_coef[7]``
     - ``g_lane[1].u_lane.m_q[60]/D``
     - 135.9
     - 13
     - 5
     - 1%
   * - into u_issue_queue
     - ``rq_ready``
     - ``u_issue_queue.out_data[44]/D``
     - 93.2
     - 6
     - 3
     - 1%
   * - into u_scanner
     - ``u_scanner.scan_map``
     - ``u_scanner.s1_mask[41]/D``
     - 118.0
     - 13
     - 2
     - 2%
   * - into u_regport
     - ``u_regport.access_wdata[2]``
     - ``u_regport.u_regfile.cfg_n[2]/D``
     - 149.4
     - 12
     - 2
     - 0%
   * - into u_recon
     - ``u_recon.coef_word[27]``
     - ``u_recon.pair_lost1[0][36]/D``
     - 126.0
     - 11
     - 2
     - 1%

3. Hold
=======

The five worst hold paths in func at FF start at input ports, one survivor
input and four scan inputs, and end at registers of the staging unit and of
lane 1.

.. list-table::
   :header-rows: 1

   * - Start
     - Unit
     - End
     - Unit
     - Slack (ps)
     - Depth
     - Buffers
     - Path (ps)
     - Wire share
   * - ``sv1_tuser[7]``
     - port sv1
     - ``u_staging.g_stream[1].in_tag[7]/D``
     - u_staging
     - 8.2
     - 2
     - 1
     - 41.3
     - 10%
   * - ``scan_in[15]``
     - port test
     - ``u_staging.new_desc[1]/SI``
     - u_staging
     - 8.2
     - 2
     - 2
     - 49.8
     - 17%
   * - ``scan_in[7]``
     - port test
     - ``u_staging.g_stream[1].slot_group[15][0]/SI``
     - u_staging
     - 9.1
     - 3
     - 3
     - 49.8
     - 7%
   * - ``scan_in[12]``
     - port test
     - ``u_staging.g_stream[0].slot_desc[6][0]/SI``
     - u_staging
     - 9.2
     - 3
     - 3
     - 50.9
     - 2%
   * - ``scan_in[2]``
     - port test
     - ``g_lane[1].u_lane.m_p[4]/SI``
     - g_lane[1]
     - 9.2
     - 1
     - 1
     - 36.2
     - 42%

The same survivor input is the worst hold path of every mode, so no mode is
worse than the others.

.. list-table::
   :header-rows: 1

   * - Mode
     - Start
     - Unit
     - End
     - Unit
     - Slack (ps)
     - Depth
     - Buffers
     - Path (ps)
     - Wire share
   * - func
     - ``sv1_tuser[7]``
     - port sv1
     - ``u_staging.g_stream[1].in_tag[7]/D``
     - u_staging
     - 8.2
     - 2
     - 1
     - 41.3
     - 10%
   * - shift
     - ``sv1_tuser[7]``
     - port sv1
     - ``u_staging.g_stream[1].in_tag[7]/D``
     - u_staging
     - 8.2
     - 2
     - 1
     - 41.3
     - 10%
   * - capture
     - ``sv1_tuser[7]``
     - port sv1
     - ``u_staging.g_stream[1].in_tag[7]/D``
     - u_staging
     - 8.2
     - 2
     - 1
     - 41.3
     - 10%

4. Ports
========

The setup slack of the port paths in func at SS is given below by
interface. The scan outputs have no functional path, because their gates
are closed while test_mode is low.

.. list-table::
   :header-rows: 1

   * - Interface
     - Input slack (ps)
     - Depth
     - Input path ends at
     - Output slack (ps)
     - Depth
     - Output path starts at
   * - sv0
     - 163.5
     - 8
     - ``u_staging.g_stream[0].in_tag[6]/D``
     - 371.5
     - 2
     - ``u_staging.g_stream[0].ready_q``
   * - sv1
     - 149.1
     - 8
     - ``u_staging.g_stream[1].in_tag[2]/D``
     - 363.0
     - 2
     - ``u_staging.g_stream[1].ready_q``
   * - rc
     - 138.0
     - 8
     - ``u_recon.pair_count[1]/D``
     - 218.3
     - 2
     - ``u_recon.rc_tdata[56]``
   * - rq
     - 93.2
     - 6
     - ``u_issue_queue.out_data[44]/D``
     - 202.5
     - 2
     - ``u_issue_queue.out_data[32]``
   * - bu
     - 125.3
     - 6
     - ``u_scanner.bu_word[2]/D``
     - 203.9
     - 2
     - ``u_scanner.bu_ready``
   * - rp
     - 1632.2
     - 8
     - ``u_regport.request_toggle/D``
     - 1884.3
     - 3
     - ``u_regport.rp_rdata[7]``
   * - test
     - 126.9
     - 4
     - ``u_core_reset.stage/D``
     - no path
     - 
     - 

The hold slack of the same port paths at FF follows.

.. list-table::
   :header-rows: 1

   * - Interface
     - Input slack (ps)
     - Depth
     - Input path ends at
     - Output slack (ps)
     - Depth
     - Output path starts at
   * - sv0
     - 12.1
     - 3
     - ``u_staging.g_stream[0].in_tag[7]/D``
     - 37.0
     - 2
     - ``u_staging.g_stream[0].ready_q``
   * - sv1
     - 8.2
     - 2
     - ``u_staging.g_stream[1].in_tag[7]/D``
     - 40.5
     - 2
     - ``u_staging.g_stream[1].ready_q``
   * - rc
     - 27.7
     - 5
     - ``u_recon.rc_tdata[57]/D``
     - 43.6
     - 2
     - ``u_recon.rc_tdata[38]``
   * - rq
     - 17.0
     - 4
     - ``u_issue_queue.spare_data[32]/D``
     - 24.2
     - 2
     - ``u_issue_queue.out_data[10]``
   * - bu
     - 10.1
     - 4
     - ``u_scanner.bu_word[10]/D``
     - 67.0
     - 2
     - ``u_scanner.bu_ready``
   * - rp
     - 11.7
     - 3
     - ``u_regport.held_addr[1]/D``
     - 76.5
     - 2
     - ``u_regport.rp_irq``
   * - test
     - 8.2
     - 2
     - ``u_staging.new_desc[1]/SI``
     - no path
     - 
     - 

The output paths of this run take the external clock edge at a register's
clock pin (``u_issue_queue.g_entry[6].rest[11]/CLK`` at SS and
``u_accumulator.g_entry[15].q_high[18]/CLK`` at FF). The sign-off reports
the same two rq paths about 20 ps higher, at +223.7 ps for setup
(``out_data[32]`` to ``rq_data[32]``) and +44.5 ps for hold (``out_data[10]``
to ``rq_data[10]``), so the output columns here are the more pessimistic of
the two. Section 8 gives the cause.

5. Routing
==========

The routed wire of the final layout is summed on tiles of 10.8 um and
compared with the tracks of each tile, less the SRAMs' blockages. Supply
straps are counted as free tracks, so the figures are low by their share.
A tile belongs to a unit when that unit owns at least half of its named
cells. The table gives the usage of each layer by region.

.. list-table::
   :header-rows: 1

   * - Region
     - Tiles
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - M2-M7
     - Vias per um2
   * - whole die
     - 165
     - 12.7
     - 20.8
     - 22.2
     - 9.9
     - 18.2
     - 4.9
     - 14.4
     - 26.83
   * - u_accumulator
     - 40
     - 11.9
     - 20.4
     - 24.3
     - 10.5
     - 23.6
     - 6.4
     - 16.1
     - 28.69
   * - u_staging
     - 38
     - 13.7
     - 22.5
     - 19.6
     - 11.1
     - 14.0
     - 5.2
     - 14.3
     - 33.36
   * - g_lane[0]
     - 3
     - 11.5
     - 17.6
     - 25.0
     - 11.5
     - 19.7
     - 6.4
     - 15.0
     - 21.03
   * - g_lane[1]
     - 1
     - 18.1
     - 32.4
     - 43.2
     - 24.1
     - 38.7
     - 6.5
     - 27.2
     - 44.78
   * - u_issue_queue
     - 16
     - 16.0
     - 24.9
     - 26.5
     - 11.8
     - 21.6
     - 4.7
     - 17.5
     - 39.72
   * - u_scanner
     - 3
     - 16.0
     - 28.7
     - 23.7
     - 14.2
     - 16.2
     - 8.0
     - 16.8
     - 29.04
   * - u_regport
     - 3
     - 14.3
     - 23.0
     - 25.1
     - 11.0
     - 17.6
     - 3.2
     - 15.7
     - 36.19
   * - u_recon
     - 12
     - 15.0
     - 22.4
     - 25.4
     - 12.7
     - 14.6
     - 6.5
     - 16.0
     - 32.34
   * - both lanes
     - 4
     - 13.4
     - 22.0
     - 30.3
     - 14.7
     - 24.4
     - 6.4
     - 18.3
     - 26.97

The five fullest tiles are given below.

.. list-table::
   :header-rows: 1

   * - Tile (um)
     - Owner
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - M2-M7
     - Vias per um2
   * - 86.4, 86.4
     - none
     - 32.7
     - 43.9
     - 44.4
     - 25.6
     - 14.1
     - 6.6
     - 27.9
     - 80.85
   * - 97.2, 86.4
     - u_issue_queue
     - 20.4
     - 38.1
     - 36.8
     - 29.4
     - 26.7
     - 15.9
     - 27.9
     - 50.33
   * - 129.6, 54.0
     - u_recon
     - 21.4
     - 32.0
     - 39.8
     - 27.3
     - 27.5
     - 17.7
     - 27.6
     - 51.52
   * - 97.2, 10.8
     - g_lane[1]
     - 18.1
     - 32.4
     - 43.2
     - 24.1
     - 38.7
     - 6.5
     - 27.2
     - 44.78
   * - 10.8, 64.8
     - u_staging
     - 19.3
     - 30.9
     - 38.3
     - 23.9
     - 42.0
     - 8.3
     - 27.1
     - 48.35

The flow's global route of the same run gave the usage below, against its
derated tracks. It ended with no overflow, and its tightest area lies over
the SRAM ``u_staging.g_stream[1].u_bank0``, where only M5 to M7 are open.

.. list-table::
   :header-rows: 1

   * - Layer
     - Resource
     - Demand
     - Usage
   * - M2
     - 331434
     - 55937
     - 16.88%
   * - M3
     - 516209
     - 132343
     - 25.64%
   * - M4
     - 388296
     - 133615
     - 34.41%
   * - M5
     - 427446
     - 61506
     - 14.39%
   * - M6
     - 277680
     - 98851
     - 35.60%
   * - M7
     - 304551
     - 41024
     - 13.47%

::

   Tightest area (85.5, 21.7) (87.8, 23.9) um: 92% of what detailed routing
   can fill; 0.0% of the die is above 100%.

6. Findings
===========

The predicted paths do not limit the block. The accumulator's read, merge
and write-back loop keeps 274.0 ps, on a path from one entry's ``full`` flag
to another's. The lanes reach the accumulator with 195.2 ps, through 11
cells of which 7 are buffers and inverters. The staging banks reach the
lanes through the bank mux with at least 531.4 ps, because the mux is two
cells behind the SRAM's read.

The request interface sets the clock. The ready input ``rq_ready`` moves the
issue queue's output stage, and its ten worst paths end at the request
output register and at the busy flag, between +93.2 ps and +97.6 ps. The
worst register-to-register path follows at +110.4 ps, from the staging
stream's slot pointer to its window flag through 13 cells and a carry chain.

The issue queue's own logic no longer limits, although each descriptor now
carries a double-loss flag and the group choice waits for a free slot. A
further query in a session set up as by ``flow/paths.tcl`` (``report_checks``
from and to the queue's registers, outside ``make paths``) puts the count of
held stripes whose flag is set at +126.2 ps (``held_double_count[3]``) and
the completion clear at +148.1 ps (``clr_stripe[8]``), against +89.9 ps and
+83.6 ps on the frozen layout. Every other register-to-register path into the
queue, those of the group choice among them, keeps more than +126.2 ps.

The slack that is left is set by the input budget and the clock tree. The
rq_ready budget of 550 ps counts from the clock of a register whose arrival
lies at the tree's mean (265.7 ps at SS). A setup check takes that
register's late arrival (290.5 ps), and the capturing register's clock
arrives 47.6 ps earlier (242.8 ps). With 30 ps of uncertainty and 19.2 ps of
setup time this leaves 351.6 ps from the port to the register, of which the
data path takes 258.4 ps. Three of its six cells are buffers and
inverters: the input buffer (33.7 ps), a hold buffer on the port's net ahead
of its fan-out (32.0 ps), and an INVx1 (58.4 ps). The hold buffer lies on all
ten worst paths. Wire resistance takes 1% to 2% of them, and at most 5% of
the worst path of any class.

Hold ends at the inputs, whose budgets count from the early arrival of such a
register (147.0 ps at FF, against a mean of 160.2 ps), while the capturing
registers' clocks arrive 19 ps to 27 ps later. The flow repairs hold with a
10 ps margin on the global route's estimate, and the extracted wires leave
8.2 ps on the worst path.

The accumulator's region is used a little more than the whole die (16.1%
against 14.4%). Lane 1 owns a single tile, in the channel between stream 1's
banks, which is the fourth fullest (27.2%, with 43.2% of M4 and 38.7% of
M6). The two fullest tiles lie at the issue queue (27.9% each). The fullest
has no owner, because only eight of its cells are named (six of them in the
issue queue), and it carries 43.9% of M3 and 80.85 vias per um2.

For more margin the following would be tried next, in this order:

* let ``rq_ready`` select last, with the next contents of the output and
  spare registers and the busy term prepared ahead of it, so that it passes
  one mux in front of ``out_data`` and ``busy_q`` in place of the four to six
  cells after its buffers now
* move the hold padding of ``rq_ready`` (``hold5369``, 32.0 ps at SS) from the
  shared net onto the short branches that need it, so that the paths to
  ``out_data`` and ``busy_q`` no longer carry it
* let timing repair spend more SLVT cells on the issue queue's output stage,
  since the final DEF holds 909 SLVT cells among 49,401 standard cells (1.8%)
  against a limit of 28%
* raise the hold repair margin on the survivor and scan inputs where more
  hold slack is wanted, which costs buffers on those input nets only

Placement and routing changes would gain little while the wires take at
most 2% of the limiting paths.

7. Comparison
=============

The table compares the figures of this run with those of the same run on the
frozen layout (commit ee46b3b).

================================= ========================== ==========================
Figure                            frozen layout              release_record layout
================================= ========================== ==========================
Setup slack, worst, SS (ps)       +83.6                      +93.2
Worst setup path                  ``valid[0]`` to            ``rq_ready`` to
                                  ``clr_stripe[6]``          ``out_data[44]``
Hold slack, worst, FF (ps)        +9.6                       +8.2
Worst hold path                   ``coef_rdata[20]`` to      ``sv1_tuser[7]`` to
                                  ``coef_addr[4]/SI``        ``in_tag[7]``
Sign-off setup, hold (ps)         +83.7, +9.5                +96.6, +8.5
Accumulator loop (ps)             +239.7                     +274.0
Staging banks to lanes (ps)       +540.5                     +531.4
Route usage M2-M7, die (%)        14.1                       14.4
================================= ========================== ==========================

The setup slack of the port paths in func at SS compares as follows, in ps.

========= =============== =============== =============== ===============
Interface Input, frozen   Input, release  Output, frozen  Output, release
========= =============== =============== =============== ===============
sv0       167.4           163.5           353.9           371.5
sv1       176.4           149.1           356.7           363.0
rc        138.7           138.0           225.0           218.3
rq        109.0           93.2            183.7           202.5
bu        131.7           125.3           277.0           203.9
rp        1708.1          1632.2          1875.7          1884.3
test      153.9           126.9           no path         no path
========= =============== =============== =============== ===============

The hold slack of the same port paths at FF compares as follows, in ps.

========= =============== =============== =============== ===============
Interface Input, frozen   Input, release  Output, frozen  Output, release
========= =============== =============== =============== ===============
sv0       13.7            12.1            50.5            37.0
sv1       12.9            8.2             49.9            40.5
rc        16.5            27.7            44.7            43.6
rq        26.7            17.0            30.1            24.2
bu        16.9            10.1            39.0            67.0
rp        12.7            11.7            74.5            76.5
test      15.9            8.2             no path         no path
========= =============== =============== =============== ===============

The completion clear gained 64.5 ps and the rq inputs lost 15.8 ps, which
moved the worst path from the clear to the port. The ``bu_ready`` output lost
73.1 ps, and on its path the register's clock-to-output delay alone takes
137.2 ps.

8. Port slacks against sign-off
===============================

8.1 Method
----------

Run paths_gap took the release layout as rebuilt by ``make final gds``,
timed it with ``signoff run signoff/kava_rbe.toml --only timing`` and then
ran ``make paths THREADS=4`` on the parasitics of that sign-off run. The
sign-off gave +96.6 ps for setup at SS and +8.5 ps for hold at FF, as in run
release_record, and ``make paths`` gave every table of sections 2 to 5
unchanged. Each row of the port tables was compared with the worst path of
the same ports in the sign-off's slacks by end. Copies of ``flow/paths.tcl``
were then run with one change at a time, and a one-mode session of OpenROAD,
the timer of the sign-off, was set up as by the script and reported the
compared port paths in full.

8.2 Causes
----------

Three differences between the layout tool's timer and that of the sign-off
make up the whole gap. None of them lies in the commands of
``flow/paths.tcl``.

The largest is the clock edge at the output ports. Each port budget names a
reference register, and an output is timed against the clock arrival at
that register. Sign-off takes the arrival on the side of the data path, late
for setup and early for hold, and gives no reconvergence credit. The layout
tool treats the reference register as a capturing register. It takes the
early arrival for setup and the late one for hold, and credits the clock
path that the reference register shares with the launching register. For
``rq_data[32]`` at SS the capturing edge lies at 287.6 ps in sign-off and at
240.9 ps plus 25.6 ps of credit here, and the slacks lie 21.2 ps apart. The
other outputs on core_clk share less of the tree with the reference register
and get 13.0 ps of credit, so they lie 33.7 ps apart. At FF every output on
core_clk lies 20.3 ps apart for hold.

The two sessions also name different reference registers. Both source the
same port-budget procedure of the sign-off tool, which takes the register whose arrival, midway between early
and late, lies nearest the tree's mean. The procedure reads the arrivals with
``report_arrival`` in the layout tool and from the timing graph at sign-off.
The means agree within 0.04 ps (265.70 ps and 265.73 ps at SS), while 110 of
the 8298 registers that it ranks lie within 0.1 ps of the mean, so each timer
picks another register. The registers below share the midpoint but not the
spread from early to late.

.. list-table::
   :header-rows: 1

   * - Corner
     - Timer
     - Reference register
     - Early (ps)
     - Late (ps)
   * - SS
     - layout tool
     - ``u_issue_queue.g_entry[6].rest[11]``
     - 240.9
     - 290.5
   * - SS
     - sign-off
     - ``u_recon.pair_lost0[0][23]``
     - 243.9
     - 287.6
   * - FF
     - layout tool
     - ``u_accumulator.g_entry[15].q_high[18]``
     - 147.0
     - 173.4
   * - FF
     - sign-off
     - ``u_staging.g_stream[0].slot_count[3][0]``
     - 147.3
     - 173.1

A setup check at an input takes the late arrival, so every input on core_clk
reads 2.9 ps lower here at SS for this reason alone. A hold check takes the
early one, 0.2 ps apart at FF.

Last, the layout tool times gate inputs that share a net as switching
together, and sign-off times them one at a time. The AO332x1 cell
``_75757_`` on the worst setup path takes the net of ``rebuffer1763`` on both
A1 and B1, and its delay is 62.4 ps here against 58.0 ps at sign-off. The
path to ``out_data[44]`` therefore reads 4.5 ps lower than at sign-off and
passes ``busy_q``, which is the sign-off's worst end. Of the 3.4 ps at the
worst setup path, 2.9 ps come from the reference register and 0.5 ps from
the joined inputs. At FF the two together lower the inputs by 0.2 ps to
0.5 ps and account for the 0.3 ps at the worst hold path to within 0.03 ps.

8.3 Suspects ruled out
----------------------

Each of the following was tested and accounts for none of the gap:

* Timing func alone, in place of func beside shift and capture, gave the
  same port tables and worst paths at SS and at FF.
* Both sessions read the same SPEF, and the sign-off run wrote one set of
  parasitics for SS and FF alike.
* The driving cell (BUFx4_ASAP7_75t_R), the 5 fF output loads and the 0.95
  and 1.05 derates come from the same constraints, and the constraints that
  the sign-off wrote back hold them unchanged.
* The sign-off times with its own copy of the sequential Liberty, in which
  the falling arcs of the clock gates lose their conditions. The OpenROAD
  session read the kit's Liberty and still gave the sign-off's slacks to
  within 0.01 ps.
* Both sessions set ``::clock_tree_built`` before the constraints are read.

8.4 Figures
-----------

The table gives the setup slack of the port paths in func at SS, in ps. The
columns hold ``make paths`` before and after the change of section 8.5, the
same script with the sign-off's reference registers written into the func
constraints and with joined inputs timed one at a time, and the sign-off.

========= ========== ========== ========== ========== ========== ==========
Interface Input,     Input,     Input,     Output,    Output,    Output,
          make paths matched    sign-off   make paths matched    sign-off
========= ========== ========== ========== ========== ========== ==========
sv0       163.5      166.8      166.8      371.5      378.5      405.2
sv1       149.1      152.5      152.5      363.0      370.0      396.7
rc        138.0      140.9      141.0      218.3      225.3      252.0
rq        93.2       96.6       96.6       202.5      192.9      223.7
bu        125.3      128.9      128.8      203.9      210.9      237.6
rp        1632.2     1632.2     1632.3     1884.3     1884.3     1890.1
test      126.9      129.8      129.7      no path    no path    no path
========= ========== ========== ========== ========== ========== ==========

The hold slack of the same port paths at FF follows, in ps.

========= ========== ========== ========== ========== ========== ==========
Interface Input,     Input,     Input,     Output,    Output,    Output,
          make paths matched    sign-off   make paths matched    sign-off
========= ========== ========== ========== ========== ========== ==========
sv0       12.1       12.6       12.6       37.0       41.4       57.3
sv1       8.2        8.6        8.6        40.5       44.9       60.8
rc        27.7       27.9       28.4       43.6       48.0       63.9
rq        17.0       17.4       17.3       24.2       26.3       44.5
bu        10.1       10.4       10.4       67.0       71.4       87.3
rp        11.7       11.9       11.9       76.5       76.5       79.9
test      8.2        8.4        8.5        no path    no path    no path
========= ========== ========== ========== ========== ========== ==========

With both matched, every input lies within 0.1 ps of the sign-off. The rc row
at FF is no exception, because the sign-off keeps only the worst path of each
end. It shows ``rc_tready`` to ``rc_tdata[49]`` (28.4 ps), while the OpenROAD
session puts ``rc_tready`` to ``rc_tdata[57]`` at 27.9 ps, as here. The
outputs keep the gap of the clock edge alone, and no setting of the layout
tool was found that times them as sign-off does.

8.5 Change
----------

The comment in ``flow/paths.tcl`` that said the port budgets count as at
sign-off now also says that the port slacks read lower, and why. The
commands are unchanged, because every cause lies in the timer or in the
port-budget procedure that the constraints source. The sign-off figures remain those of
record for the ports. The layout tool's reading of an output port is the
more pessimistic one, by the reference register's spread from early to late
less the credit.

9. Not checked
==============

TT was not timed by this run. The paths were timed by graph, without
path-based analysis. Why the rq inputs lost 15.8 ps against the frozen
layout was not traced. The experiments of section 8 ran on copies of the
script and of the func constraints outside ``make paths``, and their outputs
are not kept in the repository. Which of the two readings of an output port
is right was not settled. The ranking of the register-to-register paths,
the figures of the issue queue's internal paths, the SLVT count and the
named cells of the fullest tile come from queries outside ``make paths`` and
are not in its output. The route usage does not
deduct the supply straps, and it measures the detailed routing, not the
router's own gcell demand, which the DEF does not hold. The units of the
tiles are taken from named cells, so a tile of mostly unnamed logic is owned
by the unit whose registers it holds, or by none.

9. The 1.2 GHz grade
====================

``make grade-paths`` times the grade's layout of run grade_record (sources of
commit c36ef6f, final DEF e390a16a) with the sign-off parasitics of that run,
as section 1 does for release 1.0, with the grade's functional constraints
at 0.833 ns. Two classes were added to ``flow/paths.tcl`` for the grade: the
scan move, from the update's row register into the row pointers, and the
slot pointer, from the staging streams into their window flag. Before the
grade was built, the release 1.1 layout was timed in the same way at 1.0 ns
and with the grade's constraints at 0.833 ns (runs paths_1_1 and
paths_1_1_833), and the worst path of each class from those runs is listed in
section 13.4 of the KAVA-RBE Block Specification. The tables below were
pasted from the output of ``make grade-paths`` unchanged.

::

   make grade-paths

.. ten worst setup paths, func, SS

.. list-table::
   :header-rows: 1

   * - Start
     - Unit
     - End
     - Unit
     - Slack (ps)
     - Depth
     - Buffers
     - Path (ps)
     - Wire share
   * - ``rq_ready``
     - port rq
     - ``u_issue_queue.spare_valid/D``
     - u_issue_queue
     - 19.6
     - 7
     - 3
     - 169.6
     - 0%
   * - ``rq_ready``
     - port rq
     - ``u_issue_queue.out_data[5]/D``
     - u_issue_queue
     - 21.2
     - 7
     - 5
     - 177.6
     - 1%
   * - ``cfg_rst_n``
     - port test
     - ``u_cfg_reset.stage/D``
     - top
     - 24.6
     - 3
     - 3
     - 97.4
     - 0%
   * - ``rq_ready``
     - port rq
     - ``u_issue_queue.out_data[42]/D``
     - u_issue_queue
     - 25.5
     - 8
     - 6
     - 173.7
     - 1%
   * - ``core_rst_n``
     - port test
     - ``u_core_reset.stage/D``
     - top
     - 25.5
     - 3
     - 3
     - 95.7
     - 0%
   * - ``rq_ready``
     - port rq
     - ``u_issue_queue.out_data[43]/D``
     - u_issue_queue
     - 25.8
     - 8
     - 6
     - 173.2
     - 1%
   * - ``rq_ready``
     - port rq
     - ``u_issue_queue.out_data[41]/D``
     - u_issue_queue
     - 26.0
     - 6
     - 4
     - 172.9
     - 2%
   * - ``bu_valid``
     - port bu
     - ``u_scanner.bu_word[12]/D``
     - u_scanner
     - 26.1
     - 6
     - 4
     - 215.2
     - 2%
   * - ``rq_ready``
     - port rq
     - ``u_issue_queue.out_data[35]/D``
     - u_issue_queue
     - 26.2
     - 7
     - 5
     - 168.4
     - 4%
   * - ``bu_valid``
     - port bu
     - ``u_scanner.bu_word[6]/D``
     - u_scanner
     - 26.4
     - 6
     - 4
     - 214.7
     - 2%

.. worst setup path of each class, func, SS

.. list-table::
   :header-rows: 1

   * - Paths
     - Start
     - End
     - Slack (ps)
     - Depth
     - Buffers
     - Wire share
   * - accumulator loop
     - ``u_accumulator.head_onehot[10]``
     - ``u_accumulator.g_entry[14].full/D``
     - 132.1
     - 9
     - 2
     - 2%
   * - lanes to accumulator
     - ``g_lane[0].u_lane.m_entry[2]``
     - ``u_accumulator.g_entry[14].full/D``
     - 102.5
     - 11
     - 2
     - 1%
   * - staging banks to g_lane[0]
     - ``u_staging.g_stream[0].u_bank0.u_macro``
     - ``g_lane[0].u_lane.l1_data[34]/D``
     - 372.2
     - 2
     - 0
     - 0%
   * - staging banks to g_lane[1]
     - ``u_staging.g_stream[1].u_bank1.u_macro``
     - ``g_lane[1].u_lane.l1_data[47]/D``
     - 379.7
     - 2
     - 0
     - 1%
   * - scan move
     - ``u_scanner.w_row[6]``
     - ``u_scanner.row_pointer[0][5]/D``
     - 84.5
     - 16
     - 5
     - 2%
   * - slot pointer
     - ``u_staging.g_stream[0].next_slot[2]``
     - ``u_staging.g_stream[0].in_window/D``
     - 75.8
     - 14
     - 3
     - 2%
   * - into u_accumulator
     - ``g_lane[0].u_lane.m_entry[2]``
     - ``u_accumulator.g_entry[14].full/D``
     - 102.5
     - 11
     - 2
     - 1%
   * - into u_staging
     - ``u_staging.g_stream[0].next_slot[2]``
     - ``u_staging.g_stream[0].in_window/D``
     - 75.8
     - 14
     - 3
     - 2%
   * - into g_lane[0]
     - ``g_lane[0].u_lane.l1_data[2]``
     - ``g_lane[0].u_lane.m_q[7]/D``
     - 94.4
     - 7
     - 1
     - 1%
   * - into g_lane[1]
     - ``g_lane[1].u_lane.l1_coef[1]``
     - ``g_lane[1].u_lane.m_q[14]/D``
     - 96.9
     - 11
     - 3
     - 2%
   * - into u_issue_queue
     - ``rq_ready``
     - ``u_issue_queue.spare_valid/D``
     - 19.6
     - 7
     - 3
     - 0%
   * - into u_scanner
     - ``bu_valid``
     - ``u_scanner.bu_word[12]/D``
     - 26.1
     - 6
     - 4
     - 2%
   * - into u_regport
     - ``scan_in[0]``
     - ``u_regport.rp_rdata[13]/SI``
     - 40.7
     - 3
     - 3
     - 14%
   * - into u_recon
     - ``rc_tready``
     - ``u_recon.rc_tdata[8]/D``
     - 37.3
     - 7
     - 4
     - 2%

.. worst setup slack of port paths, func, SS

.. list-table::
   :header-rows: 1

   * - Interface
     - Input slack (ps)
     - Depth
     - Input path ends at
     - Output slack (ps)
     - Depth
     - Output path starts at
   * - sv0
     - 82.5
     - 6
     - ``u_staging.g_stream[0].in_tag[15]/D``
     - 252.3
     - 2
     - ``u_staging.g_stream[0].ready_q``
   * - sv1
     - 80.2
     - 7
     - ``u_staging.g_stream[1].in_tag[7]/D``
     - 259.2
     - 2
     - ``u_staging.g_stream[1].ready_q``
   * - rc
     - 37.3
     - 7
     - ``u_recon.rc_tdata[8]/D``
     - 126.0
     - 2
     - ``u_recon.rc_tuser[14]``
   * - rq
     - 19.6
     - 7
     - ``u_issue_queue.spare_valid/D``
     - 78.5
     - 2
     - ``u_issue_queue.out_data[3]``
   * - bu
     - 26.1
     - 6
     - ``u_scanner.bu_word[12]/D``
     - 146.1
     - 2
     - ``u_scanner.bu_ready``
   * - rp
     - 1554.4
     - 8
     - ``u_regport.held_addr[5]/D``
     - 1756.6
     - 4
     - ``u_regport.rp_rdata[14]``
   * - test
     - 24.6
     - 3
     - ``u_cfg_reset.stage/D``
     - no path
     - 
     -

.. five worst hold paths, func, FF

.. list-table::
   :header-rows: 1

   * - Start
     - Unit
     - End
     - Unit
     - Slack (ps)
     - Depth
     - Buffers
     - Path (ps)
     - Wire share
   * - ``u_recon.rc_tuser[8]``
     - u_recon
     - ``u_recon.rc_tdata[47]/SI``
     - u_recon
     - 9.4
     - 0
     - 0
     - 24.7
     - 0%
   * - ``u_recon.rc_tdata[14]``
     - u_recon
     - ``u_recon.rc_tdata[23]/SI``
     - u_recon
     - 9.7
     - 0
     - 0
     - 25.4
     - 0%
   * - ``u_recon.rc_tdata[62]``
     - u_recon
     - ``u_recon.rc_tdata[49]/SI``
     - u_recon
     - 9.9
     - 0
     - 0
     - 25.4
     - 0%
   * - ``u_recon.rc_tdata[25]``
     - u_recon
     - ``u_recon.rc_tdata[13]/SI``
     - u_recon
     - 9.9
     - 0
     - 0
     - 25.2
     - 0%
   * - ``u_issue_queue.out_data[8]``
     - u_issue_queue
     - ``u_issue_queue.out_data[19]/SI``
     - u_issue_queue
     - 9.9
     - 0
     - 0
     - 24.8
     - 0%

.. worst hold slack of port paths, func, FF

.. list-table::
   :header-rows: 1

   * - Interface
     - Input slack (ps)
     - Depth
     - Input path ends at
     - Output slack (ps)
     - Depth
     - Output path starts at
   * - sv0
     - 14.8
     - 3
     - ``u_staging.g_stream[0].in_data[23]/D``
     - 26.3
     - 2
     - ``u_staging.g_stream[0].ready_q``
   * - sv1
     - 15.3
     - 2
     - ``u_staging.g_stream[1].in_tag[9]/D``
     - 21.1
     - 2
     - ``u_staging.g_stream[1].ready_q``
   * - rc
     - 20.1
     - 3
     - ``u_recon.done_desc[1]/D``
     - 26.6
     - 2
     - ``u_recon.rc_tdata[19]``
   * - rq
     - 10.3
     - 6
     - ``u_issue_queue.out_data[23]/D``
     - 25.5
     - 2
     - ``u_issue_queue.out_valid``
   * - bu
     - 15.6
     - 3
     - ``u_scanner.bu_word[15]/D``
     - 35.2
     - 2
     - ``u_scanner.bu_ready``
   * - rp
     - 13.9
     - 2
     - ``u_regport.held_addr[6]/D``
     - 100.4
     - 2
     - ``u_regport.rp_rdata[18]``
   * - test
     - 12.3
     - 2
     - ``u_accumulator.g_entry[10].group[5]/SI``
     - no path
     - 
     -

The ten worst setup paths are port paths, from ``rq_ready``, the reset
inputs and ``bu_valid``. The scan move, the worst path of the release 1.1
layout (+56.1 ps at 1.0 ns and -110.9 ps at 0.833 ns in runs paths_1_1 and
paths_1_1_833), keeps +84.5 ps on the grade's layout, and the slot pointer
+75.8 ps against -56.6 ps. Both
were built anew for the period, with no change of the RTL. Sign-off read the
grade's worst path 4.2 ps lower (+15.4 ps), in line with section 8.
