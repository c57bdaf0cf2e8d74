.. ============================================================================
.. design_review.rst
.. Faults found in the plan and their fixes
.. ============================================================================

=====================================
KAVA-RBE Design Review
=====================================

1. Findings
===========

The plan was reviewed by working concrete cases through it, first on the
architecture and then again on the architecture with its first fixes. Each
fault below was shown by a failing case. The table gives the case, its
severity, the fix now in the specification and the testbench run or flow run
that covers it. Run names are those of the testbench (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A double-loss stripe that takes over in mid-group (N = 16, single-loss
       group 5 of 16 requests sent) fills staging with beats that have no
       accumulator entry, and the ring head waits for bursts that are never
       requested.
     - high
     - Requests go a group at a time. Class and age choose a descriptor only
       at a group boundary.
     - ``mixed`` sets a double bit at every request position of a
       single-loss group, with the watchdog running.
   * - The stripe time counted from the first request of a back-to-back
       stripe includes about 504 beats of its predecessor, about 4,355
       cycles against 4,200.
     - high
     - ``stripe_cycles`` is the larger of the first stripe's time from its
       first request and the spacing of successive stripes' last beats.
       ``beats_per_cycle`` counts a fixed window of 4,096 cycles.
     - ``workload`` prints both figures for four back-to-back 16+2 stripes.
   * - With N = 15, choosing the stream by survivor rank gives one stream 8
       bursts a group and the other 7, so 1.875 beats per cycle.
     - high
     - The stream follows the parity of a running request count, and the
       bank a running count within the stream.
     - ``n15`` prints ``beats_per_cycle``.
   * - Two reads of one bitmap word in consecutive cycles find the same bit
       before its descriptor is written. A descriptor freed before its clear
       is written lets the next scan queue the stripe again.
     - high
     - The scanner masks its own stages 1 to 3 as well as held stripes, a
       descriptor is freed only after its clear is written, and each
       read-modify-write holds the port.
     - Scoreboard check that no stripe is requested by two descriptors, in
       every run. ``mixed`` uses dense bitmap rows and updates in the
       completion cycle.
   * - A unit whose registered busy is 0 or X at reset gets no clock edge and
       keeps X state. A stopped scanner freezes ``bu_ready``, and the first
       update after idle is accepted but not written.
     - high
     - Every gate enable includes the synchronized reset, port handshake
       flops stay ungated, and the scanner's busy covers ``bu_valid``,
       pending clears and register commands.
     - Four-state reset simulation. ``workload`` sends a bitmap update after
       its idle window.
   * - After a core reset the bitmaps keep their bits while the set-bit
       counters read zero, and bursts requested before the reset return with
       tags that new requests reuse.
     - high
     - After a core reset the block clears both bitmaps with ``bu_ready``
       low, and drops survivor beats until firmware sets the run bit. The tag
       carries an epoch that toggles with each setting of the run bit.
     - ``core_reset`` resets the core in mid-traffic with bursts in flight
       and accesses the registers in the first cycle after the reset.
   * - A stale single-loss bit whose stripe holds no chunk of the failed
       drive has no lost position, so the descriptor never completes. N + 2
       above G puts two chunks of a stripe on one drive.
     - medium
     - The layout stage compares the loss count with the class. Layout
       writes that break N + 2 <= G or come while the run bit is set are
       refused and flagged.
     - ``errors`` covers both mismatches and the refused writes.
   * - The far clock branch through a root buffer, a unit gate, an entry
       gate and a leaf buffer sums to about 373 ps with RVT cells at SS,
       against 350 ps.
     - medium
     - Clock buffers and gates are LVT, and each entry gate drives at most
       32 flops as the leaf driver.
     - Own clock-tree check at every corner: 282.8 ps and 44.4 ps at SS on
       the signed-off layout.
   * - The ceiling of 100,000 cells with the size check's factor of 1.5
       admits a netlist three times the estimate.
     - low
     - None to the limit, which is a ceiling. ``ACC_ENTRIES`` is set after
       the first synthesis to come nearest 50,000 cells.
     - Cell count of each synthesis in the run table.
   * - After a second drive failure, queued single-loss stripes keep reading
       the dead drive. Their bursts never return, the ring head never
       completes and every stripe behind it is blocked.
     - high
     - Clearing the run bit drops every descriptor, slot and accumulator
       entry and keeps the bitmaps. Firmware changes the failed drives with
       the run bit clear.
     - ``drive_failure``.
   * - A double-loss update that arrives before firmware registers the
       second failed drive meets a layout with one lost position. Clearing
       its bit on the mismatch loses the most critical stripes.
     - high
     - On a mismatch the bit stays set, the stripe is recorded and
       admission stops until firmware clears the error or sets the run bit
       again.
     - ``errors``.
   * - A set for a stripe under rebuild leaves its bit at 1, and the old
       rebuild's completion clear then erases it.
     - high
     - A set of a held stripe's bit marks the stripe. Its completion then
       leaves the bit set, so the stripe is rebuilt again.
     - ``mixed``.
   * - A core reset while the host still holds ``rp_req`` makes the core
       see the old request again and execute the write twice, which can set
       the run bit while old reads are outstanding.
     - high
     - After a core reset the core side acknowledges a request from before
       the reset without executing it, and the front end forwards a new
       access only once it sees the core out of reset.
     - ``core_reset`` and ``both_resets``.
   * - A configuration reset clears the held address and data while the
       core is capturing them, so a write can land on a wrong register.
     - high
     - The held address, data and write enable are not reset and stay
       unchanged until the core side has completed the access.
     - ``cfg_reset``.

2. Closure findings
===================

A second review read what was built for the frozen outline (constraints,
flow, run records, testbench and documents). Its findings are listed below
with the fix and the run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The locked limits hold the frozen die as a goal of at most
       17,781 um2, and the project's copy of them lacked it.
     - low
     - The locked file is copied unchanged.
     - Sign-off lock and goals checks.
   * - Sign-off reports 54.7 mW for the workload and the ratio check 13.9 mW
       of standard cells in the sustained window. Read as 12.4 mW of macros
       and 42 mW of cells, the two cannot both be right.
     - medium
     - None needed. On the same netlist, corner, parasitics and window the
       two readings agree within 0.8% in every group. Sign-off's macro group
       holds 42.4 mW (30.0 mW of SRAM view power and the 12.4 mW fixed
       figure), and standard cells take 12.3 mW over the whole run.
     - Power readings record in runs/.
   * - The verification plan said that the workload stops from an all-X
       start, so the power run started its registers at zero.
     - medium
     - The stop was the testbench's fabric model taking a request shown in
       the two cycles before the synchronized reset acts, when the interface
       leaves the outputs undefined. The model waits for the reset, the
       power run starts from X, and the specification lists every register
       that the reset leaves uncleared.
     - ``workload`` from X in RTL and on the final netlist, and the own
       power check.
   * - A double-loss stripe set while single-loss groups issue waits for
       the scan to reach it (up to 78 cycles seen), and single-loss groups
       keep starting, against requirement 1a.
     - high
     - A double-loss stripe whose bit is set and which no descriptor holds
       is waiting. While one waits, no single-loss stripe is admitted and no
       single-loss group starts, and a set moves the scan to its word.
     - ``double_first`` prints the wait and fails on a single-loss group
       start while a stripe waits.
   * - Four mutants over all modules and two in control survived.
     - medium
     - Better tests for each survivor, or the reason that none can see it
       at the ports.
     - Sign-off mutant check of the clean run.
   * - No run record named a worst path, so the predicted limiters were not
       confirmed.
     - low
     - ``make paths`` reports the worst paths, port slacks and route usage.
       The issue queue's completion-clear select, not the accumulator loop
       or the bank mux, sets the clock.
     - Worst paths record in runs/.
   * - The README's size row mixed taps into a cell count, its port-budget
       row gave no slack, the picture showed no macros, units or pin sides,
       and a run record named a tool outside the tool notes.
     - low
     - The size row gives the synthesized and routed standard-cell counts,
       the port row each interface's worst slack, the picture is drawn by
       unit with the SRAMs named and the pin groups marked.
     - README and ``make picture``.
   * - The block had not been built to GDS and signed off from a fresh
       clone in one run.
     - medium
     - One ``make signoff`` from a fresh clone with an empty build folder.
     - The release run recorded in runs/.

3. Review of the waiting rule
=============================

The waiting rule of the row above changed the queue rules, so it was
reviewed against the requirements and the specification alone, by working
concrete cases through it. Its findings follow.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A double-loss bit that fails the layout check stops admission. Once
       firmware clears ``ERROR.MISMATCH`` the stripe waits, is found again
       and stops admission again, so single-loss stripes are never admitted.
     - medium
     - Firmware must clear or correct the recorded bit before it clears the
       error (interface 5.1). The hold lifts while admission is stopped, so
       queued descriptors go on.
     - ``errors`` clears the recorded bit before the error.
   * - A single-loss mismatch stops admission, and a double-loss stripe set
       then waits while queued single-loss descriptors go on.
     - low
     - None. A mismatch stops admission of both classes until firmware
       acts, and descriptors already queued go on, as the specification
       states.
     - ``errors``.
   * - The cycle in which a stripe starts to wait cannot be seen at the
       ports, so a single-loss group start just after the update cannot be
       judged.
     - medium
     - The interface defines a group start as its first request and bounds
       it: a single-loss group may start within 6 cycles of the update, and
       the stripe's first request follows within 11 cycles or 2 cycles after
       that group.
     - ``double_first``.
   * - A descriptor whose first request is presented but not yet accepted
       could be dropped, and its beats would return for a reused descriptor.
     - medium
     - No fault in the design. A descriptor counts as started when it is
       chosen for a group, before its request is presented, and the
       interface now says so.
     - Drop test of ``drop_rounds`` holds requests while the queue fills.
   * - The text did not say whether a drop comes before the layout check of
       the stripe that causes it.
     - low
     - Only a double-loss stripe that passes the layout check drops a
       descriptor (interface 5.1).
     - Not covered by a directed test.
   * - Repeated sets in rows ahead of a waiting stripe move the scan back
       each time, so a stripe that waits after its completion left the bit
       set may not be found while the sets go on.
     - low
     - None. It needs a set at least once a pass over the bitmap. Listed
       as a known weakness.
     - Not covered.
   * - Bitmap updates take the port before scan reads, so an update every
       two cycles keeps a waiting stripe from being found.
     - low
     - None. Updates take the port first by the specification (section
       5.5). Listed as a known weakness.
     - Not covered.

4. Review of the scan progress rules
====================================

Release 1.1 changes the order on the bitmap port and the scan's move on a set
(specification, section 3.4), which fixes the last two rows of section 3. The
new rules were reviewed against the requirements and the specification alone,
by working concrete cases through them cycle by cycle. The findings and their
fixes follow. Where a fix is marked as text, the RTL patch already behaved as
the new text says, and only the documents changed.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A scan read finds the only waiting stripe, and an update clears it
       while it is in stage 2. If the stripe's flag were set at admission
       regardless, a later waiting stripe would not be counted and
       single-loss work would go on for a whole rebuild. A single-loss
       stripe in stage 2 whose double-loss bit is set in that cycle could be
       admitted without the flag, which would hold single-loss work back for
       ever.
     - high
     - Text. Writes reach stripes in stages 2 and 3, the flag is loaded at
       admission with the bit as the last write left it, and such a
       single-loss stripe is not admitted (specification, section 3.1).
     - Not covered by a directed test. The random runs make such
       collisions, and every run compares the set-bit counters at its end.
   * - A stripe set again while held waits once its rebuild completes, and
       no set moves the scan to it, so the bound from the update does not
       hold for it.
     - medium
     - The bound for this case counts from the last East beat of the
       rebuild, 780 cycles (interface 5.1, specification 3.4).
     - Not covered by a directed test.
   * - Each waiting double-loss stripe admitted first adds 3 cycles to the
       admission, but its groups then go first, so the first request of the
       stripe can follow a whole rebuild later.
     - medium
     - Text. The 3 cycles bound the admission only, the order among waiting
       double-loss stripes is free, and with a stream of new double-loss
       stripes no bound holds for any one of them (interface 5.1).
     - ``scan_progress`` keeps other waiting stripes out of its bound.
   * - With a completion clear and scan reads on the port, the hold starts
       up to 6 cycles after the update and the stripe's first request
       follows 13 cycles after it, not 11 and 6.
     - medium
     - The interface gives 13 and 8 cycles with a completion clear and scan
       reads, and 16 and 11 under any traffic (section 5.1), and the
       specification gives the cycle at which the hold starts (section 3.1).
     - ``double_first`` (bound of 15 + 4N of its own).
   * - The bounds did not require the run bit, no recorded mismatch and a
       stripe with two lost positions.
     - low
     - Added to the conditions of the bounds.
     - Text only.
   * - The derivation's update wait was 8 cycles, and the read flag's start
       was not tied to an event.
     - low
     - The update waits 7 cycles at most, the count starts at the bitmap
       write, and the bounds become 783 and 16 cycles.
     - Text only.
   * - The update and command waits rested on completion clears that are
       far apart, which was not stated, and the command's wait was not
       given.
     - low
     - Completion clears are at least 8 cycles apart, and a command waits
       at most 8 cycles (specification 3.4, interface 5.5).
     - ``scan_progress`` checks North's update rate.
   * - Which move of the scan wins when a find, a set and a read fall in
       one cycle was not given.
     - low
     - Text. A set's move comes first, then a find's return to its row,
       then a read's move to the next row.
     - Not covered by a directed test.
   * - The interface's wording of the port order differed from the
       specification's turn rule.
     - low
     - The interface now gives the turn rule and the six-level order.
     - Text only.
   * - Whether a stripe found by a read and then updated is rebuilt cannot
       be told at the ports, and the order of an update and a command was
       not given.
     - low
     - Either outcome is allowed for an update that meets the admission of
       its stripe, and the order of an update and a command is free.
     - Text only.
   * - It was not said whether a ``BITMAP_CMD`` set moves the scan, or
       whether the two bitmaps share one arbiter.
     - low
     - Text. Both sets move the scan, and one arbiter serves both bitmaps.
     - Not covered by a directed test.
   * - The condition that no other descriptor has a group left made the
       bounds empty while single-loss descriptors are paused.
     - low
     - The condition is now that no double-loss descriptor has a group
       left, and a group in progress finishes first.
     - ``scan_progress``.
   * - A stream of single-loss sets elsewhere moves the single-loss scan
       each time, so one single-loss stripe can wait while the sets go on.
     - low
     - None. Every set that moves the single-loss scan points it at a stripe
       that no descriptor holds, so single-loss work goes on, and the order
       of single-loss admission is free. A patch that moved the scan on no
       single-loss set was tried first and dropped, because new single-loss
       stripes then waited up to a pass of the bitmap and three runs of the
       testbench failed on that wait. Listed as a known weakness.
     - Not covered.
   * - The order of the layout check and the hold at stage 2 was not given.
     - low
     - Text. The layout check comes first, so a single-loss stripe with a
       mismatch is recorded while a double-loss stripe waits.
     - ``errors`` (mismatch cases).
   * - The specification cited a section on the ECO that did not exist.
     - low
     - Section 12 of the specification describes the ECO.
     - Text only.

5. Review of the 1.2 GHz grade
==============================

The plan of the 1.2 GHz speed grade (specification, section 13) was reviewed
against the requirements and the plan alone, with the budgets worked at
0.833 ns. Five faults were shown, and the plan and the grade's locked limits
were fixed as the table below gives. The runs in the last column are
recorded in ``runs/grade.rst`` and ``runs/grade_waits.rst``.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The frozen outline leaves about 6,050 um2 of standard cells beside
       2,879 um2 of macros at 53%. Synthesis at 0.833 ns, precompute
       registers and hold buffers for faster cells all add area, and 5% more
       cell area gives about 54.8% on an outline that cannot grow.
     - high
     - The grade starts at 53% within one point on the release 1.1 outline.
       Timing is closed by restructuring, precompute and threshold swaps
       first, and upsizing comes last (specification, section 13.4).
     - The floorplan check on the grade's layout, and the starting
       utilization in the grade's run record.
   * - The chain from a bitmap read to the first request uses all seven
       cycles. A register added on the scan move, the completion clear or
       the ``rq_ready`` stage makes eight, while the stripe figure moves by
       one cycle and stays under its bound.
     - medium
     - Changes inside the chain are restructuring or precompute only and
       keep its count, so the grade prints the same waits as release 1.1
       (specification, section 13.5).
     - ``make grade-waits``, which compares every wait and figure that the
       locked bench prints on the release 1.1 and grade RTL at 0.833 ns, and
       the idle-block bound of 11 cycles of ``double_first``.
   * - At 40% of the period the reset, scan and test inputs would get
       333 ps outside instead of 400 ps, though the top level's wires do not
       get faster, and the shortfall of the reset input into its
       synchronizer at 400 ps (-36.1 ps on the release 1.1 layout, run
       paths_1_1_833) would not show.
     - low
     - The grade's limits hold those ports at 400 ps in ``func``.
     - The sign-off port checks of ``kava_rbe_1200``.
   * - The bench's fabric answers in 40 cycles, but a fabric of 40 ns takes
       48 cycles at 1.2 GHz. A grade that reads 4,195 cycles on the bench
       would take about 4,203 in the controller, against 4,200.
     - low
     - The grade's goal on ``bench_stripe_cycles`` is at most 4,192.
     - The sign-off goals of ``kava_rbe_1200``.
   * - The plan's list of paths to fix came from the release 1.0 layout,
       but the grade starts from release 1.1, whose scanner change moved the
       scanner's paths (the new scan move keeps +59.8 ps at 1.0 ns in run
       release_1_1).
     - low
     - The list is taken from the worst paths of the release 1.1 layout
       (specification, section 13.4).
     - ``make paths`` on the release 1.1 layout before the first RTL change
       of the grade (runs paths_1_1 and paths_1_1_833), and on the grade's
       layout.

