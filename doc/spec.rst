.. ============================================================================
.. spec.rst
.. KAVA-RBE block specification and implementation plan
.. ============================================================================

=====================================
KAVA-RBE Block Specification
=====================================

1. Design
=========

KAVA-RBE is the double-erasure rebuild prioritizer and reconstruction engine
of a RAID controller. It scans two bitmaps of a 16,384-stripe window for
stripes that lost one or two chunks, queues the most critical of them, requests
the surviving chunks from the drive fabric, folds every survivor beat into the
P and Q syndromes of its segment and solves the lost beats from the syndromes.
The controller carries two instances, one for each drive-side fabric half, so
the block is closed as one hard macro that can be placed twice, mirrored or
not.

The block is closed flat on ASAP7 at 1.0 GHz, with about 50,000 standard cells
and seven SRAM macros. The level and top module are ``kava_rbe``. The ports,
formats, registers and resets are specified in the interface specification
(KAVA-RBE Interface Specification), which this document does not repeat.

2. Clocks, resets and modes
===========================

The clocks are listed in the table below.

========== ========= ===================================================
Clock      Period    Use
========== ========= ===================================================
core_clk   1.000 ns  every unit except the register front end
cfg_clk    4.000 ns  register front end, asynchronous to core_clk
========== ========= ===================================================

The modes are set by case analysis on ``scan_en`` and ``test_mode``.

========= =========== ========= ========== ==================================
Mode      test_mode   scan_en   core_clk   cfg_clk
========= =========== ========= ========== ==================================
func      0           0         1.0 ns     4.0 ns, asynchronous
shift     1           1         10 ns      10 ns, same tester source
capture   1           0         10 ns      10 ns, same tester source
========= =========== ========= ========== ==================================

The only crossing is the register request and acknowledge handshake. It uses
two-flop synchronizers in each direction, and the held address, data and write
enable are qualified by it. The crossing is bounded by
``set_max_delay -ignore_clock_latency`` of 1.0 ns with ``set_false_path
-hold``, in ``func`` only, never by clock groups. In the test modes both
clocks come from one source, so the crossing is timed as an ordinary path and
a scan chain that changes domain passes through a lockup latch.

Each reset is synchronized in its own domain by a two-flop synchronizer and
then acts synchronously, since no ASAP7 scan flop has an asynchronous reset.
The reset pin reaches only its synchronizer. In the test modes the tester sets
the internal reset through the scan chain, and ``test_mode`` holds every clock
gate open so that a capture clocks every register. The minimum reset length of 16 ns covers the synchronizer
(two cycles of either clock), the core's own pipelines, which a single
synchronous reset cycle clears, and the time the other domain needs to see the
reset through its synchronizer (three ``cfg_clk`` cycles, 12 ns).

2.1 Registers without reset
---------------------------

The core and configuration resets clear every valid bit, state machine,
counter, pointer and handshake flop, and the busy flags that open the unit
clock gates take the reset as a set. The registers in the table below take no
reset. Each is written before it is read, or is read only under a valid bit
that the reset clears, so no value from before the reset is ever used. The
epoch of release 6.1 is the one register kept through a reset on purpose
(section 18.1).

=================== ============================== ============================
Group               Registers                      Reason
=================== ============================== ============================
bitmap operations   update word, read-modify-write read only while
                    row, bit, map, set and clear,  ``bu_pending``, ``w_valid``
                    set-again descriptor           or the set-again valid bit
                                                   is set
scanner stages      stage 1 row, map and mask,     read only under the stage
                    stage 2 and 3 stripe and map,  valid bits, or under the
                    stage 3 flags, layout results, mismatch valid bit
                    mismatch stripe and map
layout constants    N + 2, group mask, failed      loaded every cycle from the
                    drives                         configuration registers,
                                                   also during the reset
descriptor fields   stripe, lost positions,        written at admission, read
                    pattern, class, survivors,     only for valid descriptors,
                    group number, age order        and the age bit of a pair is
                                                   written when the younger
                                                   entry is admitted
request builder     descriptor, stripe, group,     read only while
                    position, chunk and survivors  ``b_active`` is set, and the
                    of the group in progress,      free slots are loaded every
                    lowest free slot of each bank  cycle
request word        output and spare request       read only under
                                                   ``out_valid`` and
                                                   ``spare_valid``
completion clear    descriptor, stripe and class   loaded while no clear is
                    of the next clear              active, read only under
                                                   ``clr_active``
staging input       survivor data, tag and last    read only under
                    flag, tag check stage,         ``in_valid``,
                    allocation register            ``check_valid`` and
                                                   ``new_valid``
staging slots       descriptor, position, beat     written at allocation, read
                    count, sequence, ring entry    only while the slot is busy
                    and group of each slot,        or the entry is queued
                    allocation order entries
staging read        current and next slot, beat,   read only under
registers           ring entry, beat-count copy,   ``cur_valid``,
                    window flag, bank read fields  ``next_valid`` and
                                                   ``rd_valid``
lane pipeline data  bank data, coefficient and     read only under
                    entry fields of L1 and L2      ``l1_valid`` and
                                                   ``m_valid``
accumulator data    P' and Q' halves, descriptor   an entry reads as zero until
                    and group of every entry       its started bit is set, and
                                                   its identity is read only
                                                   when it is full
reconstruction      segment register, coefficient  read only under
                    tag and word, output pairs,    ``seg_valid``,
                    East data and identity,        ``coef_valid``, the pair
                    completed descriptor           count, ``rc_tvalid`` and
                                                   ``done_valid``
held register-port  held write enable, address and read only under the request
fields              data, their core copies,       toggle, ``access_start``,
                    bitmap command, coefficient    ``bmc_valid``, ``coef_req``
                    access and read data, mismatch or the mismatch event, and
                    word                           the held fields keep their
                                                   value through a
                                                   configuration reset
synchronizers       both stages of the request,    follow their source within
                    port-up, acknowledge, ready    two cycles, and every user
                    and interrupt synchronizers,   waits for them (settle
                    and of the reset               count, port-up flag, armed
                    synchronizers                  flag)
late acknowledge    ``acknowledge_toggle_late`` of copies the acknowledge toggle
                    release 6.0, one core cycle    every core cycle, and the
                    ahead of the acknowledge       configuration side reads it
                    synchronizer                   only through the synchronizer
epoch               ``cfg_epoch`` of release 6.1   kept through both resets, so
                                                   that the run after a core
                                                   reset has the other epoch
read data           ``access_rdata`` of release    changes only with the
                    6.1                            acknowledge toggle, and is
                                                   read only through it
port-up copy        ``up_last`` of release 6.1     copies ``cfg_up`` every
                                                   cycle, and is read only in a
                                                   configuration reset
=================== ============================== ============================

A reset of a synchronizer stage would show a false value for two cycles
whenever only the other domain is reset, so the stages follow their source
instead. The reset synchronizers take the reset pin as their data.

3. Data flow and units
======================

The units are listed in data-flow order. Every unit is in the core domain
except the front end of the register port.

====================== ====================================================
Module                 Function and storage
====================== ====================================================
rbe_regport            request and acknowledge crossing, register file,
                       interrupt, in flops
rbe_scanner            bitmap reads, find-first-set, read-modify-write
                       updates and completion clears, set-bit counters,
                       with two ``fakeram_256x64``
rbe_layout             lost positions and pattern of a stripe
rbe_issue_queue        16 descriptors, class and age order, request builder,
                       staging slot allocation, in flops
rbe_staging            survivor input registers, tag checks, slot records,
                       with four ``fakeregfile_128x64`` banks
rbe_lane (two)         bank read, GF multiply by the survivor coefficient
rbe_accumulator        ACC_ENTRIES x 128 bits in flops, two merge ports and
                       one read port, segment ring
rbe_recon              coefficient read, four GF multiplies, output buffer,
                       completion, with one ``fakeram7_256x32``
====================== ====================================================

3.1 Scanner and queue
---------------------

The scanner reads a bitmap word (cycle 0), masks the stripes already held by
descriptors or in its own stages 1 to 3 and finds the first set bit (1). The
layout stage computes the lost positions and the pattern (2), and the
descriptor is written (3). The queue selects it (4), the request builder
allocates a staging slot and registers the request word (5), and ``rq_valid``
rises (6), which is the seven-cycle start that the architecture fixes.

The bitmap SRAMs are single-port. Each update and each completion clear is a
read-modify-write that holds the port for two cycles, so two never
interleave. The set-bit counters follow every write from the old and new
values of the bit.

Requests are issued a group at a time. Class and age choose a descriptor only
at a group boundary, because a double-loss stripe that took over in mid-group
would fill staging with beats that have no accumulator entry while the ring
head waits for bursts that are never requested.

A double-loss stripe waits while its bit is set and no descriptor holds it.
Every descriptor carries a flag that follows the double-loss bit of its stripe,
whatever its class. The flag changes in the cycle of every write of that bit
while the stripe is held, so the registered count of flagged descriptors moves
in the same cycle as the double-loss set-bit counter, and a stripe is waiting
while the counter exceeds that count. A write reaches a stripe in stage 2 or 3
too, since a write in stage 1 would need the port in the cycle of the read.
The flag is loaded at admission with the stripe's double-loss bit as the last
write left it, including a write in the admission cycle itself, and it is the
class of the stripe when no such write came. A single-loss stripe in stage 2
whose double-loss bit is set in that cycle is not admitted and keeps its bit,
because it becomes a waiting stripe, and a stripe in stage 2 or 3 that is set
again in its own bitmap is admitted and marked to be rebuilt again.
Both counts show a change two cycles late, so a set of a stripe that is not
held, and a descriptor freed or dropped while its stripe keeps the bit, are
taken as waiting at once.

While a stripe waits, the scanner reads the double-loss bitmap, a single-loss
stripe found in stage 2 is not admitted and keeps its bit, and the queue starts
no single-loss group. The queue chooses a group only while a slot is free for
its first request, so that a chosen group presents that request at once and
no chosen single-loss group waits for a slot while a stripe becomes waiting.
Release 6.1 chooses a single-loss group only while the request output stage
is empty too, so that its first request is presented whatever ``rq_ready``
does (section 18.3). The hold acts from the cycle after the bitmap write.
That is the third cycle after the update is accepted, the seventh when a scan
read, a completion clear and a second scan read take the port first, and the
tenth at most under any traffic (section 3.4). It is lifted while admission is stopped
by a mismatch. Stage 2 checks the layout before it applies the hold, so a
single-loss stripe with a layout mismatch is recorded even while a double-loss
stripe waits. The hold cannot deadlock the queue. Single-loss stripes start
their groups oldest first, so at most one started single-loss descriptor has
groups left. In a full queue every other descriptor is of the double-loss
class, which is never held back, or has sent all its groups and completes, or
has sent none and can be dropped, so the waiting stripe gets a descriptor.

3.2 Staging and lanes
---------------------

Stream 0 fills banks 0 and 1 and stream 1 fills banks 2 and 3. Each bank has
16 slots of eight beats. The stream of a request follows the parity of a
running request count and the bank a running count within the stream, so both
streams and all four banks carry equal shares for odd N too. A request is sent
only when a slot of its stream is free.

Lane s reads only the banks of stream s, so the two lanes never meet on a
bank, and each bank takes one write and one read per cycle. A lane takes the
slots of its stream in allocation order, which is the ring order. A lane runs
four stages: select and bank read (L0), bank data and bank mux (L1), the
product of the beat and the survivor's coefficient (L2), and the accumulator
read, merge and write-back in one cycle (L3).

3.3 Accumulator and reconstruction
----------------------------------

Segments take entries as a ring in request order, so the entry of a segment is
its sequence number modulo ``ACC_ENTRIES``, and a lane merges only into the
window of ``ACC_ENTRIES`` segments that starts at the ring head. When both
lanes hit one entry in a cycle, both beats merge through one write port. An
entry is complete when N beats have merged.

