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