The port budgets in picoseconds, the margins of the one-cycle loops, the
uncertainty and OCV, hold, the clock-tree limits, the crossing bound, the
configuration and scan clocks, the scaled macro power, the SLVT plan and the
die area goal were found sound.

5.1 Closure findings of the grade
---------------------------------

One fault was found while the grade was closed. It lay in the release 1.1
testbench, in how the update flood with commands counted its commands, and
was fixed there (``eco/tb.patch``).

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The testbench's update flood with commands (``scan_progress``,
       seed 16) allows the updates 3 cycles of delay for each completion
       clear and each ``BITMAP_CMD`` in the flood, but counted a command
       only once its register access had ended, about 22 to 25 ns after it
       took the bitmap port. At 0.833 ns the last command took the port 25
       core cycles (20.8 ns) before the flood ended and was not counted, so
       the run read 138 cycles of delay against 3 x (4 + 41) = 135 and
       failed, on the release 1.1 RTL as on the grade's. A monitor of the
       port grants counted 42 commands, and 138 = 3 x (4 + 42), so the
       bitmap port kept the rule of the Block specification, section 3.4.
       At 1.0 ns the same count had no margin (162 of 162).
     - medium
     - None in the design. The command stream starts no command later than
       the longest register access that the testbench allows, 56
       ``cfg_clk`` cycles (224 ns), before the flood's end, so every command
       that takes the port inside the flood has ended before its last
       handshake and is counted, and every command counted took the port
       inside it. The flood fails if a command is still in flight at its
       last handshake (KAVA-RBE Verification, section 9.1).
     - ``make grade-port-trace``, where the testbench's count equals the
       port grants on seeds 1 to 8 and 16 of ``scan_flood`` at 1.0 and
       0.833 ns; ``make command-hold``, where a copy of the RTL whose
       commands hold the port a cycle too long fails the check at both
       periods; ``scan_progress`` in the sign-off benches of release 1.1
       and of the grade; and ``make grade-waits``, whose lines are the same
       on both RTL copies.