The reconstruction lane reads the coefficient word of the head entry's pattern,
then the entry through the third read port, forms both lost beats with four
byte-wise GF(2^8) multiplies and queues them for the East port. A stripe
completes when its last beat is accepted, its bitmap bit is then cleared, and
its descriptor is freed only after that write.

3.4 Bitmap port and scan progress
---------------------------------

This section gives the rules of release 1.1, which the ECO of section 12
brings in. Both bitmap SRAMs share one address bus and one port arbiter, which serves
five requesters. After a
core reset the clear of both bitmaps holds it alone for 256 cycles. After
that each completion clear, bitmap update and ``BITMAP_CMD`` write is a
read-modify-write that holds the port for two cycles, and a scan read holds it
for one. Two turn flags keep any requester from being starved. The scan turn
is set whenever an operation takes the port and cleared when a scan read takes
it. The command turn is set when an update takes the port while a command
waits and cleared when the command takes it. A free port goes to the first of
the following that waits. Completion clears are at least 8 cycles apart,
because the last beats of two stripes are at least one group of East beats
apart.

===== ====================================================================
Order Requester
===== ====================================================================
1     scan read, with the scan turn set
2     completion clear
3     ``BITMAP_CMD`` write, with the command turn set
4     bitmap update
5     ``BITMAP_CMD`` write
6     scan read
===== ====================================================================

The scanner has a read to make while admission is allowed (run bit set, no
mismatch recorded) and either a double-loss stripe waits with a descriptor
free or droppable, or no double-loss stripe waits, a single-loss bit is set and
a descriptor is free. The flag is registered, so it follows these conditions
one cycle late.

Each read moves the scan of its bitmap to the next row, wrapping from row 255
to row 0, unless the row yielded a stripe, which keeps the scan on that row.
A set of a stripe that no descriptor holds, by an update or a ``BITMAP_CMD``
write, moves the scan of its bitmap to the row of the bit, so the stripe is found within a few cycles. In the
double-loss bitmap this holds only when no double-loss stripe was waiting
before the set, so that a set can never take the scan away from a waiting
stripe. No other update moves a scan. A move by a set takes precedence over a find,
and a find returns the scan to the row of its read, ahead of the move to the
next row that a later read makes. Release 1.0 moved the scan to the row of
every set, held stripes included, so sets behind a waiting stripe could hold
the scan away from it for as long as they came. In the single-loss bitmap a
set that moves the scan finds a stripe that can be admitted, so single-loss
work still makes progress under a stream of sets, but the order in which the
set bits of one bitmap are admitted stays free.

The bounds below follow from these rules, whatever the update traffic.

Scan read. Let the scanner have a read to make in cycle t. If the port is free
and the scan turn is set, the read takes the port in t. If an operation takes
the port in t, the scan turn is set for t + 2, when the operation's write is
done, and the read takes the port then. If an operation holds the port for its
write in t, the scan turn was set when it started and the read takes the port
in t + 1. A read therefore waits at most 2 cycles, and the reads of a scanner
that keeps a read to make are at most 3 cycles apart.

Other requesters. A completion clear waits at most for the write of the
operation in progress and one scan read, 2 cycles. An update accepted in cycle
a is held from a + 1. The port is then free, or holds the write of a clear or
a command that took it in a, because the update before it took the port in
a - 1 at the latest. The worst order is a scan read, a completion clear, a
scan read, a command with the command turn and a scan read, so the update
takes the port by a + 8 and writes in a + 9, a wait of 7 cycles. A command
waits at most for a write, a scan read, a completion clear, a scan read, one
update and a scan read, 8 cycles. ``bu_ready`` is high in every cycle after
the clear after reset in which no update is held, and the block holds one
update. With only updates and scan reads on the port, an update takes it every
3 cycles while the scanner has a read to make and every 2 cycles otherwise, so
North can rely on one update every 3 cycles. Each completion clear or command
write between two updates costs at most 3 cycles more, its two cycles and the
scan read that follows it.

Waiting stripe. Let t0 be the cycle of the bitmap write that makes a
double-loss stripe W wait, or the cycle of the completion clear or drop that
lets W go with its bit set. Let admission be allowed, W's layout have two lost
positions, a descriptor be free or droppable from t0 on, and no other
double-loss stripe wait. The scanner has a read to make from t0 + 1, its first
read takes the port by t0 + 3, and a read follows at most every 3 cycles.
Rows without a waiting stripe yield nothing, so the scan moves one row a read
and no update moves it back. The row of W is read at the latest by the 256th
read, at t0 + 3 + 3 x 255 = t0 + 768. Stage 1 finds W, stage 2 computes its
layout and stage 3 writes its descriptor at t0 + 771. The queue selects W at
t0 + 772 and its first request is presented at t0 + 774, when no double-loss
descriptor has a group left, no single-loss group is in progress, a slot of
its stream is free and ``rq_ready`` is high. Each other double-loss stripe
that the scan finds and admits first keeps the scan on its row for one more
read and delays the admission of W by at most 3 cycles, since the scan cannot
pass a row that holds a waiting stripe. Its groups then go ahead of W's, by
class and age.

An update that sets W is accepted at most 9 cycles before t0, and the last East
beat of a stripe is accepted at most 6 cycles before the completion clear that
lets it go, when no other completion clear waits. The bound at the ports is
therefore 783 cycles from the acceptance of the update, and 780 cycles from
the acceptance of the last East beat of a rebuild that lets W go with its bit
set again. When W is the only waiting stripe at its set, the set also moves
the scan to W's row. The write at t0 follows an operation on the port, so the
scan turn is set and the read of W's row takes the port at t0 + 1. W's
descriptor is written at t0 + 4 and its first request is presented at t0 + 7,
13 cycles after the update with only a completion clear and scan reads on the
port and 16 cycles at most under any traffic.

The outcomes where an update meets a scan read of the same word follow the
order on the port, because the two never share a cycle. That order is not
seen at the ports, so the interface allows either outcome for an update that
meets the admission of its stripe. A read before the
update's write sees the old word. A stripe that it finds and that the update
then clears is still admitted and rebuilt, as for a clear of a held stripe,
and a stripe that the update then sets again is admitted and marked to be
rebuilt again, as for a set of a held stripe. A read after the write sees the
new word.

4. Memories
===========

Each memory sits behind a wrapper with the macro's pins, and each has a
behavioural model of the project's own, because the shipped models are
missing or wrong.

=================== ======================= ===== ============ ===============
Use                 Macro                   Count Size (um)    Ports
=================== ======================= ===== ============ ===============
double and single   fakeram_256x64          2     16.72 x 42.0 one read or
bitmaps                                                        write
staging banks       fakeregfile_128x64      4     8.36 x 33.6  one read and
                                                               one write
coefficients        fakeram7_256x32         1     8.36 x 42.0  one read or
                                                               write
=================== ======================= ===== ============ ===============

The macros have one typical view, so sign-off derates them by 10% and every
figure that rests on them is an estimate.

5. Throughput
=============

A 16+2 stripe with two losses reads 16 x 512 = 8,192 survivor beats. At two
beats per cycle the lanes need 4,096 cycles. A stripe that starts with the
engine idle adds the 7-cycle start, the fabric latency of the workload (40
cycles), the lane and drain pipelines (about 10 cycles) and the output of its
last segment, about 4,160 cycles in all, against the requirement of 4,200. In
back-to-back operation successive stripes complete every 4,096 cycles.

Staging holds 64 slots of eight beats, 512 beats in all, or 256 cycles of
survivor data at full rate. The request and lane pipelines take part of that,
so full rate holds for a fabric latency of up to about 240 cycles (4,096
cycles between stripes at 240, 4,208 at 250). A double loss with N of 3 or less is
limited by the single East stream, which carries two beats for every N
survivor beats.

6. Timing budgets
=================

The port budgets of the specification leave the internal share of each path
given in the table below, at 1,000 ps with 30 ps of setup uncertainty.

========================== =========== ===================================
Interface                  Outside     Left inside the block
========================== =========== ===================================
survivor data (in)         400 ps      570 ps to the first register
bitmap updates (in)        500 ps      470 ps to the first register
reconstructed data (out)   450 ps      520 ps from the last register
read requests (out)        550 ps      420 ps from the last register
register port (cfg_clk)    1,800 ps    2,170 ps of the 4,000 ps period
========================== =========== ===================================

Every port is registered at the block edge, so each of these paths is one
flop, its wire to the pin and the pin's buffer.

7. Clock gating and power
=========================

Idle standard-cell power must stay within 15% of sustained-rebuild power. One
clock gate per unit sits near the clock root, enabled by a registered busy
signal, and the accumulator and queue have one more gate per entry, of at most
32 flops each, which is the leaf driver. Every gate enable includes the
synchronized reset, so a reset reaches every flop, and the handshake flops of
each port stay ungated with ready low while their unit is stopped. Gates are
``ICGx*_ASAP7_75t_L`` with the test enable on ``scan_en``, and clock buffers
are LVT.

8. Floorplan
============

The first outline is about 160 x 107 um, from about 6,000 um2 of cells and
2,880 um2 of macros at 53% utilization and an aspect ratio of 3:2. The die is
fixed at RTL freeze from the synthesized area.

========== ===================================================================
Region     Contents
========== ===================================================================
south      staging banks as two mirrored pairs, with the survivor pins under
           each pair's channel
centre     the two lanes, the accumulator between and above them
east       reconstruction lane and output buffer by the ``rc_*`` pins, with
           the coefficient SRAM on the east edge
north      the bitmap SRAMs as a mirrored pair over the scanner, the ``bu_*``
           pins above it, the issue queue and ``rq_*`` pins to its east
west       register port by the ``rp_*`` pins, clock, reset and scan pins at
           mid height
========== ===================================================================

Macros sit flush with the core edge and are never turned by 90 degrees. Rails
run on M1 and M2, straps on M5 and M6, and the top straps on M8 and M9, which
carry the block's supply pins. Signals route on M1 to M7.

9. Test
=======

Full scan uses 16 chains, balanced within 10%, stitched by placement after
global placement. ``scan_in`` and ``scan_out`` are declared in the RTL, and the
scan outputs are tied low there. The stitching drives each scan output through
an AND gate with ``test_mode`` and a port buffer, so the outputs stay low in
operation as the RTL has them. A chain that changes clock domain passes a
lockup latch, and no chain ends on the first stage of a synchronizer.

10. Size
========

The plan estimated about 33,000 logic cells and 5,500 flops at 16 entries
before buffering, and about 50,000 cells after scan, clock tree and repair.
The first synthesis of the full RTL gave the counts in the table below for the
entry counts that the specification allows, about 840 cells an entry.

============== ==================
ACC_ENTRIES    Synthesized cells
============== ==================
12             40,404
16             43,773
20             46,743
24             50,136
============== ==================

At 16 entries the routed block holds about 52,000 cells, scan, clock tree and
repair included, which is nearest the planned 50,000, so ``ACC_ENTRIES`` is
16. The block has about 8,900 flops, more than planned, because staging keeps
its slot records and allocation order in flops (about 2,500).

11. RTL freeze
==============

The RTL is frozen at 16 accumulator entries. Synthesis gives 42,487 cells
(6,080 um2) and the seven SRAMs take 2,879 um2. At 53% utilization and 3:2
this fixes the core at 159.246 x 105.840 um and the die at 161.406 x 110.160
um, with the core 1.08 um inside the die on the west and east and 2.16 um on
the south and north, so that SRAM pins flush with an edge lie on the M4
tracks. Later RTL changes need a reason from a report, a review or a failing
test.

The RTL was changed after freeze for the requirement that double-loss stripes
go first and single-loss stripes go only when none remain. A double-loss
stripe whose bit is set and which no descriptor holds now stops single-loss
admission and the start of single-loss groups (section 3.1). The change lies
in the scanner, the issue queue and the top level that connects them. A group
is chosen only with a slot free for its first request, since a chosen group
that waited for a slot could start after the stripe became waiting. Two
smaller changes came with it. The queue clocks once more after a flush,
because a flush that emptied a full queue with nothing else active kept the
free-entry choice of the full table, so that no stripe was admitted after the
run bit was set again. The busy flags of staging, the lanes, the accumulator
and the reconstruction lane take the reset like those of the other units
(section 2.1). With the flow's synthesis script the changed RTL gives 42,577
cells (6,035 um2) against 42,709 cells (6,027 um2) for the frozen RTL, so the
outline stays as frozen.

