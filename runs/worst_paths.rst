.. ============================================================================
.. worst_paths.rst
.. Worst paths and route usage of the frozen layout
.. ============================================================================

=====================================
Run worst_paths
=====================================

1. Run
======

The run times the frozen_signoff layout (commit ee46b3b) from its final DEF
with the sign-off parasitics, at SS for setup and at FF for hold. Each corner
is timed in a session of its own, with the functional, shift and capture
constraints loaded side by side, so every table of a corner comes from one
timing graph. ``make paths`` runs ``flow/paths.tcl`` in the layout tool and
writes the tables below as list-tables under ``build/flow/reports/paths``,
with every path in full beside them. The tables of this record were pasted
from that output unchanged.

::

   make paths

Depth counts the cells of the data path after the launching register or
port, and Buffers counts the buffers and inverters among them. Path is the
data path delay from the launching clock pin or port to the end pin. Wire
share is the interconnect delay at the receiving pins over that delay. The
load of a wire shows in the delay of the cell that drives it, so the share
counts the wires' resistance and not their capacitance.

The worst setup slack at SS is +83.6 ps and the worst hold slack at FF is
+9.6 ps, against +83.7 ps and +9.5 ps at sign-off on the same parasitics.

2. Setup
========

The ten worst setup paths in func at SS all lie in the issue queue.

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
   * - ``u_issue_queue.valid[0]``
     - u_issue_queue
     - ``u_issue_queue.clr_stripe[6]/D``
     - u_issue_queue
     - 83.6
     - 18
     - 3
     - 857.8
     - 1%
   * - ``u_issue_queue.g_entry[5].double``
     - u_issue_queue
     - ``u_issue_queue.held_double_count[4]/D``
     - u_issue_queue
     - 89.9
     - 14
     - 3
     - 814.9
     - 1%
   * - ``u_issue_queue.valid[0]``
     - u_issue_queue
     - ``u_issue_queue.clr_stripe[12]/D``
     - u_issue_queue
     - 90.8
     - 18
     - 3
     - 850.5
     - 1%
   * - ``u_issue_queue.valid[0]``
     - u_issue_queue
     - ``u_issue_queue.clr_stripe[10]/D``
     - u_issue_queue
     - 91.0
     - 18
     - 3
     - 850.3
     - 1%
   * - ``u_issue_queue.valid[0]``
     - u_issue_queue
     - ``u_issue_queue.clr_stripe[0]/D``
     - u_issue_queue
     - 93.0
     - 18
     - 3
     - 837.8
     - 1%
   * - ``u_issue_queue.valid[0]``
     - u_issue_queue
     - ``u_issue_queue.clr_stripe[2]/D``
     - u_issue_queue
     - 94.1
     - 18
     - 3
     - 836.7
     - 1%
   * - ``u_issue_queue.valid[0]``
     - u_issue_queue
     - ``u_issue_queue.clr_stripe[5]/D``
     - u_issue_queue
     - 94.6
     - 18
     - 3
     - 835.9
     - 1%
   * - ``u_issue_queue.valid[0]``
     - u_issue_queue
     - ``u_issue_queue.clr_stripe[3]/D``
     - u_issue_queue
     - 95.7
     - 18
     - 3
     - 834.8
     - 1%
   * - ``u_issue_queue.valid[0]``
     - u_issue_queue
     - ``u_issue_queue.clr_stripe[8]/D``
     - u_issue_queue
     - 103.0
     - 18
     - 3
     - 837.9
     - 1%
   * - ``u_issue_queue.valid[0]``
     - u_issue_queue
     - ``u_issue_queue.clr_stripe[9]/D``
     - u_issue_queue
     - 103.1
     - 18
     - 3
     - 838.0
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
     - ``u_issue_queue.valid[0]``
     - u_issue_queue
     - ``u_issue_queue.clr_stripe[6]/D``
     - u_issue_queue
     - 83.6
     - 18
     - 3
     - 857.8
     - 1%
   * - shift
     - ``scan_lockup_0``
     - top
     - ``u_staging.g_stream[0].in_data[0]/SI``
     - u_staging
     - 4790.2
     - 0
     - 0
     - 80.0
     - 9%
   * - capture
     - ``scan_lockup_0``
     - top
     - ``u_staging.g_stream[0].in_data[0]/SI``
     - u_staging
     - 4790.2
     - 0
     - 0
     - 80.0
     - 9%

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
     - ``u_accumulator.g_entry[15].started``
     - ``u_accumulator.g_entry[15].q_high[5]/D``
     - 239.7
     - 8
     - 6
     - 8%
   * - lanes to accumulator
     - ``g_lane[1].u_lane.m_entry[3]``
     - ``u_accumulator.g_entry[9].full/D``
     - 176.7
     - 12
     - 3
     - 2%
   * - staging banks to g_lane[0]
     - ``u_staging.g_stream[0].u_bank0.u_macro``
     - ``g_lane[0].u_lane.l1_data[21]/D``
     - 550.9
     - 2
     - 0
     - 1%
   * - staging banks to g_lane[1]
     - ``u_staging.g_stream[1].u_bank1.u_macro``
     - ``g_lane[1].u_lane.l1_data[22]/D``
     - 540.5
     - 2
     - 0
     - 1%
   * - into u_accumulator
     - ``g_lane[1].u_lane.m_entry[3]``
     - ``u_accumulator.g_entry[9].full/D``
     - 176.7
     - 12
     - 3
     - 2%
   * - into u_staging
     - ``u_staging.g_stream[1].next_slot[3]``
     - ``u_staging.g_stream[1].in_window/D``
     - 107.7
     - 13
     - 2
     - 1%
   * - into g_lane[0]
     - ``g_lane[0].u_lane.l1_coef[7]``
     - ``g_lane[0].u_lane.m_q[20]/D``
     - 132.8
     - 11
     - 3
     - 1%
   * - into g_lane[1]
     - ``g_lane[1].u_lane.l1_coef[5]``
     - ``g_lane[1].u_lane.m_q[61]/D``
     - 135.0
     - 8
     - 1
     - 2%
   * - into u_issue_queue
     - ``u_issue_queue.valid[0]``
     - ``u_issue_queue.clr_stripe[6]/D``
     - 83.6
     - 18
     - 3
     - 1%
   * - into u_scanner
     - ``u_scanner.s2_stripe[1]``
     - ``u_scanner.s2_stripe[0]/D``
     - 113.8
     - 16
     - 4
     - 1%
   * - into u_regport
     - ``u_regport.access_wdata[1]``
     - ``u_regport.u_regfile.cfg_group_log2[0]/D``
     - 149.8
     - 13
     - 3
     - 1%
   * - into u_recon
     - ``u_recon.coef_word[11]``
     - ``u_recon.pair_lost0[0][28]/D``
     - 103.4
     - 11
     - 2
     - 1%