6. Review of the spare-cell base
================================

The plan of the spare-cell base of release 3.0 (specification, section 14)
was reviewed against the requirements and the plan alone. Delays, areas and
loads were recomputed from the kit's Liberty and LEF files, and the first
expected fix, the register port's ``armed`` flag, was worked through the
spares. Five faults were shown, and the plan was fixed as the table below
gives. The runs in the last column are recorded in ``runs/release_3_0.rst``.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The worst setup path of release 1.1 (+59.8 ps at SS) is the
       scanner's scan move, where fixes are likely. One spare ``NAND2xp5``
       15 um away adds about 65 ps at SS with OCV and the flop's setup
       time, and 78 to 94 ps at 20 um of routing, so the path would end
       near -5 ps, and a metal-only fix can neither upsize nor swap a cell.
     - high
     - The spare gates are x1 sizes on a control grid of 12 um, and every
       control endpoint within reach of a group keeps at least 100 ps of
       setup slack at SS in the base. Paths that keep less have their cells
       swapped to LVT. The spare table gives the worst setup and hold within
       reach of each group, so that a fix is made in metal only where its
       cost fits.
     - The spare table, and the spare check, which fails on a control
       endpoint within reach with less than 100 ps.
   * - Most leaves in the issue queue are entry gates of descriptor bits,
       loaded about once per stripe, and the nearest leaf to the register
       port is a ``core_clk`` leaf, while the ``armed`` flag is an ungated
       ``cfg_clk`` flop. A spare flop on the nearest leaf would load under
       the wrong enable or in the wrong domain, so a fix would have to move
       a clock pin in metal. An accumulator leaf already holds 32 flops.
     - medium
     - Spare flops take a leaf chosen by domain and enable: a unit gate's
       leaf or the free clock, never an entry gate, and never past 32 sinks.
       The ungated handshake leaf of each port gets a group, the register
       port's ``cfg_clk`` front end included, and the table gives each
       flop's leaf, domain and enable.
     - The spare check, which fails on a spare flop behind an entry gate or
       past 32 sinks and on a port leaf without a spare flop.
   * - With ``SE`` tied low and no stitching, a spare flop taken by a fix is
       in no chain, so the block is no longer full scan, its state after
       capture is unknown and no check reports it. About 100 spare flops add
       6 or 7 to each chain, within 1%, so chain balance is no reason to
       leave them out.
     - medium
     - Spare flops are stitched into the 16 chains in the base with ``D``
       tied low and ``SE`` on ``scan_en``.
     - The shift simulation through all 16 chains of the base, the chain
       table, and the spare check, which fails on a spare flop in no chain.
   * - The group held 13 spares and 2 ties, not 14 cells, its area was
       about 1.6 to 1.9 um2, and the stated grid needed fewer groups than
       planned.
     - low
     - The group is 13 spares and 2 ties of 1.94 um2 with x1 gates. The
       number of groups follows from the regions of the release 1.1
       placement (specification, section 14.2).
     - The spare count by type and region in the run record.
   * - A ``dont_touch`` spare flop refuses a clock connection, so setting it
       when the spares are made fails the base's clock and scan hook-up and
       every later use of a spare in a fix.
     - low
     - Ties, clocks and scan are connected first and ``dont_touch`` is set
       last. A metal-only fix clears it on the spares that it takes.
     - The base's placement stage, whose script sets ``dont_touch`` after
       the hook-up, and the first metal-only fix of release 3.1.

Area, outline and cell ceiling, leakage, insertion and skew with the spare
flops' pins of about 0.5 fF, the idle ratio, IR drop and the SLVT share, hold
through a spare gate, the ``armed`` fix's logic on one group at 4 ns, the
absence of a sign-off entry for spares in equivalence and structure, the
kit's lack of antenna rules and base layers with fill as the freeze of a
metal-only fix were found sound. Room in the free rows near each grid point,
pin access under existing wires, leaf-to-leaf skew at FF and the DRC deck's
density rules were not checked by the review. The base's flow and sign-off
cover the first two and the last.

7. Review of the release 3.1 fix
================================

The plan of release 3.1, the metal-only fix of the register port's ``armed``
flag on the release 3.0 base (KAVA-RBE Block Specification, section 14.9),
was reviewed against the requirements and the plan alone. Power-up, reset
and request cases were worked through the RTL of releases 3.0 and 3.1, in
four-state and two-state terms, and through the gate map on the spares of
group 28. Four faults were shown, and the plan and its tests were fixed as
the table below gives. Each run in the last column fails on release 3.0 where
its rule differs and passes on release 3.1, and sign-off's equivalence
proves the routed 3.1 netlist against the patched RTL register for register
(run release_3_1, and KAVA-RBE Verification, section 10).

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix
     - Run
   * - The power-up tests would pass on the unfixed release 3.0 RTL. In a
       four-state RTL run with ``rp_req`` high and the reset pins low from 0
       to 16 ns, ``cfg_rst`` is X before the second ``cfg_clk`` edge, and
       ``if (cfg_rst)`` takes its else branch, so ``cfg_up`` becomes 1. At
       the third edge ``armed`` is loaded with ``~1 | (X & ~1)``, which is
       0, and the run passes on release 3.0. Only the netlist, where the D
       input of ``cfg_up`` is ``~cfg_rst`` and so X, leaves ``armed``
       unknown. In two-state runs release 3.0 takes the held request from
       one start state in 16 (``u_cfg_reset.stage`` 0, ``u_cfg_reset.held``
       0, ``cfg_up`` 0, ``armed`` 1), which 16 random starts miss with a
       probability of about 36%.
     - medium
     - The four-state power-up run is made on the routed netlists of
       release 3.0, where it must fail, and of release 3.1, where it must
       pass. The two-state run forces that start state as well as its
       random ones.
     - ``powerup`` on the netlists (``make metal-tests-netlist``), and
       ``forced_start`` and ``random_start`` (``make metal-tests-rtl``).
   * - Equivalence would pair the spare ``flop1`` with an inverted
       register. The D input of ``flop1`` is the QN output of ``flop0``, so
       after edge n it holds ``~rp_req(n-1)``, where a history register of
       the RTL would hold ``rp_req(n-1)``. Paired by name, the two
       next-state functions differ.
     - medium
     - The RTL keeps the older sample as its complement, a request-low flag
       (``req_low_prior <= ~req_last``), so the two designs pair register
       for register.
     - Sign-off equivalence, ``kava_rbe_metal``.
   * - A mutant of the new rule survives every planned test. With the most
       recent history term dropped, the mutant disarms on
       ``rp_req(n) & rp_req(n-2)``, and a request that is raised once and
       held is disarmed at the same edge as by the real rule. With a long
       reset and ``rp_req`` at 1, 0, 1 and 1 on edges 3 to 6, the real rule
       takes the request after the reset and the mutant never does.
     - low
     - The raise sweep adds a request that drops for one cycle in the
       reset's last cycles and rises again. This is also how the host
       recovers by dropping and raising its request.
     - ``drop_rise``.
   * - A four-state run of the configuration reset alone from power-up
       cannot pass. With ``core_rst_n`` never asserted from X,
       ``irq_core`` and ``ready_seen`` stay X, so ``rp_irq`` is X from the
       seventh edge on, on release 3.1 as on release 3.0.
     - low
     - The four-state power-up run asserts the core reset as well, ending
       before or with the configuration reset. The configuration reset
       alone is tested after both domains have been reset once, warm and in
       mid-traffic, and in two-state runs from random starts.
     - ``powerup``, ``warm_reset`` and ``random_start``.