12. Release 1.1 ECO
===================

Release 1.0 is signed off and handed off, so release 1.1 changes it as a
functional ECO on its routed layout. The RTL of release 1.0 stays in ``rtl/``
and its flow is unchanged, so ``make`` still builds the 1.0 layout. The
change of the scanner (section 3.4) is ``eco/rtl.patch``, the new testbench
runs are ``eco/tb.patch``, and ``eco/design.patch`` puts the run
``scan_progress`` into the sign-off bench in place of ``both_resets`` with
seed 7, which moves to the RTL-only runs. ``make eco`` applies the patches to
a copy and builds the ECO layout in the steps below.

====== ====================================================================
Step   Action
====== ====================================================================
E1     synthesis of the patched RTL with the 1.0 script and settings
E2     comparison of the two netlists, endpoint by endpoint, as a miter:
       every register input, SRAM input and output port that is not proved
       unchanged is taken as changed
E3     the patched netlist's fan-in cone of each changed endpoint is copied
       into the routed 1.0 layout, down to register outputs, SRAM outputs,
       ports and constants, and the gates left without a load are swept.
       New flops are swapped to scan flops, joined to the nearest chain and
       clocked from a leaf of the clock tree that clocks their neighbours.
       New cells are placed and repaired with every 1.0 cell held in place
E4     incremental global route, and detailed route of the nets whose pins
       changed
E5     fill, checks, extraction and the sign-off copies of the layout
E6     GDS merge
====== ====================================================================

The patch changes ``rbe_scanner`` alone and adds two flops, the scan turn and
the command turn. The change reaches 94 endpoints, in the scanner and in the
register file, which reads ``bmc_ready``. The ECO layout keeps the 1.0 ports,
pins, outline, clock tree and the place of every 1.0 cell that it does not
remove, which ``signoff/kava_rbe_eco.toml`` holds under ``[frozen]`` against
the 1.0 final layout. The removed cells and the two new flops are its only
exceptions, listed in ``eco/frozen.toml``, which ``make eco-frozen`` writes
from the reports of step E3. The scan chains hold 523 to 525 flops. The
figures of the ECO are recorded in ``runs/eco.rst``.

13. Speed grade at 1.2 GHz
==========================

The speed grade closes release 1.1 with ``core_clk`` at 1.2 GHz (0.833 ns) on
the same outline, pins and pin order, so that the controller can place either
grade in one site. Its level is ``kava_rbe_1200``, signed off by
``signoff/kava_rbe_1200.toml`` with the functional constraints
``constraints/kava_rbe_1200_func.sdc``. ``make grade`` places and routes it
anew from the release 1.1 sources and the patches of ``grade/``, which hold
only the timing changes that the grade's timing reports call for (section
13.8). Releases 1.0 and 1.1 stay buildable and signed off beside it.

13.1 Clocks and modes
---------------------

Only the functional period of ``core_clk`` changes, to 0.833 ns. ``cfg_clk``
stays at 4.0 ns and asynchronous, and the shift and capture modes keep both
clocks at 10 ns from one tester source (section 2). The uncertainty stays at
30 ps for setup and 8 ps for hold, and the derate at 5% on cells and wires and
10% on the SRAM macros.

The port budgets of section 6 stay the same in picoseconds, because the fabric
and the top level's wires do not get faster with the block. For the same
reason the clock, reset, scan and test ports keep 400 ps in ``func``, where
40% of the new period would allow the top level only 333 ps. The max delay on
the crossing (section 2) and on each reset pin to its synchronizer becomes one
core period, 0.833 ns. The register port keeps its budget, and the test modes
keep the constraints of release 1.1.

The grade's functional constraints hold one more line, which only the flow
reads. The flow leaves ``scan_en`` free, so that shift paths get hold repair,
and would then time the enable into the configuration registers against the
0.833 ns crossing bound. Sign-off holds ``scan_en`` low in ``func`` by case
analysis and times it in shift and capture, so the flow drops that setup
check (``set_false_path -setup`` from ``scan_en`` to ``cfg_clk``, read only
where ``flow_scan_en_free`` is set). Sign-off reads no new exception.

13.2 Port budgets at 0.833 ns
-----------------------------

Each port budget counts from the reference arrival of ``core_clk``, at the
register nearest the mean arrival of the tree (KAVA-RBE Integration Notes,
section 3). The timer derates the whole tree for a port path, the launch at
the reference late and the capturing register early, and a port path therefore
loses the gap between the two even at a register on the reference. On the
release 1.1 tree at SS the reference arrives at 286.5 ps late and 245.1 ps
early, a gap of 41.4 ps. The input buffer, the logic, the wires and the setup
time share the period less the budget, the 30 ps of uncertainty and that gap,
as the table below gives for a register at the reference.

========================== ========= ================ ================
Interface                  Outside   Left at 1.000 ns Left at 0.833 ns
========================== ========= ================ ================
survivor data              400 ps    528.6 ps         361.6 ps
reconstructed data         450 ps    478.6 ps         311.6 ps
bitmap updates             500 ps    428.6 ps         261.6 ps
read requests              550 ps    378.6 ps         211.6 ps
========================== ========= ================ ================

The ``rq_ready`` input, for example, reaches ``u_issue_queue.out_data`` in
259.5 ps through six cells and needs 278.6 ps with the register's setup time.
The register is clocked at 242.9 ps early, 43.6 ps before the reference's late
arrival, which leaves a slack at 0.833 ns of
833 - 550 - 30 - 43.6 - 278.6 = -69.2 ps. An output adds the same terms the
other way round, the launching register late and the reference early, and the
timer gives back the part of the tree that the two share. The ``sv0_tready``
output launches at 280.6 ps, reaches its pin 171.9 ps later through two cells
and shares 17.1 ps of tree with the reference, and it keeps
833 - 400 - 30 + 245.1 + 17.1 - 280.6 - 171.9 = +212.7 ps.

The reset pins are bounded by the 0.833 ns max delay, which counts no clock
latency at the capture, while their 400 ps count from the reference arrival,
287.7 ps late. The ``core_rst_n`` path reaches ``u_core_reset.stage`` in
160.2 ps through four buffers, three of them from hold repair, and needs
181.4 ps with the flop's setup time. That gives a slack of
833 - 400 - 287.7 - 181.4 = -36.1 ps, against +130.9 ps at 1.0 ns. The figures
of sections 13.2 to 13.4 come from the release 1.1 layout of run release_1_1,
timed by ``make paths`` at SS in ``func`` at 1.0 ns (run paths_1_1) and with
``core_clk`` at 0.833 ns (run paths_1_1_833).

13.3 Internal paths and hold
----------------------------

A path between registers loses the 30 ps of uncertainty and the part of the
tree that its two registers do not share. The accumulator's one-cycle loop
(section 3.3), worst from the ``full`` flag of one entry to that of another,
takes 640.1 ps from the clock pin through ten cells, with 19.0 ps of unshared
tree and 37.7 ps of setup. It keeps
833 - 30 - 19.0 - 37.7 - 640.1 = +106.2 ps. The one-cycle loops therefore stay
as they are. The bank mux into the lanes starts at a staging bank's read clock
with 239.8 ps of clock-to-output, the macro derate included, and passes two
cells, 364.7 ps in all. With 53.2 ps of unshared tree and 20.9 ps of setup it
keeps 833 - 30 - 53.2 - 20.9 - 364.7 = +364.2 ps and needs no change of
structure.

The period does not enter the hold check, which compares the launch and the
capture of one edge, and the release 1.1 layout keeps +8.3 ps at FF (run
release_1_1) at either period. Because cells of a lower threshold shorten the
fast paths as well, the grade's hold repair margin is set from the extracted
result of its first routed layout.

13.4 Paths to improve
---------------------

A path with less than 166.7 ps of slack at 1.0 ns fails at 0.833 ns unless it
gains the difference. The list is taken from the release 1.1 layout, because
its scanner change moved the scanner's paths. The table below gives the worst
path of each class below +200 ps, with its depth in cells after the launching
register or port.

=============================================== ===== ========== ==========
Path                                            Cells 1.000 ns   0.833 ns
=============================================== ===== ========== ==========
``u_scanner.w_row`` to ``row_pointer``          17    +56.1 ps   -110.9 ps
``u_regfile.halted`` to ``access_rdata``        12    +89.8 ps   -77.2 ps
``rq_ready`` to ``u_issue_queue.out_data``      6     +97.8 ps   -69.2 ps
``g_stream[0].next_slot`` to ``in_window``      13    +110.4 ps  -56.6 ps
``u_recon.coef_word`` to ``pair_lost1``         11    +126.0 ps  -41.0 ps
``core_rst_n`` to ``u_core_reset.stage``        4     +130.9 ps  -36.1 ps
lane 1 ``l1_coef`` to ``m_q``                   13    +135.9 ps  -31.1 ps
``rc_tready`` to ``u_recon.pair_count``         8     +142.1 ps  -24.9 ps
``bu_valid`` to ``u_scanner.bu_word``           6     +150.3 ps  -16.7 ps
``sv1_tvalid`` to ``g_stream[1].in_tag``        8     +153.4 ps  -13.6 ps
lane 0 ``l1_coef`` to ``m_q``                   9     +166.8 ps  -0.2 ps
``sv0_tvalid`` to ``g_stream[0].in_tag``        8     +167.8 ps  +0.8 ps
lane ``m_entry`` to accumulator ``q_low``       11    +195.1 ps  +28.1 ps
=============================================== ===== ========== ==========

Sign-off of run release_1_1 gave +59.8 ps on the scan move, 3.7 ps above the
first row. The worst output, ``rq_data``, keeps +34.3 ps at 0.833 ns. The
remedies are taken in the order below, because the outline is fixed:

1. restructuring of the port paths, so that a ready or valid input passes
   one or two cells before a register, with the next state prepared ahead
2. precompute of the slot pointer's compare and of the scan move's
   descriptor compare one cycle early, where the ports behave the same
3. threshold swaps on the paths left, which keep each footprint, up to a
   planned SLVT share of 15%, about half the limit of 28%
4. upsizing, last

Seven of the 11 cells from the lanes into the accumulator are buffers, so
placement and buffering decide that path rather than threshold swaps. A first
placement of the unchanged release 1.1 RTL, synthesized at 0.833 ns, read
+19.4 ps of setup slack in the flow's timer with 46,014 cells and 5.0% SLVT.
Its clocks were ideal and leave out the clock terms of section 13.2.

Synthesis and placement at 0.833 ns closed every path of the table above
without a change of the RTL, since the layout was built anew for the period
rather than sized for 1.0 ns. The grade's sign-off (run grade_record) gave
+15.4 ps of setup slack, on ``rq_ready`` into the issue queue's spare flag,
with the two reset inputs at +20.3 and +21.3 ps, and ``make paths`` on its
layout gives the classes below at SS in ``func``.

=============================================== ===== ==========
Path                                            Cells Slack
=============================================== ===== ==========
``rq_ready`` to ``u_issue_queue.spare_valid``   7     +19.6 ps
``bu_valid`` to ``u_scanner.bu_word``           6     +26.1 ps
``rc_tready`` to ``u_recon.rc_tdata``           7     +37.3 ps
``g_stream[0].next_slot`` to ``in_window``      14    +75.8 ps
``u_scanner.w_row`` to ``row_pointer``          16    +84.5 ps
``sv1_tvalid`` to ``g_stream[1].in_tag``        7     +80.2 ps
lane ``m_entry`` to accumulator ``full``        11    +102.5 ps
accumulator loop                                9     +132.1 ps
staging banks to lane 0                         2     +372.2 ps
=============================================== ===== ==========