3. Hold
=======

The five worst hold paths in func at FF are scan hops, from a flop's output
straight into the scan input of the next flop of its chain.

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
   * - ``u_recon.coef_rdata[20]``
     - u_recon
     - ``u_regport.u_regfile.coef_addr[4]/SI``
     - u_regport
     - 9.6
     - 0
     - 0
     - 37.9
     - 0%
   * - ``u_issue_queue.out_data[20]``
     - u_issue_queue
     - ``u_issue_queue.out_data[21]/SI``
     - u_issue_queue
     - 9.8
     - 0
     - 0
     - 25.2
     - 0%
   * - ``u_issue_queue.out_data[43]``
     - u_issue_queue
     - ``u_issue_queue.out_data[31]/SI``
     - u_issue_queue
     - 10.0
     - 0
     - 0
     - 25.5
     - 0%
   * - ``u_issue_queue.out_data[5]``
     - u_issue_queue
     - ``u_issue_queue.out_data[3]/SI``
     - u_issue_queue
     - 10.0
     - 0
     - 0
     - 24.5
     - 0%
   * - ``u_issue_queue.out_data[11]``
     - u_issue_queue
     - ``u_issue_queue.out_data[7]/SI``
     - u_issue_queue
     - 10.0
     - 0
     - 0
     - 25.4
     - 0%