The worked cases showed the rest of the plan to hold for the following:
the polarities of the gate map, the four-state netlist of release 3.1 with
``rp_req`` high from X, the minimum reset length even with both pin edges in
the synchronizer's metastability window, a request accepted at the first
reset edge, the raise sweep, 16 random starts on release 3.1, the core reset
alone, an access in the first cycle after a reset, scan shift and capture,
and the timing of the new paths.

8. Review of the release 4.0 plan
=================================

The plan of release 4.0, the compact derivative of release 3.1 (KAVA-RBE
Block Specification, section 15), was reviewed against the requirements and
the plan alone, by arithmetic on the figures of releases 1.0 to 3.0; no flow
was run for the review. Cases that held: the pin counts against the shorter
edges at two tracks a pin, the 1.0 GHz slack of the accumulator loop and of
the lane and bank paths (wire is 1 to 5% of them), clock insertion and skew
on a smaller die, and the spares' area. One answer and four fixes follow,
each with the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix or answer
     - Run
   * - The derivative's 65% departs from the requirements' 53%: the
       floorplan check's band is 52 to 54%, 12 points below.
     - answered, no change
     - The derivative is a level of its own with its own outline target, as
       the speed grade has its own period. Releases 1.0 to 3.1 keep 53% and
       stay signed off beside it. A denser outline tightens the area; it
       relaxes nothing. The specification states the derivative's starting
       utilization as its own target, and the README gives both.
     - The floorplan check at 53% on releases 1.0 to 3.1 and at 65% on
       release 4.0, run release_4_0.
   * - A core height off the 2.16 um period breaks the die limit. 95.9 um is
       44.4 periods; at 6,130 um2 of cells the height rounds up to 97.2 um,
       and the die becomes 146.34 x 101.52 = 14,856 um2, over a limit of
       14,850, within the 0.9% spread that synthesis has shown on one RTL.
     - high
     - The core height is a whole number of 2.16 um periods (the nearest to
       a 3:2 core) and the width follows from the area. The limit is set at
       the 61% end of the 62% band with room for that spread: 15,600 um2.
       The chosen outline is 145.044 x 95.040 um of core (44 periods) and
       14,626 um2 of die.
     - The floorplan check and the die-area goal in sign-off, run
       release_4_0.
   * - The density budget understates the cells. Release 1.1 grew 23.5%
       from synthesis to routing, not 19%; with 137.7 um2 of spares and
       about 1,080 um2 of rows under the SRAM keep-outs, the cells fill
       about 79% of the rows at 65%, against 58.8% for the densest layout
       routed before (release 3.0).
     - high
     - The budget counts the 23.5% growth, the spares and the halo rows, and
       the outline is chosen by a trial of the 62% and 65% outlines through
       clock tree, repair and global route: the densest with no overflow and
       setup at SS within 5% of the period, at least 62%.
     - compact_trial: both outlines, two floorplans each, with overflow,
       fullest area, slacks and congestion maps.
   * - A strap pitch derived at the requirements' macro powers would be too
       sparse. Sign-off's drop analysis adds the SRAM views' internal power,
       54.7 mW in all against 24.7 mW at those figures; a grid thinned until
       it reads 3% on the smaller basis reads about 6.6% in sign-off, and
       deriving for the whole 3% leaves nothing of the 0.97% given to the
       top level.
     - high
     - The drop is derived at sign-off's power basis and kept within the
       block's 2.03% share; no pitch is sparser than release 1.1's (mesh
       5.4 um, top straps 21.6 um). Release 4.0 keeps both pitches.
     - Sign-off's drop on release 4.0 and the share table of the
       integration notes, run release_4_0.
   * - A spare reach of 12 um fails on the base's own 12 um tiles: a control
       flop in a tile's corner is 12 um from its centre, and the group's
       cells sit about 2 um round that, so the nearest spare of a type can
       be 14 um away.
     - low
     - The derivative keeps release 3.0's tiles and its reach of 16 um.
     - The spare check on the 4.0 layout and its three deliberate faults,
       run release_4_0.

9. Review of the release 5.0 plan
=================================

The plan of release 5.0, the power recovery of release 4.0 (KAVA-RBE Block
Specification, section 16), was reviewed against its budgets and at limits,
errors and mode changes, by reading the release 4.0 RTL, flow scripts and
run records and by arithmetic on the kit's TT Liberty; no flow was run for
the review. One ungated flop with a steady D was taken at 1.2 to 1.5 uW at
1 GHz. Cases that held: the die and pins against the 14,630 um2 limit when
copied from the 4.0 layout, insertion and skew with the unit gates already
at the root, the idle ratio with idle power unchanged, the bench windows,
scan shift, a lane register held one cycle too long, resets behind unit
gates, and the static drop. Seven faults were shown. Three findings of an
earlier low-power plan, withdrawn before any work, apply as well and close
the table.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix or answer
     - Test or run
   * - SRAM clock gating would save standard-cell power in the figure. Nine
       of the eleven SRAM clock pins hang on leaf buffers of the ungated
       tree, at 25 fF each in the view, about 0.13 mW with their buffers,
       which the power reader charges to the clock group: 11% of idle and
       over half of a 20% idle target, resting on an abstract view's pin
       capacitance.
     - high
     - The nets that drive SRAM clock pins are a row of their own in the
       power figure, marked as an estimate, and are left out of both
       standard-cell targets. Release 5.0 adds no SRAM clock gate.
     - The power figure's attribution of 4.0 (run ``power_4_0``) and of
       both layouts in run ``release_5_0``.
   * - The named idle sources could not give 20%. About 440 core flops
       clock in every idle cycle, 0.58 to 0.72 mW of 1.225 mW, and the tree
       above the leaves is 0.30 to 0.45 mW; the unit gates already sit at
       the root, so the trunk is no source. A registered gate enable would
       lose a beat whose valid is high at edge n and which release 4.0
       loads at n+1.
     - high
     - The idle sources are the data registers with load enables on the
       free clock: survivor input and allocation, East output, the
       register-access side, the update word and the mismatch word. Each
       group gets a gate enabled by its own load condition, taken
       combinationally from the pin where a port loads in the cycle after
       valid.
     - The attribution table, the lockstep run with a copy whose input
       gate enable is registered (``input_gate``, must fail), and
       sign-off timing of the enable paths.
   * - The sustained sources could not be shown to reach 10%. The
       reconstruction lane's gate already opens only with a segment; the
       largest unnamed source is the scanner's unit gate, open in every
       sustained cycle because its busy term holds non-zero set-bit
       counters.
     - medium
     - The sustained target is 5%. The attribution of 4.0 showed the
       staging unit's gated flops at 3.22 mW of 13.68 mW, most of them slot
       records and counts that load with an allocation or with a beat of
       their own slot; each slot's record and count get a gate of their
       own. The scanner's gate closes in quiet cycles, with a check that
       every bitmap access meets it open.
     - The attribution table, and the assertions ``stage_read_fresh``,
       ``double_map_open`` and ``single_map_open``, bound into the 5.0
       sources for every bench run.
   * - A register-port gate opening on ``rp_req`` breaks the port. With the
       ``cfg_clk`` flops behind a gate on ``rp_req | cfg_rst``, a layout
       mismatch never reaches ``rp_irq``, a request raised during a core
       reset is accepted and its write lost, the first access after a
       configuration reset is late, and ``rp_ack`` cannot fall.
     - medium
     - The register port's ``cfg_clk`` flops stay ungated. Only the
       core-side access fields, loaded when an access begins, are gated.
     - The locked bench's register-port and reset runs in the lockstep
       run.
   * - CI could not stay within 20 minutes, and the new RTL had no bench in
       CI. Swapping the 4.0 flow for the 5.0 flow costs the same, the 5.0
       lock and design checks add about 30 s and its bench about 130 s;
       the lockstep run was not in CI at all.
     - medium
     - CI runs the 5.0 lock, design and bench checks and the lockstep run,
       paid for by dropping bench runs that another step already runs and
       by moving the 4.0 flow through placement to ``make signoff``.
     - The CI time of the release commit on a fresh clone.
   * - A new gate on ``scan_en`` alone stays closed in capture, where
       ``test_mode`` is 1 and ``scan_en`` 0, and would hold its flops.
     - low
     - Every new gate takes ``scan_en | test_mode``, as the existing gates
       do, through the units' gate test input.
     - Sign-off's capture-mode timing and the scan shift check on the 5.0
       netlist.
   * - Absolute targets and the same-run rule disagreed. The 4.0 baselines
       (13.974 and 1.225 mW) come from the flow's parasitics and the
       figure uses sign-off's TT parasitics; on release 1.0 the two read
       1.0% apart.
     - low
     - The targets are ratios against 4.0, measured by the same script in
       the same run.
     - The power figure of both layouts in run ``release_5_0``.
   * - The sign-off power figure cannot judge a power saving. Each SRAM
       view charges its clock-pin energy on every edge, enabled or not, so
       gating alone would show a drop that silicon may not give.
     - high
     - The project's own figure charges SRAM energy on enabled edges only,
       leaves out the fixed macro powers, and reads the sustained and idle
       windows of the locked bench.
     - The power figure in run ``release_5_0``.
   * - Equivalence can neither prove a release whose registers load in
       fewer cycles nor see a wrong gate enable, since a wrong enable and a
       right one give the same list of gated clock pins.
     - medium
     - Sign-off's equivalence proves the 5.0 netlist against the 5.0
       sources. The behaviour against 4.0 is checked by the lockstep run of
       every output port in every cycle, which fails on a registered input
       gate enable and on a lane register held a cycle too long. No formal
       proof of 5.0 against 4.0 is made.
     - ``lockstep`` and ``lockstep-faults`` in run ``release_5_0``.
   * - A check on the bitmap wrappers alone would miss the scanner's unit
       gate, whose enable is registered: with a narrower busy term, a
       completion clear could meet a closed unit gate and store a stale
       row.
     - low
     - The bitmap wrappers have no gate of their own, so the unit gate is
       the only gate on the bitmap clock path, and the bound checks hold
       every bitmap access to an open unit gate.
     - ``double_map_open`` and ``single_map_open`` in every bench run of
       the 5.0 sources.