``make paths`` reads port slacks about 4 ps above sign-off here, as section
8 of the worst-paths record explains for the two timers.

13.5 Cycle counts
-----------------

The grade keeps every count in cycles of release 1.1. A bitmap read still
reaches the first request in 7 cycles (section 3.1), and a change inside that
chain, which holds the scan move, the completion clear and the ``rq_ready``
stage, is restructuring or precompute only and keeps the count. A lost cycle
there would still meet every bound, because the first request after a
double-loss set on an idle block comes 9 cycles after the update (section 3.4)
against the 11 of the double-first run, and the stripe figure would move by
one cycle only. ``make grade-waits`` therefore runs the locked bench on the
release 1.1 RTL and on the grade's RTL, both clocked at 0.833 ns, and fails on
any difference in a wait or figure that the runs print, unless a row of the
design review accepts it. A change that moves a port's behaviour by a cycle
must still pass the locked bench, and a change of the microarchitecture is
reviewed before it is built.

The bench's fabric answers in 40 cycles, while a fabric of 40 ns takes 48
cycles at 1.2 GHz. The grade's stripe goal is therefore at most 4,192 cycles
on the bench, 8 below the requirement of 4,200. Release 1.1 prints 4,154 (run
eco_bench), and the grade prints the same at 0.833 ns (run grade_record).
Staging covers a fabric latency of about 240 cycles at full rate (section 5),
far above 48, and the rate stays at 2.0 beats per cycle.

The update flood with commands of ``scan_progress`` allows 3 cycles of
update delay for each ``BITMAP_CMD`` that it counts. It counted a command
when its register access had ended while the command stream ran to the
flood's end, so at 0.833 ns the last command of the flood was left out and
the run failed on the release 1.1 RTL as on the grade's. The testbench now
stops the command stream one longest access before the flood's end, so it
counts exactly the commands that took the port (design review, section 5.1).
The bitmap port keeps the rule of section 3.4 at both periods, and the run
passes on both.

13.6 Power, drop and area
-------------------------

Sustained power rises with the clock, by about 20% in its dynamic part. The
macro power that sign-off uses for the static drop is scaled with the access
rate to 2.4 mW for each ``fakeram_256x64``, 2.16 mW for each
``fakeregfile_128x64`` and 1.44 mW for the ``fakeram7_256x32``, 14.88 mW in
all against 12.4 mW at 1.0 GHz. On the same grid every current rises by 20%,
so the static drop of 2.03% should become about 2.4%. Because clock gating is
unchanged and the idle and sustained windows scale alike, the idle ratio
should stay near 8% (1.128 of 14.115 mW in run release_1_1) unless leakage
grows by much.

Utilization is the synthesized cell and SRAM area over the core, 53% within
one point. At 53% the core holds 8,933 um2, of which the macros take
2,879 um2, which leaves about 6,050 um2 for standard cells. Each 1% more cell
area adds about 0.36 points. Release 1.1 starts at 53.2%, and the grade can
grow its cell area by about 2% before the floorplan check fails. The table
below gives the limits, release 1.1 (run release_1_1, at SS and at TT for
power) and the grade (run grade_record and the own checks on its layout).

=================== ========= ========== ============ ======================
Figure              Limit     Release    Grade        Check
                              1.1
=================== ========= ========== ============ ======================
core_clk insertion  350 ps    291.0 ps   288.1 ps     own clock-tree check
core_clk skew       80 ps     46.3 ps    47.4 ps      own clock-tree check
SLVT share          28%       1.9%       4.4%         own SLVT check
utilization         52 to 54% 53.2%      53.4%        own floorplan check
static IR drop      3%        2.03%      2.43%        sign-off drop analysis
idle ratio          15%       8.0%       8.7%         own idle power check
=================== ========= ========== ============ ======================

The SLVT share stays far below the planned 15%, because no threshold swap was
needed.

13.7 Top level
--------------

For the top level the grade is release 1.1 with a faster clock. The outline
(die 161.406 x 110.160 um), the pin places and the pin order are the same, and
sign-off's frozen check holds them to the release 1.1 layout. The protocol,
the registers and the throughput in cycles are the same, with the same waits
and bounds. The grade differs in its functional ``core_clk`` of 0.833 ns, in
its timing models, which come from its own layout with new port timing and
insertion delay, and in its power, about 20% higher in the dynamic part.

13.8 RTL changes of the grade
-----------------------------

The grade has no RTL change. Its first placement met the period within the
5% that the plan set before routing, and its sign-off met setup and hold in
every mode at every corner with the release 1.1 RTL as it stands, so no
report of the grade's timing called for restructuring or precompute.
``grade/`` therefore holds no RTL patch, the grade's RTL is that of release
1.1, and ``make grade-waits`` finds every printed line of the two equal. A
later RTL change of the grade must cite the timing report that calls for it,
and one that alters the microarchitecture or a port's behaviour in cycles is
reviewed first.

14. Release 3.0 spare-cell base
===============================

Release 3.0 is release 1.1 with spare cells in its base layers, so that a
later functional fix can be made in the metal and via layers alone. Its level
is ``kava_rbe_spare``, signed off by ``signoff/kava_rbe_spare.toml``, and its
RTL, testbench, netlist and constraints are those of release 1.1. ``make
spare`` builds it as an ECO on the routed and filled release 1.1 layout, in
the stages below, each of which saves a database. Every release 1.1 cell
keeps its place and footprint, so the outline, pins and pin order are those
of release 1.1 and the top level places either release in one site.
Releases 1.0, 1.1 and 2.0 still build from the same sources. The 1.2 GHz
grade gets no spares.

====== ====================================================================
Step   Action
====== ====================================================================
S1     regions and groups from the release 1.1 placement, spares placed in
       free rows, ties, clocks and scan connected, then ``dont_touch``, and
       incremental global route of the changed nets
S2     detailed route of the changed nets
S3     extraction and LVT swaps for the ECO margin, with hold at FF checked
       again
S4     refill, checks, extraction, spare table and the sign-off copies of
       the layout
S5     GDS merge
====== ====================================================================

14.1 Spare group
----------------

Each group holds the 13 spares and 2 ties of the table below, all RVT, in
1.94 um2. The gates are x1 sizes, because the smaller sizes are slower than
the logic they would patch.

============ ===== =========================== ==============
Cell         Count Inputs tied to              Role name
============ ===== =========================== ==============
INVx2        2     low                         ``inv0``, ``inv1``
NAND2x1      2     high                        ``nand0``, ``nand1``
NOR2x1       2     low                         ``nor0``, ``nor1``
AOI22x1      1     high                        ``aoi``
OAI22x1      1     low                         ``oai``
XOR2x1       1     low                         ``xor``
AO21x1       1     high                        ``ao``
BUFx4        1     low                         ``buf``
SDFHx1       2     ``D`` low, see 14.4         ``flop0``, ``flop1``
TIELOx1      1     (drives the low ties)       ``tielo``
TIEHIx1      1     (drives the high ties)      ``tiehi``
============ ===== =========================== ==============

Every cell of group GG is named ``spare_GG_<role>``. Each group has one net
from its ``TIELOx1`` and one from its ``TIEHIx1``, so a fix cuts a tie in
metal and never needs a new tie cell. Spare outputs are left open.

14.2 Regions, grid and reach
----------------------------

Late fixes are likeliest in the control logic, and the wide datapaths are
too regular for a fix in metal. The control flops are the registers of the
register port, scanner, issue queue, staging and reconstruction lane and of
the two reset synchronizers, outside register arrays of 64 bits or more,
which hold data rather than state. The release 1.1 layout has 1,463 of them.
The regions are found by query on that placement:

* Each 12 um tile of the core that holds a control flop is a control region.
  Its group is placed at the mean place of those flops.
* The core is also cut into 5 x 3 tiles of 31.8 x 35.3 um. Each such tile
  with 64 or more other flops is a datapath region, with a group at the
  mean place of those flops.

A spare is within reach of a cell at 16 um of Manhattan distance between
their centres. On a 12 um grid the centre of a tile is at most 12 um from
any point of it, and the group's cells lie within about 2 um of their
target, so 16 um covers the tile with a small overlap into the next. The
reach keeps a fix to about 20 um of routing, which costs one spare gate 55
to 95 ps at SS (design review, section 6). Every control flop must have a
spare of each of the nine types within reach.

The release 1.1 placement gives 57 control regions and 14 datapath regions,
so the base has 71 groups, 923 spares and 142 ties. That is more than the
plan's estimate of about 50 groups, because control flops of the staging
unit spread over the west third of the core. The spares and ties add 1,065
cells, 2.1% of the 50,603 cells of the base, and 137.7 um2, or 0.82 points
of utilization on top of the starting 53.2% of release 1.1.

14.3 Placement
--------------

Spares are placed only on sites that filler cells held in release 1.1,
nearest first to the group's target and inside its region, and never within
3 um of a macro or of a signal pin. Where a macro's keep-out fills a tile,
the region grows by 2 um on each side, up to three times, and the grown box
is the group's region. Only the filler cells under a spare are taken out,
and the gaps beside the spares are filled again afterwards. No release 1.1
cell moves, and ``check_placement`` runs on the result.

14.4 Spare flops
----------------

Each spare flop takes a clock leaf chosen by domain and enable rather than by
distance. A leaf is allowed if it is driven through clock buffers from a
clock port (the free clock) or from a unit gate (``*.u_unit_gate.u_icg``),
never from an entry gate of the accumulator or the issue queue, and if it
has room for the flop within 32 sinks. The first flop of a group goes on a
free leaf of the group's domain, and the second on a leaf behind the unit
gate of the unit whose control flops are most numerous in the region. Each
takes the nearest such leaf that reaches within 8 um of it, measured to the
leaf's nearest flop, and only where none does, the next choice (another unit
gate, then the free clock), because a long stub breaks the clock slew limit
at the flop. The longest stub of the base is 12.3 um, on a datapath group
beside the reconstruction lane. Of the 142 spare flops, 44 are on free
``core_clk`` leaves, 4 on ``cfg_clk`` leaves and 94 behind unit gates.

The handshake flop of each port (``u_regport.armed`` on ``cfg_clk``,
``ready_q`` of both staging streams, ``u_recon.rc_tvalid``,
``u_issue_queue.out_valid`` and ``u_scanner.bu_ready``) lends its leaf to
the first flop of the group nearest it. The group nearest ``armed`` puts both
flops on its ``cfg_clk`` leaf, because the fix of section 14.8 needs two
``cfg_clk`` flops.

``D`` is tied low and ``SE`` joins the ``scan_en`` net of the chain flop
that follows. Each spare flop enters a chain just ahead of a flop on its own
leaf, so that the shift paths into and out of it keep that leaf's skew, and
the chain with the fewest spare flops is taken first. The chains then hold
527 to 537 flops. A flop taken by a fix stays scanned, and its ``D`` is
moved from the tie to the fix's logic.

14.5 ECO margin
---------------

Every control endpoint within reach of a group keeps at least 100 ps of setup
slack at SS with OCV and uncertainty in the base. Where a path keeps less,
the RVT cells of its worst path are swapped to their LVT twins, which have the
same footprint and pins, so no wire changes. The flow swaps up to 110 ps in
its own extraction, since that reads close to, but not exactly as,
sign-off's. A swap also quickens the short paths through its cell, so hold
at FF is checked again after the swaps, in every mode, and a swap whose
flop then falls below the flow's hold margin of 10 ps goes back to RVT.
Flops keep their threshold, because a faster clock-to-output takes hold
margin from the scan path behind each of them. In the base, 107 control
endpoints read less than 110 ps in the flow's extraction, and 220 gates on
their paths were swapped, most of them on the scanner's scan move and
``row_pointer``, the staging window check, the register file's read data
and the issue queue's select.

14.6 Spare table
----------------