The same scan hop is the worst hold path of every mode, so no mode is worse
than the others.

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
     - ``u_recon.coef_rdata[20]``
     - u_recon
     - ``u_regport.u_regfile.coef_addr[4]/SI``
     - u_regport
     - 9.6
     - 0
     - 0
     - 37.9
     - 0%
   * - shift
     - ``u_recon.coef_rdata[20]``
     - u_recon
     - ``u_regport.u_regfile.coef_addr[4]/SI``
     - u_regport
     - 9.6
     - 0
     - 0
     - 37.9
     - 0%
   * - capture
     - ``u_recon.coef_rdata[20]``
     - u_recon
     - ``u_regport.u_regfile.coef_addr[4]/SI``
     - u_regport
     - 9.6
     - 0
     - 0
     - 37.9
     - 0%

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
     - 167.4
     - 7
     - ``u_staging.g_stream[0].in_data[50]/D``
     - 353.9
     - 2
     - ``u_staging.g_stream[0].ready_q``
   * - sv1
     - 176.4
     - 7
     - ``u_staging.g_stream[1].in_tag[6]/D``
     - 356.7
     - 2
     - ``u_staging.g_stream[1].ready_q``
   * - rc
     - 138.7
     - 11
     - ``u_recon.pair_count[1]/D``
     - 225.0
     - 3
     - ``u_recon.rc_tvalid``
   * - rq
     - 109.0
     - 8
     - ``u_issue_queue.spare_data[6]/D``
     - 183.7
     - 2
     - ``u_issue_queue.out_data[3]``
   * - bu
     - 131.7
     - 4
     - ``u_scanner.bu_ready/D``
     - 277.0
     - 2
     - ``u_scanner.bu_ready``
   * - rp
     - 1708.1
     - 7
     - ``u_regport.request_toggle/D``
     - 1875.7
     - 2
     - ``u_regport.rp_rdata[26]``
   * - test
     - 153.9
     - 2
     - ``u_regport.rp_rdata[12]/SI``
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
     - 13.7
     - 4
     - ``u_staging.g_stream[0].in_data[11]/D``
     - 50.5
     - 2
     - ``u_staging.g_stream[0].ready_q``
   * - sv1
     - 12.9
     - 3
     - ``u_staging.g_stream[1].in_tag[6]/D``
     - 49.9
     - 2
     - ``u_staging.g_stream[1].ready_q``
   * - rc
     - 16.5
     - 3
     - ``u_recon.done_valid/D``
     - 44.7
     - 2
     - ``u_recon.rc_tuser[6]``
   * - rq
     - 26.7
     - 6
     - ``u_issue_queue.spare_data[41]/D``
     - 30.1
     - 2
     - ``u_issue_queue.out_data[39]``
   * - bu
     - 16.9
     - 4
     - ``u_scanner.bu_word[9]/D``
     - 39.0
     - 2
     - ``u_scanner.bu_ready``
   * - rp
     - 12.7
     - 2
     - ``u_regport.held_addr[9]/D``
     - 74.5
     - 2
     - ``u_regport.rp_rdata[28]``
   * - test
     - 15.9
     - 2
     - ``u_accumulator.g_entry[11].desc[0]/SI``
     - no path
     - 
     - 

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
     - 12.8
     - 20.8
     - 22.2
     - 9.8
     - 16.7
     - 4.5
     - 14.1
     - 26.29
   * - u_accumulator
     - 39
     - 12.2
     - 20.1
     - 23.7
     - 9.4
     - 19.7
     - 5.8
     - 15.1
     - 28.95
   * - u_staging
     - 36
     - 13.9
     - 23.5
     - 19.5
     - 13.2
     - 11.9
     - 5.9
     - 14.6
     - 33.96
   * - g_lane[0]
     - 3
     - 9.8
     - 14.2
     - 25.9
     - 8.5
     - 19.8
     - 3.1
     - 13.2
     - 16.49
   * - g_lane[1]
     - 4
     - 13.1
     - 23.8
     - 34.5
     - 10.6
     - 36.8
     - 5.8
     - 20.2
     - 23.40
   * - u_issue_queue
     - 16
     - 16.1
     - 24.6
     - 25.4
     - 10.7
     - 17.3
     - 4.2
     - 16.3
     - 38.74
   * - u_scanner
     - 4
     - 19.2
     - 31.7
     - 30.7
     - 16.2
     - 18.8
     - 5.7
     - 19.9
     - 42.29
   * - u_regport
     - 4
     - 14.7
     - 25.5
     - 28.8
     - 14.6
     - 19.2
     - 7.2
     - 18.3
     - 36.32
   * - u_recon
     - 13
     - 16.7
     - 25.3
     - 29.6
     - 14.9
     - 16.3
     - 3.8
     - 17.6
     - 34.65
   * - both lanes
     - 7
     - 11.5
     - 19.4
     - 30.5
     - 9.7
     - 29.5
     - 4.6
     - 17.1
     - 20.44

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
   * - 97.2, 86.4
     - u_issue_queue
     - 28.3
     - 46.5
     - 42.9
     - 31.2
     - 30.7
     - 12.1
     - 32.0
     - 75.03
   * - 86.4, 86.4
     - u_issue_queue
     - 30.8
     - 45.4
     - 41.0
     - 29.4
     - 17.1
     - 10.7
     - 29.1
     - 75.91
   * - 97.2, 10.8
     - g_lane[1]
     - 18.7
     - 33.9
     - 45.0
     - 19.0
     - 36.6
     - 8.4
     - 26.9
     - 44.17
   * - 86.4, 75.6
     - u_scanner
     - 26.4
     - 43.5
     - 35.1
     - 25.2
     - 18.5
     - 10.1
     - 26.5
     - 67.87
   * - 129.6, 54.0
     - u_recon
     - 22.0
     - 34.2
     - 45.7
     - 21.2
     - 28.9
     - 4.1
     - 26.0
     - 49.31