10. Review of the release 6.0 plan
==================================

The plan of release 6.0, the 1.2 GHz grade of release 5.0 (KAVA-RBE Block
Specification, section 17), was reviewed against its budgets at 0.833 ns
and in each mode, from the requirements, the plan, the grade's locked limits
and the run records of releases 2.0 and 5.0. Six faults were shown, and the
plan and the locked limits were fixed as the table below gives. The findings
carry the review's own numbers. The figures of the 5.0 layout at 0.833 ns
come from run lp1200_probe, which timed the final 5.0 layout with its
sign-off parasitics and the grade's constraints (specification, section
17.2). The checks in the last column are run on the 6.0 layout.

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 28 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 40, a 50 ps ECO margin pays for no spare gate
     - The plan lowered the ECO margin to 50 ps and took a one-gate fix
       with a 32 um detour to cost well under that. One x1 spare with 12 to
       20 um of wire costs 55 to 95 ps at SS (section 6), so a fix at 20 um
       on an endpoint left at +50 ps would end at -5 to -45 ps while the
       spare check passed. The release 3.1 fix sets no figure, since it
       runs on ``cfg_clk`` with +1,761.5 ps through five spares in series.
     - high
     - The margin stays 100 ps on control endpoints within reach of a
       spare, reached by threshold swaps as in the base (specification,
       section 14.5). Repair elsewhere aims 20 ps above zero, because
       110 ps everywhere would make a 1.38 GHz design.
     - The spare check at 100 ps on the 6.0 layout, and its three
       deliberate faults (a removed group, a connected spare output and a
       spare flop behind an entry gate), each of which must fail. All
       passed in run lp1200_4.
   * - 41, port-fed control endpoints cannot keep the margin
     - The spare check counts the ``rq_ready`` output stage of the issue
       queue (``spare_valid``, ``out_data``, ``spare_data``, ``busy_q``)
       and the first stages of both reset synchronizers as control
       endpoints. On the 5.0 layout at 0.833 ns they read -21.2 ps
       (``spare_data[16]``), -18.5 ps (``busy_q``) and -16.7 ps
       (``u_core_reset.stage``). Release 2.0 closed ``rq_ready`` at only
       +15.4 ps and the reset inputs at +20.3 and +21.3 ps (run
       grade_record), and the gates from ``rq_ready`` to ``busy_q`` are
       SLVT already (run compact_spares_1). No swap or repair can bring
       these endpoints to 100 ps.
     - high
     - Endpoints that cannot keep 100 ps are named in a margin list of the
       level, each with its slack and reason, and the spare table marks
       them as fixable by a full-layer release only. The spare check reads
       the list and still fails on any other endpoint below the margin. An
       internal control endpoint joins the list only after threshold swaps
       within the SLVT plan were tried on it.
     - The spare check with the level's margin list on the 6.0 layout, and
       a deliberate fault that drops one listed endpoint from the list,
       which must fail. Both passed in run lp1200_4, with 116 endpoints
       listed, three of them internal scan-move registers after SLVT
       swaps.
   * - 42, the reset budget was misstated and its remedy lengthened the
       path
     - The plan gave the reset inputs 433 ps, the period less their 400 ps.
       The 400 ps count from the reference arrival, and the one-period
       bound ignores the capture clock's latency, so pin to first stage
       keeps only 833 - 400 - reference arrival - setup, about 135 ps at
       SS. In release 2.0 both paths were three buffers (97.4 and 95.7 ps,
       worst-paths record) at about +25 ps. On the 5.0 layout
       ``core_rst_n`` passes its input buffer and three hold buffers and
       reads -16.7 ps, so the plan's added buffering would only lengthen
       the path. ``scan_en`` is held by case analysis in every mode and has
       no timed path.
     - medium
     - The budget is derived as 833 - 400 - reference arrival - setup
       (specification, section 17.1). The synchronizers sit by the west
       pins with no added buffers. After the tree is built the first stages
       are hung higher up their clock trees (``CTS_EARLY_SINKS``), so that
       their test-mode hold is met by an earlier clock instead of three hold
       buffers, and the level's sign-off lists them under
       ``[[timing.offset]]`` as registers clocked apart for pin timing.
       ``scan_en`` is dropped from the class.
     - Sign-off's port checks on the 6.0 layout, and the worst-path record
       of both reset inputs on that layout. In run lp1200_4 ``cfg_rst_n``
       keeps +85.1 ps with one hold buffer, but the core stage landed at
       the mean and ``core_rst_n`` keeps three hold buffers and +17.8 ps
       at sign-off.
   * - 43, a change that moves a port cannot pass the lockstep run
     - The plan let a change move a port by one cycle if it passed the
       locked bench and the lockstep run against release 5.0. The lockstep
       run compares all 13 outputs in every cycle and is built to fail on
       such a change, so a registered ``rq_ready`` with a skid entry would
       fail at its first back-pressure. The locked bound checks also name
       about 20 scanner nets and restate the scanner gate's enable.
     - medium
     - The patches of release 6.0 keep every port cycle-exact to release
       5.0 and keep every net that the bound checks name. A change that
       moves a port is a change of the microarchitecture. It is reviewed
       first and accepted by the locked bench and a comparison of the
       printed waits against release 5.0 at 0.833 ns with every difference
       listed, and the lockstep run then reports it rather than gating it.
     - The 6.0 sources carry one patch, the register port's late
       acknowledge, which moves ``rp_ack`` and ``rp_rdata`` (section 11).
       It is accepted by the locked bench, the printed-line comparison
       against 5.0 at 0.833 ns with its 60 listed differences, and the
       lockstep report, which found every core port alike in every cycle.
   * - 44, the 5.0 power targets fail on a faster clock
     - The bench's windows keep their cycle counts at 1.2 GHz. Compared
       with release 5.0 by the power figure's two-layout form, the grade
       would read about 1.20 in sustained standard cells, 1.18 in idle and
       1.20 in the SRAMs, against targets of 0.95, 0.80 and 1.00, so the
       figure would fail and the release run with it.
     - low
     - The grade runs the figure in its one-layout form, reported per cycle
       beside release 5.0 with no target. The idle ratio within 15% is its
       power check.
     - The one-layout power figure and the own idle-ratio check on the 6.0
       layout. Both passed in run lp1200_4, the ratio at 4.6%.
   * - 45, the locked drop limit was the whole rail's
     - The draft limits held ``ir_drop_pct`` at 3.0, while the block's
       share of the rail is 2.03%. Sign-off's drop analysis has passed
       2.18% (run compact_1) and 2.43% (run grade_record). The grade should
       read about 1.07%, so nothing would fail, but a locked file cannot be
       mended later.
     - low
     - The grade's locked limits hold the static drop at 2.03%.
     - Sign-off's ir check on the 6.0 layout, at 2.03%. It read 1.15%
       in run lp1200_4.