The flow writes ``spare_table.txt`` beside the layout, and ``make views``
hands it off. It has one line for each group (region, box, target, the worst
setup slack at SS and hold slack at FF of the control endpoints within reach
of its spares, and their number), one for each cell (instance, cell, place)
and one for each spare flop (leaf, domain, enable, chain and position). Places
are in um. The slacks come from the flow's own extraction.

14.7 What the base freezes
--------------------------

Sign-off holds the base to the release 1.1 final layout under ``[frozen]``:
ports, pin shapes, pin order, outline, the place of every cell and the clock
tree. The listed exceptions are the spare groups with their ties, the chain
flops whose scan input now comes from a spare flop, and the cells swapped to
LVT, which ``make spare-frozen`` writes to ``spare/frozen.toml`` from the
base's own reports. No release 1.1 cell may move or be removed, and filler
cells are not counted.

14.8 Metal-only fixes
---------------------

A fix on this base is made in the metal and via layers alone, as release 3.1
and later (level ``kava_rbe_metal``). The base's cells, places and fill are
frozen against release 3.0, only the changed nets are routed again, and
every other wire is held. A fix may use only spares within reach of the
logic that it changes and only where the spare table's slack covers its
cost, and it clears ``dont_touch`` on the spares that it takes. It may not
add a macro, a clock gate, a synchronizer or any cell, change a cell's
footprint or threshold, or move a clock pin to another leaf. A fix that
needs more goes to a full-layer ECO, as release 1.1 did.

14.9 Release 3.1 on this base
-----------------------------

The first metal-only fix is the register port's ``armed`` flag (KAVA-RBE
Interface Specification, section 8.2). In a configuration reset releases
1.1 and 3.0 load the flag with ``~rp_req | (armed & ~cfg_up)``. At power-up
``cfg_up`` and ``armed`` are both unknown, so with ``rp_req`` held high
through the reset the flag stays unknown and the request held through the
reset may be taken as new. No known signal marks the first cycle of a reset
from power-up, so release 3.1 states the rule in terms of the request
alone. Two ``cfg_clk`` flops without reset hold ``rp_req`` of the cycle
before (``req_last``) and the complement of the cycle before that
(``req_low_prior``), and in reset the flag is loaded with
``~rp_req | (armed & ~(req_last & ~req_low_prior))``. A request high at
three successive edges of the synchronized reset is then never armed, and
one raised in the last two cycles of the reset is taken once it ends. Both
flops are known two cycles after the clock starts, before the synchronized
reset reaches the flag. The second flop is written as a request-low flag
because the spare ``flop1`` takes ``flop0``'s QN, so the routed netlist and
the RTL pair register for register.

The fix is built on group 28, whose 15 cells lie within 8.6 um of
``u_regport.armed``, and whose two flops are on the flag's own leaf,
``clknet_leaf_4_cfg_clk``. ``make metal`` finds every object by query on
the final release 3.0 database, clears ``dont_touch`` on the seven spares
that it takes, cuts their ties, makes the connections below, takes the old
next-state net off the flag and routes the changed nets, with every other
wire held. The nets that it uses are the buffered request ``net3113``, the
synchronized reset ``_08267_`` (``u_cfg_reset.held`` QN), the inverted
reset ``_18414_`` (an inverter of ``_08267_``, equal to ``~cfg_rst``), the
accept term ``_15447_`` and the flag's QN ``_08055_``. The table below
lists the connections. Every other pin of the group keeps its tie, and
``oai`` A2 stays on ``spare_28_lo``.

================= ===== ===================== ==================================
Spare             Pin   Tie cut               New net
================= ===== ===================== ==================================
``flop0``         D     ``spare_28_lo``       buffered ``rp_req``
``flop1``         D     ``spare_28_lo``       ``flop0`` QN
``inv0``          A     ``spare_28_lo``       ``flop1`` QN
``nor0``          A, B  ``spare_28_lo``       ``flop0`` QN, ``inv0`` Y
``aoi``           A1    ``spare_28_hi``       synchronized reset
``aoi``           A2    ``spare_28_hi``       ``nor0`` Y
``aoi``           B1    ``spare_28_hi``       inverted reset
``aoi``           B2    ``spare_28_hi``       ``accept``
``inv1``          A     ``spare_28_lo``       ``aoi`` Y
``oai``           A1    ``spare_28_lo``       buffered ``rp_req``
``oai``           B1    ``spare_28_lo``       ``armed`` QN
``oai``           B2    ``spare_28_lo``       ``inv1`` Y
``armed``         D     ``_45090_``           ``oai`` Y
================= ===== ===================== ==================================

The old next-state inverter ``_79019_`` keeps its input and is left without
an output net, and ``_45090_`` is removed. Fourteen nets are routed again.
Five are new (``fix_seen1_n``, ``fix_seen_both``, ``fix_hold_n``,
``fix_clear`` and ``fix_armed_next``). The chain nets of the two spare
flops' QN pins and the request, synchronized reset, inverted reset, accept
and ``armed`` QN nets gain loads, and the group's two ties lose them. No cell is added, removed, moved, resized or
swapped. The two flops stay where the base stitched them in chain 0, ahead
of ``u_regport.held_wdata[26]`` and ``[12]``, so the chains keep their
lengths.

The table below gives the worst slack at each new endpoint in the routed
layout, from the flow's own extraction (``make metal``, stage
``metal_final``). The paths run on ``cfg_clk`` at 4 ns, so setup has about
1.8 ns to spare, and hold at FF keeps at least 18.5 ps.

======================== ============ ============ ========== ==========
Endpoint                 Setup at SS  Setup at FF  Hold at SS Hold at FF
======================== ============ ============ ========== ==========
``u_regport.armed``      +1,761.5 ps  +1,978.4 ps  +72.3 ps   +27.3 ps
``spare_28_flop0``       +1,972.9 ps  +2,075.0 ps  +43.5 ps   +18.5 ps
``spare_28_flop1``       +3,816.3 ps  +3,896.7 ps  +89.3 ps   +36.8 ps
======================== ============ ============ ========== ==========

15. Release 4.0 compact derivative
==================================

Release 4.0 is the function of release 3.1 placed and routed anew, with all
layers, on a smaller outline, for a controller floorplan with less room per
fabric half. Its level is ``kava_rbe_compact``, signed off by
``signoff/kava_rbe_compact.toml`` under its own locked limits, which are
those of release 1.0 with the die at 15,600 um2 or less. Its sources are
the release 3.1 patched copy (the release 1.0 RTL with the release 1.1 and
3.1 patches) and its bench is the release 3.1 bench; no RTL changed. The
clock (1.0 GHz), the modes and constraint files, the port budgets, the port
names, pin sides and pin order, and every target of releases 1.0 to 3.1 but
the outline hold. ``make compact`` builds it by the release 1.0 stages with
the settings of ``flow/compact_settings.mk``, then adds the spare groups of
release 3.0 by the spare stages (section 14). Releases 1.0 to 3.1 build
unchanged beside it. The 1.2 GHz grade is not rebuilt on this outline.

============================= ==================== ====================
Figure                        Releases 1.0 to 3.1  Release 4.0
============================= ==================== ====================
starting utilization target   53%                  65%
core (um)                     159.246 x 105.840    145.044 x 95.040
die (um)                      161.406 x 110.160    147.204 x 99.360
die area (um2)                17,781               14,626 (-17.7%)
============================= ==================== ====================

The starting utilization is this level's own target, chosen by the trial of
section 15.3 and held within one point by the floorplan check. Releases 1.0
to 3.1 keep the 53% of the requirements.

15.1 Outline
------------

The starting utilization follows the release 1.0 definition: synthesized
cell area plus SRAM area, over the core. The release 3.1 sources synthesize
by the release 1.0 script to 42,397 cells and 8,384 flops, 6,079.9 um2 of
cells, beside 2,879.2 um2 of SRAMs: 8,959.1 um2 in all, or 13,783 um2 of
core at 65%. The core height is a whole number of 2.16 um periods, the
common period of the rows (0.27 um) and the M4 tracks (0.048 um), so that an
SRAM flush with the south or north edge has its pins on track. At 3:2 the
height would be 95.86 um, or 44.4 periods; 44 periods give 95.040 um, and
the width follows from the area, 145.044 um on the site grid. With release
1.0's margins (1.08 um west and east, 2.16 um south and north) the die is
147.204 x 99.360 um, 14,626 um2, 974 um2 under the limit. The core aspect is
1.526.

15.2 Density budget
-------------------

Release 1.1 grew 23.5% from synthesized cells to routed cells (scan, clock
tree, repair and ties), and release 3.0 added 137.7 um2 of spares. On 6,080
um2 that predicts about 7,650 um2 of standard cells. The SRAM keep-outs
(2.0 um west and east and 1.08 um south and north of each macro) take about
1,100 um2 of rows, so the core's 13,785 um2 leave about 9,800 um2 of rows,
and the cells were to fill about 78% of them, against 58.8% in release 3.0,
the densest layout routed before.

The routed layout (run compact_3) holds 7,294.9 um2 of cells (20.0% over
synthesis, repair included), 139.6 um2 of spares and ties and 83.1 um2 of
well taps: 7,517.6 um2 in 9,799.3 um2 of rows, or 76.7%. The rows under the
SRAMs and their keep-outs are 1,106.5 um2. Global placement runs at the
target density of release 1.0 (0.62); the accumulator region needs no
density of its own, since the trial's global route ended with no overflow
and its fullest area at 92% of what detailed routing can fill, in the bitmap
channel rather than over the accumulator.

15.3 Outline trial
------------------

Before the outline was fixed, the netlist was placed on the 62% and 65%
outlines side by side, each in its own build folder, through clock tree,
repair and global route, with scan flops, clock gates, OCV and uncertainty
in, and with two floorplans on each (run compact_trial): A, the macro shares
of release 1.0, and B, the floorplan of section 15.4.

=========== ================= ======== ================ ===========
Trial       Die (um2)         Overflow Fullest area     Setup at SS
=========== ================= ======== ================ ===========
A, 62%      15,311            1        102%             +68.3 ps
A, 65%      14,626            0        101%             +22.1 ps
B, 62%      15,311            0        91%              +37.9 ps
B, 65%      14,626            0        92%              +86.3 ps
=========== ================= ======== ================ ===========

With floorplan A the strip between the bitmap pair and the staging banks,
about 19 um at 65% against 30 um in release 1.0, is the hot spot, where the
scanner, the issue queue and the register port meet the lanes. Floorplan B on
the 65% outline is the densest candidate whose global route ends with no
overflow and whose setup at SS lies within 5% of the period, so it was
taken.

15.4 Floorplan
--------------

The regions follow the data flow and lie on the same sides as in release
1.0. SRAMs sit flush with the core edge and are never turned by 90 degrees.

============ ====================================== ===============================
Region       Contents                               Reason
============ ====================================== ===============================
south        staging banks as two mirrored pairs,   survivor beats enter on the
             centred at 0.25 and 0.62 of the core   south edge and are staged
             width, 20 um channels, ``sv0_*`` and   beside their pins; each
             ``sv1_*`` under the channels           channel holds its stream's
                                                    skid buffer and read registers
centre       the two lanes in the channels, the     the bank-to-lane paths and the
             accumulator over the east pair and the accumulator loop are the
             gap between the pairs, with no macro   critical paths and the
             above it up to the north edge          congestion hot spot
north        bitmap pair at 0.22 of the core width, the scanner reads both bitmaps;
             flush with the north edge, over the    placed in x clear of the
             west pair, ``bu_*`` in their channel;  accumulator region
             issue queue and ``rq_*`` to the east
east         reconstruction lane and output buffer  the lane reads the coefficient
             by ``rc_*``, coefficient SRAM on the   SRAM and drives ``rc_*``
             east edge at 0.62 of the height, pins
             facing west
west         register port by ``rp_*``; clocks,     as release 1.0
             resets and scan at mid height
============ ====================================== ===============================