The flow's global route of the same run gave the usage below, against its
derated tracks. It ended with no overflow, and its tightest area lies over
the SRAM ``u_scanner.u_single_map``, where only M5 to M7 are open.

.. list-table::
   :header-rows: 1

   * - Layer
     - Resource
     - Demand
     - Usage
   * - M2
     - 331474
     - 53986
     - 16.29%
   * - M3
     - 516209
     - 131502
     - 25.47%
   * - M4
     - 388296
     - 130510
     - 33.61%
   * - M5
     - 427446
     - 60118
     - 14.06%
   * - M6
     - 277680
     - 97994
     - 35.29%
   * - M7
     - 304551
     - 40993
     - 13.46%

::

   Tightest area (69.5, 70.7) (71.8, 73.0) um: 93% of what detailed routing
   can fill; 0.0% of the die is above 100%.

6. Findings
===========

The predicted paths do not limit the block. The accumulator's read, merge
and write-back loop keeps 239.7 ps, and its worst path carries an entry's
``started`` flag through six buffers and inverters to the data bits. The
lanes reach the accumulator with 176.7 ps. The staging banks reach the lanes
through the bank mux with at least 540.5 ps, because the mux is two cells
behind the SRAM's read.

The issue queue sets the clock. Its completion clear takes the lowest
descriptor that is valid and finished, encodes it and selects that
descriptor's 14-bit stripe, which is 18 cells from ``valid`` to
``clr_stripe``. The count of held double-loss descriptors over all 16
entries follows at +89.9 ps. The worst paths into the other units lie
between +103.4 ps (u_recon) and +176.7 ps (u_accumulator).

The slack that is left is set by logic depth. Wire resistance takes 1% to
2% of every worst register path but the accumulator's fan-out (8%). On the
worst path the clock costs 6.6 ps of skew after the removal of common
pessimism, beside the 30 ps of uncertainty and 22 ps of setup time. Hold
ends at the scan hops, which the flow's hold repair pads to about its 10 ps
margin.

The accumulator's region is used about as much as the whole die (15.1%
against 14.1%). The lanes are used more (17.1%), and lane 1 takes 34.5% of
M4 and 36.8% of M6 in the channel between stream 1's banks, whose tile is
the third fullest. The fullest tiles lie in the issue queue (32.0%, with
46.5% of M3).

For more margin the following would be tried next, in this order:

* select the clear's stripe with the one-hot of the lowest waiting
  descriptor as an AND-OR mux, without encoding it, or take the pick from
  the clear-waiting vector registered a cycle earlier
* keep the held double-loss count as a counter that moves on admission and
  on clear, in place of a count over the 16 entries
* let timing repair spend more SLVT cells on the issue queue, since the
  block uses 1.2% SLVT cells against a limit of 28%
* raise the hold repair margin where more hold slack is wanted, which costs
  buffers on the scan hops only

Placement and routing changes would gain little while the wires take 2% of
the worst paths.

7. Not checked
==============

TT was not timed. The paths were timed by graph, without path-based
analysis. The route usage does not deduct the supply straps, and it measures
the detailed routing, not the router's own gcell demand, which the DEF does
not hold. The units of the tiles are taken from named cells, so a tile of
mostly unnamed logic is owned by the unit whose registers it holds.