11. Review of the release 6.0 register-port change
==================================================

Release 6.0 adds one ``core_clk`` flop, ``acknowledge_toggle_late``, between
the acknowledge toggle of the register port and its synchronizer
``u_ack_sync`` (KAVA-RBE Block Specification, section 17), because at
0.833 ns release 5.0 acknowledged an access taken at E-5 before the
synchronized configuration reset held. The change was reviewed against the
register port and reset rules of the Interface Specification, sections 7 and
8, the crossing and reset rules of the Block Specification and the level's
sign-off configuration, at 0.833 ns and 1.0 ns and in each mode. Cases were
worked through the RTL of releases 5.0 and 6.0 and run in short simulations
of the review, which section 11.1 lists, on the RTL and on the routed 6.0
netlist that holds the new flop. No flow or sign-off check was run for the
review. The bench's core clock of 0.833 ns runs at 0.834 ns in both
simulators, because its half period is rounded to 1 ps, so the phase sweep
was repeated with the clock at 0.833 ns exactly. The findings carry the
review's own numbers. Two concern the configuration reset table that the
change was made to meet, and one an older fault that the change leaves as it
was.

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 28 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 46, the row of cycle -6 rests on the ratio of the clocks
     - The access of the row is taken at E-5, and ``rp_ack`` is set at E-2
       and seen at E-1, before the synchronized reset clears it, if the
       crossing source changes before E-4. The source changes a fixed number of core cycles after the
       first core edge that follows the accept, four in release 5.0 and five
       in release 6.0. In release 5.0 at 1.0 ns it changed 4.019 to 4.999 ns
       after a register accept over 200 phases (run review_phases), so the
       row held at every phase. Near the phase where a core edge closely
       follows the ``cfg_clk`` edge, however, it holds in silicon only by the
       clock-to-output and wire delays of the two crossing flops, less the
       skew of each tree, and no timing check holds that. At 0.833 ns release
       5.0 failed the row in 152 of 200 seeds (run review_seeds), and release
       2.0 acknowledged the access at E-1 in 226 of 320 cases (run
       review_both), while the table gives never. The armed-flag raise sweep
       notes such an acknowledge but passes (run review_armed), so only the
       bench's ``cfg_reset`` run fails on it, and only at the phase that it
       draws.
     - medium
     - Release 6.0 changes the source 4.165 to 4.998 ns after the accept at
       0.833 ns, so without a core reset the access of the row gets no
       acknowledge at any phase, by at least 5 x 0.833 - 4.0 = 165 ps, and
       for any core period of 0.800 ns or more. The row holds at any ratio
       of the clocks, since the acknowledge of an access taken at E-5 is set
       at E-2 at the earliest and seen at E-1, before the third ``cfg_clk``
       edge after the pin falls, where ``rp_ack`` is undefined (Interface
       Specification, section 8). Section 8.2 of that specification gives
       this reason with the table.
     - review_seeds, review_phases and review_both without a core reset.
       Release 6.0 gave no acknowledge before the reset in any of them.
   * - 47, the row of cycle -6 fails with a core reset near the accept
     - The table is said to hold with the core reset asserted too, and
       section 8.3 allows both resets together. With a 16 ns core reset whose
       pin falls between 3.75 ns before and 1.75 ns after E-5, the held
       request of the row was acknowledged at E-1 by release 5.0 at 1.0 ns
       at each of 40 phases, 864 of 2,600 cases. Release 6.0 at 0.833 ns did
       the same with the pin falling up to 1.25 ns after E-5, 792 of 2,600
       cases (run review_both). The core reset acknowledges the access
       (section 8.1) by copying the request toggle at its first edge, ahead
       of the access's own completion, and that copy is back in the port
       well inside one ``cfg_clk`` period.
     - medium
     - No change of the RTL, since the row holds. The acknowledge of the
       case is set at E-2 and seen at E-1, before the third ``cfg_clk`` edge
       after the pin falls, where section 8 leaves ``rp_ack`` undefined and
       the host ignores it. The synchronized reset clears the waiting access
       at E-1, and the held request is never taken, so no acknowledge can
       follow at E0 or later. The Interface Specification, section 8.2,
       states that the row holds with the core reset asserted and gives this
       reason. The release notes (KAVA-RBE Releases, section 8) give no
       weakness of the row.
     - review_both with the core reset at 65 offsets 0.25 ns apart, at 40
       phases, on releases 5.0 and 6.0.
   * - 48, ``rp_ack`` and ``rp_rdata`` keep the timing of release 5.0 at
       1.0 GHz
     - The plan kept every port cycle-exact to release 5.0. At 0.833 ns
       release 6.0 sets ``rp_ack`` four ``cfg_clk`` edges after the accept
       for every register access at every phase, as release 5.0 does at
       1.0 ns, where release 5.0 at 0.833 ns sets it at three edges for
       75.9% of them (73.4% at the bench's 0.834 ns, run review_phases). A
       read or write is therefore acknowledged five cycles after its raise,
       and a request raised in cycle 0 ten cycles after the reset, in every
       seed and phase. Release 5.0 at 0.834 ns printed four and nine cycles
       at 161 and 80 of 200 phases.
       Coefficient accesses and ``BITMAP_CMD`` writes keep their edge at
       0.833 ns. At 1.0 ns every coefficient access is one edge later. Driven
       by one bench, ``rp_ack`` and ``rp_rdata`` of releases 6.0 and 5.0
       differ in 2,038 and 1,300 of 207,696 ``cfg_clk`` samples at 0.833 ns
       and in 4,708 and 4,152 of 242,526 at 1.0 ns, and the other eleven
       ports are the same in every cycle (run review_lockstep).
     - low
     - Accepted. The host keeps the register latency of release 5.0 at
       1.0 GHz, and the 24 cycles of section 7 and the 10 cycles after a
       reset that section 8.2 records hold at every phase. The Block
       Specification, section 17, states that ``rp_ack`` and ``rp_rdata``
       come up to one ``cfg_clk`` cycle later than in release 5.0 at
       0.833 ns, and one cycle later for coefficient accesses at 1.0 ns, and
       that every core port stays cycle-exact. Its statements that release
       6.0 has no patch and keeps the waits of release 5.0 are withdrawn.
     - review_phases, review_seeds and review_lockstep, and the reported
       lockstep run of the level at both periods.
   * - 49, the bench prints changed lines in 14 of 20 runs
     - Against release 5.0 at 0.833 ns, 14 of the 20 runs of the waits
       comparison print lines that differ (run review_waits). The
       ``cfg_reset`` runs (seeds 1, 6, 13 and 15) print an acknowledge one
       cycle later wherever release 5.0 was a cycle early, 5 cycles instead
       of 4 after a drop and raise and 10, 9 and 8 instead of 9, 8 and 7
       after a reset, and release 5.0 fails seed 1 on the held request. The
       other lines follow from the host's later accesses. They are the beat
       counts at the end of ``both_resets`` 7 and 9, ``core_reset`` 5 and
       10, ``double_first`` 11, ``drive_failure`` 8 and ``drop_rounds`` 12,
       the bursts outstanding at the core resets of ``core_reset`` 5 and 10
       (one or two fewer), the workload's window times (sustained start
       4,176.3 and 4,180.4 ns, idle start 18,186.6 and 18,222.5 ns), the
       length of ``coef_access`` (128,465 and 128,475 cycles) and the largest
       update spacing of ``scan_progress`` with commands (6 and 9 cycles).
     - low
     - Accepted, each line against this row. The stripe cycles (4,154), the
       beats per cycle (2.0) and the double-loss and scan waits (36, 9, 9
       and 775 cycles) are unchanged. A spacing of 9 cycles is within the
       rule of 3 cycles and 3 more for each clear or command between two
       updates, and the flood's 123 cycles over its spacing are those of
       release 5.0. The core ports do not move (finding 48), so no line shows
       a change of the core.
     - The waits comparison of release 6.0 against release 5.0 at 0.833 ns,
       with these lines accepted.
   * - 50, the reported lockstep run lets ``rp_irq`` differ
     - The reported lockstep run of release 6.0 against release 5.0 passes a
       run in which ``rp_ack``, ``rp_rdata`` or ``rp_irq`` differ. The change
       does not touch the interrupt path, and ``rp_irq`` was the same in
       every cycle of the 40 runs of run review_lockstep. A copy of release
       6.0 with the interrupt delayed one core cycle ahead of its
       synchronizer passed the bench's ``errors`` run (seed 4) with
       ``rp_irq`` differing in 25 ``cfg_clk`` samples, which the report
       would accept.
     - low
     - Only ``rp_ack`` and ``rp_rdata`` are reported. ``rp_irq`` is held with
       the core ports, so a run fails on any difference in it.
     - The reported lockstep run at both periods, and the delayed-interrupt
       copy as a deliberate fault that must fail it.
   * - 51, the four-state checks of the level run the core at 1.0 ns
     - The new flop takes no reset, so ``ack_seen`` is unknown from power-up
       until two ``cfg_clk`` edges after the flop has copied a known toggle.
       The reset X bench and the armed-flag bench fix the core clock at
       1.0 ns, so the level's own four-state runs on its netlist were made at
       1.0 ns only. In RTL from X, ``ack_seen`` was known at least 12 ns
       before ``ready_seen`` first rose at 0.833 ns (8 ns at 1.0 ns), and
       ``accept`` was never unknown at a ``cfg_clk`` edge (run review_x). The
       routed 6.0 netlist that holds the flop passed the reset X run in all
       40 cases at 0.833 and 1.0 ns, and the armed power-up run at both
       periods (run review_x_netlist).
     - low
     - The reset X bench takes the core period from the run, and the level
       runs it at 0.833 ns. The armed-flag bench is locked at 1.0 ns, so its
       power-up run at 0.833 ns stays a run of the review. The Block
       Specification, section 2.1, lists the new flop in the synchronizers
       row of registers without reset.
     - The own reset X check of the level at 0.833 ns on the 6.0 layout.
   * - 52, the crossing entry names a register that no longer crosses
     - The level's sign-off configuration names
       ``u_regport.acknowledge_toggle*`` as a synchronizer source. The name
       matches the toggle, now a core register with no path to ``cfg_clk``,
       as well as the new flop. A netlist that fed ``u_ack_sync`` from the
       toggle again, as that of release 5.0 does, meets the same entry, so
       the crossing check cannot show which register is the source.
     - low
     - The entry names ``u_regport.acknowledge_toggle_late*``, with a reason
       that gives the copy. Equivalence against the patched sources pairs
       the flop by name and fails a netlist without it.
     - Sign-off's crossing check on the 6.0 layout.
   * - 53, read data can change in the crossing across a core reset
     - ``core_rdata`` is loaded two core cycles before the new flop changes
       (one in release 5.0) and ``rp_rdata`` takes it two ``cfg_clk`` edges
       after the synchronizer has the acknowledge. It did not change in the
       crossing in any run of run review_phases. A core reset clears it
       without regard to the crossing. In the ``core_reset`` runs (seeds 5
       and 10) the ID read in flight at a core reset had completed, and its
       data was cleared 5.838 ns after the crossing source changed in release
       6.0 at 0.833 ns (6.000 ns in release 5.0 at 1.0 ns), before
       ``rp_rdata`` was loaded (run review_rdata). The host then reads zero,
       as section 8.1 allows. Where the clearing edge meets the load edge,
       ``rp_rdata`` can take a mixture of the two words. Release 5.0 has the
       same window.
     - low
     - No change in release 6.0. The Interface Specification, section 8.1,
       states that an access in flight at a core reset is acknowledged, that
       a write may or may not have taken effect and that a read returns zero
       or the value it read. A later release can keep ``core_rdata`` through
       the core reset until the acknowledge has crossed.
     - review_rdata, and the bench's ``core_reset`` run, which accepts zero
       or the ID.