The trial placed the bitmap pair at 0.19 of the core width. The layout
takes 0.22, which leaves an 11 um strip between the ``rp_*`` pins and the
pair instead of 6.6 um: at 0.19 the register-port flops in that strip had
no spare flop within reach (run compact_2). The outline did not change,
and the global route at 0.22 also ended with no overflow and its fullest
area at 92% (run compact_3).

The SRAM places (um from the die's lower left corner) are:

=================================== ====== ================ ================
SRAM                                Orient Lower left       Upper right
=================================== ====== ================ ================
``u_staging.g_stream[0].u_bank0``   MY     18.954, 2.160    27.314, 35.760
``u_staging.g_stream[0].u_bank1``   R0     47.358, 2.160    55.718, 35.760
``u_staging.g_stream[1].u_bank0``   MY     72.630, 2.160    80.990, 35.760
``u_staging.g_stream[1].u_bank1``   R0     101.034, 2.160   109.394, 35.760
``u_scanner.u_double_map``          MY     10.260, 55.200   26.980, 97.200
``u_scanner.u_single_map``          R0     38.988, 55.200   55.708, 97.200
``u_recon.u_coef_ram``              R0     137.764, 40.080  146.124, 82.080
=================================== ====== ================ ================

15.5 Pins
---------

The pins keep the names, sides and order of release 1.1. Each is a 0.024 x
0.084 um shape on M4 (west and east) or M5 (south and north), on alternate
tracks at a pitch of 0.096 um, as in release 1.1; the longest group, the 95
pins of ``rc_*``, takes 9.0 um of the 99.36 um east edge. The groups'
regions are derived from the SRAM places as in release 1.0, and the
integration notes (section 1.5) give each group's span and the origin of a
mirrored instance. The sign-off's frozen check holds the ports and the pin
order to release 3.1, and ``make views-compare`` compares the pins of the
4.0 LEF with those of release 1.1 by name, direction, edge, order and
layer.

15.6 Power grid and drop
------------------------

The grid is that of release 1.1 (rails on M1 and M2, a mesh on M5 and M6
at 5.4 um, M5 straps over each SRAM's M4 supply pins) with the top straps
on M7, M8 and M9 at 10.8 um, half release 1.1's 21.6 um. Neither pitch is
sparser than release 1.1's. The drop is judged at sign-off's power basis,
the sustained-rebuild workload with the SRAMs' own views (54.8 mW at TT,
42.4 mW of it in the SRAMs), and must stay within the block's share of
2.03% of the 0.70 V rail, so that the top level keeps its 0.97%.

The pitch was derived by sign-off's drop analysis on the routed layout. At
21.6 um the drop read 2.18% (15.3 mV) at the staging bank
``u_staging.g_stream[1].u_bank0`` (run compact_1): the south band holds the
four banks and the densest logic, and the smaller die gives each bank fewer
straps. Halving the top pitch doubles the straps over every bank and the
block's M9 supply shapes (39 on VDD and 42 on VSS, against 21 each), and
the drop fell to 1.09% (7.6 mV, VDD) and 0.99% (VSS) (run compact_2). The
final layout reads 1.10% (7.7 mV) on VDD and 0.97% on VSS (run compact_3),
leaving the top level 1.90%. M8 and M9 carry no signals, and the M7 straps,
a VDD and a VSS strap of 0.544 um in each 10.8 um, take about 11% of M7's
tracks; M7 carried 5% of the signal wire in run compact_1.

15.7 Clock, test and spares
---------------------------

The clock tree has the structure of release 1.0 (root gates per unit, entry
gates of the accumulator and queue, LVT buffers). The own clock-tree check
read ``core_clk`` at 282.8 ps of insertion and 45.5 ps of skew at SS, and
``cfg_clk`` at 253.9 ps and 16.5 ps, alike in every mode (limits 350 and
80 ps); the idle ratio is 8.8% (limit 15%) (run compact_3). Full scan uses
16 chains of 531 to 536 flops, within 1%, shifted at 100 MHz.

The spare groups are those of release 3.0 (section 14): the same group, 12
um control tiles and datapath tiles of about 35 um, a reach of 16 um, spare
flops on a leaf of their own clock and enable, stitched into the chains. On
the denser rows a tile whose free sites are taken grows by 2 um a side up to
seven times rather than three (``COMPACT_SPARE_GROW_STEPS``), and the spare
check holds every control flop to the reach. The layout has 60 control and
12 datapath groups: 936 spares and 144 ties, 1,080 cells and 139.6 um2, or
1.01 points of utilization on top of the starting 65%. Of the 144 spare
flops, 43 are on free ``core_clk`` leaves, 3 on free ``cfg_clk`` leaves
(the group nearest ``u_regport.armed`` has both its flops on one) and 98
behind unit gates; the longest clock stub is 7.9 um.

The ECO margin of section 14.5 holds: every control endpoint within reach
of a group keeps 100 ps of setup at SS. With repair aiming at zero, one
port path from ``rq_ready`` into ``u_issue_queue.busy_q`` kept 99.2 ps
through gates that were SLVT already, so no swap could help; repair in
placement and global routing therefore aims 110 ps above zero on this
level (``SETUP_SLACK_MARGIN``), which cost 45 um2 of cells (run
compact_spares_2). In the layout the 1,465 control endpoints within reach
keep at least 135.7 ps in the flow's extraction, and no swap was needed
(run compact_3).

15.8 Results
------------

Sign-off and the own checks on the layout of run compact_3 (final DEF
4386dc60), which run release_4_0 rebuilt byte for byte from a fresh clone:

=============================== ===================== ============================
Target                          Limit                 Release 4.0
=============================== ===================== ============================
setup at SS, every mode         1.0 GHz, 5% OCV,      +137.0 ps (``rq_ready`` to
                                30 ps uncertainty     ``u_issue_queue.spare_data``)
hold at FF, every mode          8 ps uncertainty      +5.4 ps (``sv0_tuser[2]``)
port-register skew              50 ps core, 200 ps    10.4 ps core, 0.9 ps cfg
                                cfg (func)
clock insertion and skew        350 ps, 80 ps         282.8 and 45.5 ps at SS
idle power                      15% of sustained      8.8%
SLVT share                      28% of cells          3.0%
static drop                     3%; share 2.03%       1.10%
die area                        15,600 um2            14,626 um2
starting utilization            65% within one point  65.0%, spares 1.01 points
scan                            16 chains within 10%  531 to 536 flops
spares                          release 3.0 rules     72 groups, check passes,
                                                      3 of 3 faults caught
=============================== ===================== ============================

Sign-off gave SIGNOFF PASS with 30 checks, the record included. The 16 own
checks, the armed-flag power-up run on the routed netlist, the view check
(19 of 19) and the pin compare against release 1.1 passed.

16. Release 5.0 power recovery
==============================

Release 5.0 is release 4.0 with less standard-cell power, for a card that
spends most of its life with no failed drive. It is placed and routed anew,
with all layers, on the outline and pins of release 4.0, and its ports
behave as those of release 4.0 in every cycle. Its level is
``kava_rbe_low_power``, signed off by ``signoff/kava_rbe_low_power.toml``
under its own locked limits, which are those of release 4.0 with the die at
14,630 um2 or less. Its sources are the release 3.1 patched copy with the
patch of ``power/``, which changes clock-gate and register load enables
only; its bench is the release 3.1 bench. The clock, modes, constraint
files, port budgets, grid (mesh 5.4 um, top straps 10.8 um), macro places,
densities and every setting of release 4.0 hold. ``make low-power`` builds
it by the release 1.0 stages with ``COMPACT=1 POWER=1``, which gives it the
4.0 settings and reads the die, core and pins from the final 4.0 layout,
and then adds the spare groups. Releases 1.0 to 4.0 build unchanged beside
it.

16.1 Power figure
-----------------

Sign-off's power figure cannot judge this release. Each SRAM view charges
its clock-pin energy on every edge, whether or not the macro is enabled,
and the figure adds the fixed macro powers of the IR basis on top. The
release is therefore judged by the project's own figure (``make
power-figure``), which one script computes for the 4.0 and 5.0 layouts in
the same run, at TT, on each routed netlist with sign-off's TT parasitics,
in the sustained and idle windows that the locked bench prints in its
workload run. Its parts are counted as follows.

============================= ===========================================================
Part                          Counted as
============================= ===========================================================
standard cells                the kit's Liberty with the gate-level activity of the window,
                              by the reader of the idle-ratio check
SRAM clock-pin nets           a row of their own, the switching power of every net that
                              drives an SRAM clock pin, with the view's pin capacitance;
                              an estimate, since that capacitance is the abstract view's
SRAMs                         the view's clock-pin energy (rise and fall entries, 2.690 pJ)
                              on each rising edge at which the pin's enable is high, zero
                              on a disabled edge, plus the view's leakage; no fixed power
============================= ===========================================================

The figure fails on a workload run that did not pass, a missing window
line, activity on less than 95% of the pins, a missing parasitics or
Liberty file, and a macro that is not one of the three SRAM types. A
workload log without its ``idle_end_ns`` line is kept in
``tests/cases/power_figure`` (``make power-figure-case``). The groups of
each window must add up to the reader's totals, and the clock rows to its
clock group, within 0.01%.

16.2 Attribution of release 4.0
-------------------------------

The attribution of release 4.0 (run power_4_0, layout of run release_4_0)
is given below in mW at TT. The sustained window holds 12,288 cycles and
the idle window 2,000.

====================================== ========= ======
Group                                  Sustained Idle
====================================== ========= ======
clock tree above the leaf buffers      1.061     0.232
leaf buffers                           2.376     0.271
flops behind a clock gate              6.151     0.004
flops on the free clocks               0.678     0.567
combinational cells                    3.411     0.033
standard cells, without SRAM clock-pin 13.677    1.106
nets
SRAM clock-pin nets (estimate)         0.136     0.111
SRAMs                                  11.664    0.902
====================================== ========= ======

In idle the 541 flops on the free clocks take half of the standard-cell
power, and their leaf buffers and the trunk most of the rest. By unit, the
staging unit's 215 such flops take 0.260 mW, the reconstruction unit's 114
take 0.138 mW and the register port's 175 (mostly ``cfg_clk`` flops) take
0.126 mW. In the sustained window the staging unit takes 5.98 mW, 3.22 mW
of it in flops behind its unit gate, which is open in every cycle of a
rebuild: 1,792 of them are slot records and counts that load only with an
allocation or a beat of their own slot, and 320 are entries of the
allocation order ring. The scanner takes 0.54 mW, nearly all of it in
flops behind its unit gate, which its set-bit counters hold open while
stripes wait for room in the queue.

16.3 Savings
------------

The savings were chosen from that table. The gates and enables below are
the whole change; each new gate is an ``ICGx1`` cell behind the
``rbe_clock_gate`` wrapper and takes ``scan_en | test_mode`` as its test
enable, so that shift and capture clock every flop.

======================= ====== ======================================= ==================================
Registers               Flops  Gate enable                             Timing of the enable
======================= ====== ======================================= ==================================
survivor input, each    81     ``svN_tvalid & ready_q``                from the pin, to the gate's clock
stream                                                                 at the root, ahead of the flops
allocation record       25     ``alloc_valid``                         from the issue queue's select
East output             96     ``out_ready & out_dirty``               ``rc_tready`` from the pin
register access fields  43     ``begin_access``                        from the request synchronizer
update word             16     ``bu_valid & bu_ready``                 from the pin
mismatch word           15     ``mismatch_valid``                      registered
staging slot record,    24     allocation of the slot                  registered
each of 64 slots
staging slot count,     4      allocation, or a beat accepted into     from the tag check
each of 64 slots               the slot
order ring, each        20     a push into that quarter                registered
quarter of 8 per stream
scanner unit            257    the 4.0 term, except in quiet cycles    from the port arbitration
======================= ====== ======================================= ==================================

Every group but two loads in exactly the cycles of release 4.0, because the
gate's enable is the old load enable, so those registers hold the same
values in every cycle.

The East register followed the pair head in release 4.0 whenever it was
free, whether or not ``rc_tvalid`` was set. In 5.0 it loads only while the
head may have moved since its last load: ``out_dirty`` is set in reset and
whenever a pair is written, popped or flushed or the half turns, and
cleared by a load. The pins therefore show the same data in every cycle.
A compare of the register with the head was tried first; four-state
netlist runs could never resolve it out of X, since the register powers up
unknown (run low_power_1).

The scanner's gate stays shut in a quiet cycle: no clear, no operation or
scan taken, no stage, count or event valid, not stopped, and the three
waiting flags unchanged. Every control flop would then load its own value
again. The stage registers, which load on every edge that the gate passes,
keep older values instead, and those are read only behind their valids,
which are set only after an edge that passed.

Each saving shows in the unit that it touches. The figures below are the
units' standard-cell power in mW from the power figure of runs power_4_0
and low_power_4 (sustained, then idle).

=============================== ================== ================= ===============
Saving                          Unit               Release 4.0       Release 5.0
=============================== ================== ================= ===============
survivor input, allocation,     staging            5.982, 0.387      3.044, 0.052
slot records and counts, order
ring
East register                   reconstruction     0.886, 0.212      0.770, 0.038
access fields, mismatch word    register port      0.158, 0.156      0.087, 0.085
update word, quiet term         scanner            0.538, 0.034      0.013, 0.012
SRAMs on the units' clocks      SRAM clock-pin     0.136, 0.111      0.102, 0
                                nets (estimate)
=============================== ================== ================= ===============

Every saving tried was kept; the East register's first gate enable is
described above.

The handshake flops of every port, the synchronizers, the busy and reset
flops and every ``cfg_clk`` flop of the register port stay ungated. A
register-port gate would break the port (review finding 36), and the rest
either toggle with their handshake or hold too few flops to pay for a gate.
The SRAM clock pins get no gate, since their saving would show only in the
estimated row. Downsizing after repair was not needed for the targets and
was not tried.

16.4 Checks of the change
-------------------------

Checks bound into the 5.0 sources (``power/power_checks.sv``, a file of the
design description, so that every bench run of sign-off and every lockstep
run has them) hold the two groups that load in fewer cycles than in
release 4.0:

=========================== =================================================================
Assertion                   Holds that
=========================== =================================================================
``stage_read_fresh``        no scanner stage register is read behind a valid while an edge
                            that 4.0 would have passed has been held back since its last load
``double_map_open``,        every access of a bitmap SRAM meets the scanner's unit gate open,
``single_map_open``         which is the only gate on the bitmap clock path
``east_register_current``   after every cycle in which the East register was free, it holds
                            what 4.0 would have loaded
``quiet_gate_shut``         a scanner cycle with no work, taken from the scanner's state,
                            finds the unit gate shut
``bank_gate_open``,         every staging bank access and coefficient SRAM access meets its
``coefficient_gate_open``   unit's gate open
=========================== =================================================================

A copy whose quiet term leaves out ``s1_valid`` passes the workload run of
the bench but fails ``stage_read_fresh`` thousands of times.

The lockstep run (``make lockstep``) simulates the 5.0 sources and a copy of
the 4.0 sources with every module renamed, side by side under every run of
the locked bench, drives both from the same input nets and compares all 13
output ports four-state just before every edge of their clock. It must fail
(``make lockstep-faults``) on a copy whose lane register ``m_q`` loads a
cycle late (caught on ``rc_tdata``) and on a copy whose survivor input gate
enable is registered (caught on ``rq_data``). Sign-off's equivalence proves
the 5.0 netlist against the 5.0 sources; no formal proof of 5.0 against
4.0 is made.

16.5 Outline and floorplan
--------------------------

The die, core and rows are read from the final 4.0 DEF, and every signal
pin is copied from it shape for shape, so the 5.0 LEF view equals that of
4.0. The gates take 4.6% off the synthesized cells (5,798 against 6,080
um2), since each replaces a multiplexer per flop, so the same core starts at
62.9% rather than 65%. The floorplan check and the placement rule hold 5.0
to 63%, the figure of its fixed outline.

16.6 Spares
-----------

The spare groups are those of release 4.0. Hold buffers on the survivor
inputs fill the south rows once the input flops clock behind their gate, so
a box of six rows among the stream 0 input flops (40.5 to 44.5 um, 4.32 to
5.94 um) is kept free of cells by a placement blockage from global
placement to the fill stage (``SPARE_ROOM``). The layout has 72 groups and
936 spares, 1.01 points of utilization beside the starting 62.9%, and every
control endpoint within reach keeps at least 145.8 ps of setup at SS.

16.7 Results
------------

Sign-off and the own checks on the layout of run low_power_4 (final DEF
38db3635), against release 4.0 (run release_4_0):

=============================== ===================== ===================== =====================
Target                          Limit                 Release 4.0           Release 5.0
=============================== ===================== ===================== =====================
setup at SS, every mode         1.0 GHz, 5% OCV,      +137.0 ps             +148.1 ps
                                30 ps uncertainty
hold at FF, every mode          8 ps uncertainty      +5.4 ps               +7.7 ps
port-register skew              50 ps core, 200 ps    10.4 and 0.9 ps       20.7 and 0.9 ps
                                cfg (func, SS)
clock insertion and skew        350 ps, 80 ps         282.8 and 45.5 ps     290.3 and 66.5 ps
idle power                      15% of sustained      8.8%                  3.8%
idle standard cells             0.80 of 4.0 or less                         0.351
sustained standard cells        0.95 of 4.0 or less                         0.728
SLVT share                      28% of cells          3.0%                  3.0%
static drop                     3%; share 2.03%       1.10%                 0.89%
die area                        14,630 um2            14,626 um2            14,626 um2
scan                            16 chains within 10%  531 to 536 flops      529 to 541 flops
spares                          release 3.0 rules     72 groups             72 groups
=============================== ===================== ===================== =====================

Sign-off gave SIGNOFF PASS with 29 checks, the record written. The own
checks, the armed-flag power-up run, the spare check with its three
faults, the lockstep run with its two faults, the view check (19 of 19)
and the LEF compare with release 4.0 passed.

17. Release 6.0, 1.2 GHz grade of release 5.0
=============================================

Release 6.0 is release 5.0 closed with ``core_clk`` at 1.2 GHz (0.833 ns),
for a controller that needs the faster grade together with the armed-flag
fix, the compact outline and the power recovery, none of which release
2.0, the speed grade of section 13, has. It keeps the die, pins, pin order and LEF
pin shapes of release 5.0 and every other target. Its level is
``kava_rbe_low_power_1200``, signed off by
``signoff/kava_rbe_low_power_1200.toml`` under the locked limits of
``signoff/kava_rbe_low_power_1200.limits.toml``, which are those of release
2.0 with the die at 14,630 um2 or less and the static drop at 2.03%. Its
bench is that of release 5.0, and its sources are those of release 5.0 with
one patch of its own, ``power_1200/rtl.patch``, on the register port's
acknowledge (section 17.5). ``make
low-power-1200`` builds it by the release 5.0 targets with the settings of
``flow/power_1200_settings.mk``, and reads the die, core, rows and pins from
the final 5.0 layout. Releases 1.0 to 5.0 build unchanged beside it, and
release 2.0 stays the grade of the large outline.

The items that differ from release 5.0 are given below.

================================= ============================ ============================
Item                              Release 5.0                  Release 6.0
================================= ============================ ============================
``core_clk``, func                1.000 ns                     0.833 ns
crossing and reset bound          1.0 ns                       0.833 ns
clock, reset and test ports, func 40% of the period, 400 ps    400 ps
macro power for IR                2.0, 1.8 and 1.2 mW          2.4, 2.16 and 1.44 mW
static drop limit                 3% per rail (share 2.03%,    2.03%, locked
                                  not locked)
stripe goal on the bench          4,200 cycles                 4,192 cycles
setup repair margin               110 ps                       20 ps
ECO margin                        100 ps within reach          100 ps within reach, with a
                                                               margin list
power targets                     0.95 and 0.80 of release 4.0 none, idle ratio only
planned SLVT share                none planned                 15% at most
================================= ============================ ============================

``cfg_clk`` at 4.0 ns, shift and capture at 10 ns, 30 ps of setup and 8 ps
of hold uncertainty, the derates, the other port budgets in ps, 350 ps of
insertion and 80 ps of skew, the SLVT limit of 28%, the idle ratio of 15%,
the layers, the grid, the macro places and the spare rules are those of
release 5.0.

17.1 Clocks and port budgets
----------------------------

The functional constraints are those of release 2.0
(``constraints/kava_rbe_1200_func.sdc``), and the test modes keep those of
release 5.0. Each port budget counts from the reference arrival of
``core_clk``, the mean arrival at the registers, and stays in picoseconds,
because the fabric and the top level's wires do not get faster with the
block (section 13.1). The input buffer, logic, wires and setup time of a
port path share what the table below leaves after the budget and the 30 ps
of uncertainty. The gap between the late launch at the reference and the
early capture, about 40 ps at SS (section 13.2), comes off that as well.

==================================== ============== =======================
Interface                            Outside        Left before the OCV gap
==================================== ============== =======================
survivor data (``sv0_*``, ``sv1_*``) 400 ps         403 ps
reconstructed data (``rc_*``)        450 ps         353 ps
bitmap updates (``bu_*``)            500 ps         303 ps
read requests (``rq_*``)             550 ps         253 ps
scan and test inputs                 400 ps         403 ps
register port (``rp_*``)             1,800 ps, 45%  2,170 ps of 4,000 ps
                                     of ``cfg_clk``
==================================== ============== =======================

The reset inputs enter two-flop synchronizers. Their 400 ps count from the
reference arrival, while the one-period bound on them ignores the capture
clock's latency, so pin to first stage keeps
833 - 400 - reference arrival - setup. On the 5.0 tree the reference
arrives at 275.3 ps at SS and the first stage's setup time is 23.5 ps (run
lp1200_probe), which leaves 134.2 ps for the input buffer and the wire.
No other buffer may be added there. The first stages ``u_core_reset.stage`` and
``u_cfg_reset.stage`` sit by the west pins. After the tree is built the
flow hangs each of them one buffer higher up its clock tree
(``CTS_EARLY_SINKS``), the core stage behind a ``BUFx2`` of its own, so
that it does not become the tree's earliest sink and widen its skew. Their
hold in shift and capture, where the input counts from the mean arrival, is
then met mostly by the earlier clock, and their setup keeps the bound,
which counts no capture latency. In run lp1200_4 the configuration stage
clocks 37 ps ahead of the mean at SS and keeps one hold buffer in place of
three (+85.1 ps). The core stage's leaf arrived 10 ps behind the mean, so
one level up behind its own buffer it lands at the mean, repair kept three
hold buffers on ``core_rst_n``, and the path keeps +17.8 ps at sign-off. Sign-off's configuration of the level lists both stages
under ``[[timing.offset]]`` as registers clocked apart for pin timing.

Three clock-gate enables of release 5.0 are taken from the pins (section
16.3): ``svN_tvalid & ready_q`` for the survivor input of each stream,
``out_ready & out_dirty`` with ``rc_tready`` for the East output, and
``bu_valid & bu_ready`` for the update word. Each is checked against its
gate's own clock, which arrives ahead of the flops behind the gate by the
tree below it, so the path from the pin keeps the figure of the table less
that lead. Hold is checked at FF and repaired 10 ps above zero in the flow's
extraction, as in release 5.0. The period does not enter it.

17.2 Paths at the start
-----------------------

Release 5.0 read +148.1 ps of setup at 1.0 ns, but its repair aimed 110 ps
above zero for the ECO margin, so that figure says little about 0.833 ns.
The final 5.0 layout was therefore timed with the grade's constraints and
its sign-off parasitics, by the flow's own timer at SS in ``func`` (run
lp1200_probe). The worst path of each class is given below, with its depth
in cells after the port or launching register.