The worked cases showed the change to hold for the following. The read data
stays qualified by the acknowledge outside a core reset (finding 53). The
armed rule of release 3.1 is unchanged, and the seven armed-flag runs passed
on both RTLs at 1.0 and 0.833 ns (run review_armed). The new flop drives only
the first stage of ``u_ack_sync`` and has no logic ahead of it, so the
crossing source cannot glitch. It could change at the same core edge as
``core_ready`` rises only if ``request_seen`` changed in the two cycles
before, which the minimum reset lengths exclude, and the monitor saw no such
edge in runs review_phases and review_rdata. In shift the flop is one more core flop in one
chain, and in capture its path to ``u_ack_sync.stage`` is timed as an
ordinary path, as that of the toggle was. The path from the toggle to the
flop has no logic, and the path from the flop to the synchronizer is held by
the 833 ps crossing bound. The flop runs on the ungated core clock at about
1.4 to 1.8 uW at 1.2 GHz, the 1.2 to 1.5 uW of section 9 scaled with the
clock, or about 0.4% of the idle figure of release 5.0 scaled the same way,
and its D input changes only with an acknowledge.

Sign-off's crossing and equivalence checks on the patched netlist, the timing
of the new flop in shift and capture on a layout, metastable resolution in the
synchronizers and the phases that sign-off's simulator draws for other seeds
were not checked by the review. Sign-off of run lp1200_4 later passed its
crossing check (9 of 9, with the entry of finding 52), equivalence (8,519 of
8,519 next states) and timing in every mode.

The fixes of findings 50 to 52 are made. The lockstep report lets only
``rp_ack`` and ``rp_rdata`` differ, and a copy with the interrupt one core
cycle late is its third deliberate fault, which failed it on ``rp_irq``.
The reset X check takes the core period of the layout's constraints, and
passed at 0.833 ns on the RTL and the routed netlists of releases 6.0 and
2.0. The crossing entry names the late flop. The armed-flag power-up run
stays at 1.0 ns, since its bench is locked. Findings 46 and 47 leave the
table as it stands, since the row of cycle -6 holds, and finding 53 stands as
a weakness of the read data of release 6.0 in the KAVA-RBE Releases,
section 8. Release 6.1 mends it (finding 57).

11.1 Runs of the review
-----------------------

The runs of the review are listed in the table below. Each is an RTL
simulation with the core at the period given, unless it says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - Run
     - Content
     - Result
   * - review_seeds
     - The locked bench, test ``cfg_reset``, seeds 1 to 200, on releases 5.0
       and 6.0 at 1.0 and 0.833 ns, 800 runs.
     - Release 5.0 at 0.833 ns fails the held request in 152 runs. The other
       three pass every run and print the same table, with 10 cycles at most
       after a reset.
   * - review_phases
     - A copy of the bench that takes the ``cfg_clk`` phase from the run,
       with a monitor of the round trip bound into the port, test
       ``cfg_reset``, seed 6, 200 phases from 0.001 to 3.981 ns, on the same
       four and on both releases at 0.833 ns exactly, 1,200 runs.
     - Release 5.0 fails 148 phases at 0.834 ns and 158 at 0.833 ns, the
       others none. The source changes 3.332 to 4.165 ns after a register
       accept in release 5.0 and 4.165 to 4.998 ns in release 6.0 at
       0.833 ns.
   * - review_both
     - A bench of the review with the held request of the row of cycle -6,
       alone in 8 cases and with a 16 ns core reset at 65 offsets around E-5,
       at 40 phases, on releases 2.0, 5.0 and 6.0, 320 runs.
     - Findings 46 and 47.
   * - review_x
     - A copy of the reset X bench that takes the period, the reset lengths
       and the ``cfg_clk`` offset from the run, four-state, at 0.833 and
       1.0 ns, with resets of 16 and 16, 16 and 24, 16 and 40, and 24 and
       16 ns (core and configuration), 10 offsets, 160 runs.
     - RESET X PASS in every run.
   * - review_x_netlist
     - The same bench on the routed 6.0 netlist that holds the new flop, 40
       runs, and the armed power-up run at 1.0 and 0.833 ns.
     - Every run passes.
   * - review_armed
     - The seven armed-flag runs of the RTL on releases 5.0 and 6.0, with the
       locked bench at 1.0 ns and a copy at 0.833 ns, 28 runs.
     - Every run passes.
   * - review_lockstep
     - Release 6.0 against a renamed copy of release 5.0 in one simulation,
       reported, for the 20 runs of the waits list at 0.833 and 1.0 ns, and
       a 6.0 copy with the interrupt delayed one core cycle (``errors``,
       seed 4).
     - Only ``rp_ack`` and ``rp_rdata`` differ. The delayed copy differs in
       ``rp_irq`` as well.
   * - review_waits
     - The locked bench, the 20 runs of the waits list, on releases 5.0 and
       6.0 at 0.833 ns.
     - 14 runs print changed lines (finding 49).
   * - review_rdata
     - Test ``core_reset``, seeds 5 and 10, with the monitor, on release 5.0
       at 1.0 and 0.833 ns and release 6.0 at 0.833 ns.
     - One completed read cleared in the crossing in each run.

12. Review of the release 6.1 fixes
===================================