==================================================== ===== ==========
Path                                                 Cells Slack
==================================================== ===== ==========
``rq_ready`` to ``u_issue_queue.spare_data[16]``     6     -21.2 ps
``rq_ready`` to ``u_issue_queue.busy_q``             6     -18.5 ps
``core_rst_n`` to ``u_core_reset.stage``             4     -16.7 ps
``rc_tready`` to ``u_recon.pair_count[1]``           8     -4.9 ps
``g_stream[0].check_slot`` to ``cur_count[3]``       15    +4.0 ps
``bu_valid`` to ``u_scanner.bu_ready``               5     +20.3 ps
``cfg_rst_n`` to ``u_cfg_reset.stage``               3     +34.2 ps
``g_stream[0].next_slot`` to ``in_window``           13    +44.6 ps
lane ``m_entry`` to accumulator ``full``             12    +83.5 ps
``u_scanner.w_row`` to ``row_pointer``               15    +86.8 ps
accumulator loop                                     7     +101.8 ps
``sv1_tvalid`` to ``g_stream[1].u_input_gate`` ENA   2     +134.7 ps
``sv0_tvalid`` to ``g_stream[0].u_input_gate`` ENA   2     +159.6 ps
==================================================== ===== ==========

Four of the six cells from ``rq_ready`` to ``spare_data[16]`` are buffers,
and the ``core_rst_n`` path is its input buffer and three hold buffers. The
survivor input gates keep their slack although their enables are timed to
the gate's earlier clock. The remedies are placement and the clock tree
first, then restructuring of the port paths with the next state prepared
ahead, then threshold swaps up to the planned SLVT share, and upsizing last,
because the outline is fixed.

The first placement of release 6.0 (run lp1200_1) read +40.2 ps of setup
with ideal clocks, which leave out the clock terms of section 17.1, and
3.7% SLVT. It starts at 63.3% utilization, 5,844.4 um2 of cells beside
2,879.2 um2 of SRAMs on the 145.044 x 95.040 um core, against 62.9% for
release 5.0.

17.3 ECO margin
---------------

The spare groups are made by the stages and rules of release 5.0 (sections
14 and 16.6). Every control endpoint within reach of a spare keeps 100 ps
of setup at SS, reached by threshold swaps on its paths as in the base
(section 14.5), because one x1 spare with 12 to 20 um of wire costs 55 to
95 ps at SS. Repair elsewhere aims 20 ps above zero
(``SETUP_SLACK_MARGIN``), since the 110 ps of release 5.0 everywhere would
make a design for 1.38 GHz.

Endpoints that cannot keep 100 ps at 0.833 ns are named in a margin list of
the level, each with its slack and reason, and the spare table marks them
as fixable by a full-layer release only. The spare check reads the list
and fails on any other endpoint below the margin, and a deliberate fault
that drops one listed endpoint must make it fail. The list is expected to
hold the ``rq_ready`` output stage of ``u_issue_queue`` (``spare_valid``,
``out_data``, ``spare_data`` and ``busy_q``), whose budget is fixed in ps
and whose gates are SLVT already, and possibly the first stages of the two
reset synchronizers. An internal control endpoint joins the list only
after threshold swaps within the SLVT plan were tried on it.

17.4 Power, drop and area
-------------------------

Sustained power should rise by about 20% in its dynamic part, and idle
power by about as much, so the idle ratio should stay near the 3.8% of
release 5.0 (run release_5_0), against a limit of 15%. The own idle-ratio
check is the power check of the release. The power figure of release 5.0
runs in its one-layout form on the 6.0 layout, with the bench's workload at
0.833 ns, and reports the figures per cycle beside release 5.0 with no
target, because the 5.0 targets are ratios that a faster clock fails by
construction (design review, finding 44).

The macro power that sign-off uses for the static drop is scaled with the
access rate to 2.4 mW for each ``fakeram_256x64``, 2.16 mW for each
``fakeregfile_128x64`` and 1.44 mW for the ``fakeram7_256x32``, 14.88 mW
in all. The locked limit on the static drop is the block's share of 2.03%,
so that the top level keeps its 0.97%. The grid is that of release 5.0,
which read 0.89% (run release_5_0), so about 1.07% is expected with every
current 20% higher.

The SLVT share is planned at 15% at most, against the limit of 28%. The die
area goal is 14,630 um2, and the floorplan check holds the starting
utilization to 63% within one point, as for release 5.0.

17.5 Register port and cycle counts
-----------------------------------

The core side of the register port answers an access in a fixed number of
``core_clk`` cycles, so at 1.2 GHz the round trip from ``rp_req`` to
``rp_ack`` is shorter in ``cfg_clk`` cycles than at 1.0 GHz at some phases
of the two clocks. On the 5.0 sources at 0.833 ns the testbench's
``cfg_reset`` run (seed 6, ``cfg_clk`` phase 0.222 ns) saw a request raised
six cycles before the configuration reset pin rises acknowledged at E-1,
before the synchronized reset held, which the ``cfg_reset`` run fails
(run lp1200_2). Release
6.0 therefore delays the acknowledge toggle by one ``core_clk`` cycle
before it crosses to ``cfg_clk`` (``acknowledge_toggle_late``,
``power_1200/rtl.patch``). The round trip is then about as long in ns as in
release 5.0 at 1.0 GHz, and the ``cfg_reset`` run prints the same table as
release 5.0 does at 1.0 ns (run lp1200_3).

The change moves ``rp_ack`` and ``rp_rdata`` later by up to one
``cfg_clk`` cycle at some phases, so it is a change of the
microarchitecture (design review, findings 43 and 46 on). It was reviewed
first and is accepted by the locked bench and by a comparison of the
bench's printed lines against release 5.0 at 0.833 ns, with every
difference listed in ``power_1200/waits_accepted.toml``. The lockstep run of
6.0 against 5.0 reports the cycles in which the register port differs and
fails on any other output that differs. Every core-domain port is
cycle-exact to release 5.0, and every net that the bound checks of
``power/power_checks.sv`` name is kept.

The bench runs at 0.833 ns, and the goals are at most 4,192 cycles per
stripe and at least 2.0 beats per cycle, for the reason given in section
13.5.

17.6 Top level
--------------

For the top level release 6.0 is release 5.0 with a faster clock. The die
is 147.204 x 99.360 um (14,626 um2), and every signal pin is copied shape
for shape from the final 5.0 layout, so the pins, pin order and LEF pin
shapes are those of release 5.0 and either release fits one site.
Sign-off's frozen check holds the ports and pin order to release 5.0, and
the LEF view is compared with that of release 5.0. The protocol, the
registers, the waits and the bounds are the same. Release 6.0 differs in
its functional ``core_clk`` of 0.833 ns, in its timing models, with their
port timing and insertion delay, and in its power.

18. Release 6.1, fixes of release 6.0
=====================================

Release 6.1 is release 6.0 with four fixes of the RTL, placed and routed
anew at 0.833 ns on the die, rows and pins of the final 6.0 layout with
every stage, setting and rule of release 6.0. Its level is
``kava_rbe_fix``, signed off by ``signoff/kava_rbe_fix.toml`` under the
locked limits of release 6.0, ``signoff/kava_rbe_low_power_1200.limits.toml``,
unchanged. Its sources are those of release 6.0 with ``fix/rtl.patch``, and
its bench is that of release 6.0 with ``fix/tb.patch``, which changes the
scoreboard's rule for the epoch in a core reset and nothing else. ``make
fix`` builds it by the release 6.0 targets with the settings of
``flow/fix_settings.mk``. Releases 1.0 to 6.0 keep the four faults, which
the release notes list for each of them.

The fixes are given in the table below.

========================= ================================= =================================
Fault                     Release 6.0                       Release 6.1
========================= ================================= =================================
reads made before a core  a core reset clears the epoch, so take no reset on the epoch, so the
reset                     the first run after it carries    run after a core reset has the
                          epoch 1 again and takes late      other epoch and drops every late
                          beats of the run before           beat as stale
configuration reset at    the request toggle is cleared     the toggle is cleared only once
the end of a core reset   while the synchronized ready      ``cfg_up`` has been low at two
                          flag is low, which lags the core, edges, when the core is out of
                          so the core executes the last     ready and copies it
                          access again
single-loss choice under  a single-loss group is chosen     a single-loss group is chosen
``rq_ready`` low          behind a stalled request and goes only while the request output
                          out ahead of a double-loss stripe stage is empty
                          that became waiting meanwhile
read data across a core   a core reset clears the read data the read data takes no reset and
reset                     while its acknowledge crosses     changes only with the acknowledge
                                                            toggle
========================= ================================= =================================

18.1 Epoch
----------

The epoch flop of the register file takes no reset. Setting ``CTRL.RUN``
toggles it, and neither reset changes it, so the first run after a core
reset carries the other epoch than the run before the reset, and every beat
of a read made before the reset is dropped as stale whatever the fabric's
latency. Its value after power-up is undefined. It is one bit, so a run is
told apart only from the run before it, and firmware sets ``CTRL.RUN`` only
when the fabric holds no read made before the previous setting (Interface
Specification, section 8.1). A four-state simulation that sets ``CTRL.RUN``
starts the register file in two states, since the flop stays unknown from
power-up, and the bench's scoreboard takes the epoch of the first run from
its first request.

18.2 Configuration reset and the request toggle
-----------------------------------------------

A configuration reset clears the request toggle so that the port starts from
a known toggle after power-up, and the core must copy that change into its
acknowledge without executing an access. The core does so only while it is
out of ready. Release 6.1 clears the toggle only in reset cycles in which
``cfg_up`` and its copy of one cycle before are both low. ``cfg_up`` falls at
the first edge of the synchronized reset. The core sees it through its
two-flop synchronizer and leaves ready one cycle later. Counting the
crossing bound of one core period and one cycle of metastability, that is
within 4.2 ns of the edge at 0.833 ns and 5.0 ns at 1.0 ns. The toggle
changes two ``cfg_clk`` cycles, 8 ns, after ``cfg_up`` fell, and can start
an access no earlier than 8.8 ns after that edge, so at least 3.8 ns are
left. ``cfg_up`` rises again two cycles after the first clear. A reset of
the minimum 16 ns holds the synchronized reset for four edges, so the clear
falls on the third and fourth. The core has therefore left ready before the
changed toggle reaches it, and has copied it before it sees the port up
again.

18.3 Single-loss choice
-----------------------

A group is chosen once the request builder is idle, which it is once the
last request of a group is in the output register or the spare entry. A
single-loss group is chosen in release 6.1 only while both are empty, so
its first request is on ``rq_valid`` two cycles after the choice whatever
``rq_ready`` does, and no double-loss stripe can become waiting behind a
chosen single-loss group that has presented nothing. The two flags are
registers, so ``rq_ready`` stays out of the select logic, whose path from
``rq_ready`` is the level's tightest port path. ``rq_valid`` is low for at
least one cycle before the first request of a single-loss group. Double-loss
groups are chosen as in release 6.0, so the stripe and beat figures of the
workload are unchanged.

18.4 Read data
--------------

The read data crosses to ``cfg_clk`` qualified by the acknowledge, so it must
not change from the acknowledge until the configuration side loads it. It
takes no reset in release 6.1. It is loaded where an access completes, one
cycle before the acknowledge toggle changes, and cleared where an access is
acknowledged without effect (``abandon``, in a core reset or while the core
is not ready), in the cycle in which the toggle is copied. The late
acknowledge of release 6.0 leaves the core one cycle after that, so the data
is stable whenever the acknowledge crosses, and a read in flight at a core
reset returns zero or the value it read, never a mixture.

18.5 Tests
----------

Each fix has a run of the project's fault bench, ``fix/fault_tb.sv``, which
fails on release 6.0 and passes on release 6.1 (``make fix-tests-rtl``).
The locked bench passes on release 6.1 with the scoreboard of
``fix/tb.patch``, the bench's printed lines are compared against release
6.0 at 0.833 ns with every difference listed in ``fix/waits_accepted.toml``,
and a lockstep report compares every port with release 6.0.