Four faults of release 6.0 were found at its ports, against the
requirements and the Interface Specification, each with a legal input. They
stand in every release from 1.0 on. Release 6.1 mends them (KAVA-RBE Block
Specification, section 18), and findings 54 to 57 give each fault with its
fix. The fixes were then reviewed against the register port, reset and queue
rules of the Interface Specification, sections 5, 7 and 8, the crossing and
queue rules of the Block Specification and the level's sign-off
configuration, at 0.833 ns and 1.0 ns and in the test modes. Cases were
worked through the RTL of releases 6.0 and 6.1 and run in short simulations
of the review, which section 12.1 lists. No flow or sign-off check was run
for the review. Findings 58 to 60 are the review's.

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 28 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 54, reads made before a core reset are taken by the next run
     - N = 4, G = 16, drives 1 and 2 failed, six double-loss stripes, the
       fabric answering every read 700 cycles after it takes it. A 16 ns
       core reset with 62 reads outstanding, then the firmware start of the
       Integration Notes, section 7.3, with the same stripes. The core reset
       cleared the epoch, so the new run had epoch 1 again. Of 352 late
       beats 244 were taken as beats of new requests with the same slot,
       descriptor and position, and East delivered 128 beats of one stripe
       with wrong data.
     - high
     - The epoch flop takes no reset, so the run after a core reset has the
       other epoch and every late beat is stale. Its value after power-up is
       undefined. The bench's scoreboard keeps its epoch through a core
       reset and takes the first run's epoch from its first request
       (``fix/tb.patch``).
     - Fault bench run ``epoch``, which fails on 6.0 and passes on 6.1;
       review_epoch.
   * - 55, a configuration reset at the end of a core reset executes the last
       access again
     - CTRL written with 1, a 16 ns core reset, and a 16 ns configuration
       reset whose pin falls from about 9 ns before to 3.5 ns after the core
       reset pin rises. The request toggle was cleared while the
       synchronized ready flag was low, which lags the core by two
       ``cfg_clk`` flops, so the ready core saw the toggle change and
       executed the held fields of the last access. CTRL read 1 in 15 to 24
       of 106 offsets.
     - high
     - The toggle is cleared only once ``cfg_up`` has been low at two edges,
       8 ns after it fell, by when the core is out of ready and copies the
       change. The crossing reason of the held fields says so.
     - Fault bench run ``reset_order``, 848 cases; review_order,
       review_bitmap, review_fuzz.
   * - 56, a single-loss group chosen behind a stalled request overtakes a
       waiting double-loss stripe
     - N = 2, ``rq_ready`` low with the first request of single-loss stripe
       S presented, double-loss stripe D set six cycles later, ``rq_ready``
       high 40 cycles after that. The builder went idle with S's group 0 in
       the output stage, chose S's group 1, and presented it ahead of D's
       group 0, 42 cycles after D's update.
     - medium
     - A single-loss group is chosen only while the output register and the
       spare entry are empty, so its first request is presented two cycles
       after the choice. Both are registers, so ``rq_ready`` stays out of the
       select.
     - Fault bench run ``single_stall``, 27 cases; review_stall,
       review_bounds, review_single_rate.
   * - 57, a core reset changes the read data while its acknowledge crosses
     - A read whose core half has completed when ``core_rst_n`` falls. The
       reset cleared ``access_rdata`` while the configuration side was about
       to load it under the acknowledge, so ``rp_rdata`` could take bits of
       both words (finding 53).
     - low
     - The read data takes no reset. It is loaded one core cycle before the
       acknowledge toggle changes, or cleared in the cycle in which the core
       acknowledges a request without effect, and is held until the next
       access.
     - Fault bench run ``rdata_hold``, 386 reset points, with a check that
       the data does not change between the acknowledge and its load;
       review_rdata61.
   * - 58, the epoch stays unknown in a four-state run from power-up
     - The locked bench, workload at 0.833 ns, four-state from power-up. The
       epoch without a reset toggles from X to X, so from the first survivor
       beat the stale and tag checks were X, ``rp_irq`` was X from 764 ns,
       and all 15 runs of the review failed. They pass from a two-state
       start with either epoch.
     - medium
     - Every four-state run of release 6.1 that sets ``CTRL.RUN`` starts the
       register file's flops in two states. That start hides an unknown
       value anywhere in the register file, so the reset X check, which sets
       no run bit, keeps its four-state start from X.
     - The own checks of 6.1 with the scoped start; review_x61.
   * - 59, two core resets within the fabric's latency meet the old epoch
       again
     - N = 4, 2,000 cycles of fabric latency, 64 reads outstanding at a core
       reset, the firmware start, a second core reset 50 cycles later and the
       start again. The epoch went 1, 0, 1, so the old reads matched. Of 512
       late beats 31 were stale and 481 tag errors, and 32 East beats were
       wrong.
     - medium
     - No change of the RTL, since an epoch of any width wraps. The Interface
       Specification, section 8.1, and the Integration Notes, section 7.3,
       state that firmware sets ``CTRL.RUN`` only when the fabric holds no
       read made before the previous setting, and wait for the fabric after
       a second core reset or a clear within the fabric's latency. The
       release notes list it as a weakness of 6.1.
     - review_two_resets.
   * - 60, the read data's crossing reason misstated its timing
     - A completed access loads the data one core cycle before the
       acknowledge toggle, in 2,101 of 2,143 toggles, and a core reset does
       change it, where it acknowledges a pending request without effect.
       The reason said the same cycle and no reset.
     - low
     - The reason in ``signoff/kava_rbe_fix.toml`` gives both cases.
     - review_rdata61.

12.1 Runs of the review
-----------------------

The runs of the review are listed in the table below. Each is an RTL
simulation at 0.833 ns from a random two-state start of the design, unless it
says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - Run
     - Content
     - Result
   * - review_epoch
     - The case of finding 54, and the same with both resets, with the
       configuration reset first, with a clear and set of ``CTRL.RUN`` and
       with a clear followed by a core reset, each with the epoch starting
       at 0 and at 1.
     - Release 6.1 drops every late beat as stale (481 of 481 in one case)
       and East is bit-exact. Release 6.0 gives 128 to 144 wrong beats.
   * - review_order
     - ``cfg_rst_n`` falling from 10 ns before to 16 ns after the rise of
       ``core_rst_n`` in 0.25 ns steps at 0.833 and 1.0 ns, and from 30 ns
       before to 30 ns after in 0.5 ns steps at three seeds and phases.
     - Release 6.1 executes no access without a request and CTRL reads 0.
       Release 6.0 fails 42 and 40 of 105 offsets.
   * - review_bitmap
     - A ``BITMAP_CMD`` write raised just after a core reset, with a
       configuration reset at 77 points from 8 ns before to 280 ns after it
       (123 at 1.0 ns).
     - The command runs at most once, and the next access is acknowledged
       within the bound and reads true.
   * - review_table
     - The rows of the Interface Specification, section 8.2, at 16 and
       16.7 ns, the held row and the drop rows, each with and without a core
       reset, at three phases and at 1.0 ns.
     - Release 6.1 matches the table.
   * - review_rdata61
     - Reads of ID, a coefficient word and ``IRQ_ENABLE`` with a core reset
       in 0.13 ns steps over 44 ns, at 0.833 and 1.0 ns, with a monitor of
       the read data between the acknowledge and its load.
     - Release 6.1 keeps the data stable and returns zero or the value.
       Release 6.0 changes it in 248 cases.
   * - review_fuzz
     - Eight runs of 3,000 to 4,000 random accesses against random core,
       configuration and overlapping resets.
     - No fault in release 6.1, 25 to 27 a run in release 6.0.
   * - review_x61
     - Four-state runs from power-up: the reset X check at 0.833 and
       1.0 ns, register-port runs, and the locked bench.
     - The reset X check and the register-port runs pass. The locked bench
       fails every run (finding 58) and passes with the scoped two-state
       start of the register file.
   * - review_test_mode
     - ``test_mode`` high, both clocks at 10 ns in phase, both resets at 13
       offsets, then ``scan_en`` high for 20 cycles.
     - Release 6.1 reads CTRL as 0 and executes no access. Release 6.0
       fails 12 times.
   * - review_stall
     - The case of finding 56 at N = 2, 3, 4, 5, 8, 12 and 16, with
       ``rq_ready`` falling one to three requests before the end of S's
       group.
     - D's group 0 follows S's started group at once in release 6.1.
       Release 6.0 fails 10 of 14.
   * - review_bounds
     - D set at every cycle offset around single-loss group boundaries, N =
       2 to 16, with ``rq_ready`` at 100% and 70%.
     - D's first request follows within 13 cycles of its update or within 2
       cycles of S's last request, and every single-loss group that went
       ahead started within 8 cycles of the update. At N = 16 with the slots
       full D waits 8 cycles past S's last request, as in release 6.0, where
       the bound's condition of free slots is not met.
   * - review_single_rate
     - Single-loss stripes at N = 2, 3, 4 and 16, with ``rq_ready`` at 100%
       and 50 to 60%, and the workload.
     - Completion cycles equal those of release 6.0. The workload gives
       4,154 cycles a stripe and 2.0 beats per cycle.
   * - review_two_resets
     - The case of finding 59.
     - Finding 59.
