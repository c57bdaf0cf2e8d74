.. ============================================================================
.. interface.rst
.. KAVA-RBE ports, formats, registers and resets
.. ============================================================================

=====================================
KAVA-RBE Interface Specification
=====================================

1. Overview
===========

KAVA-RBE rebuilds the stripes of a declustered RAID-6 array. Firmware loads the
layout, the failed drives and the reconstruction coefficients through the
register port, the RAID controller marks stripes that need work in two bitmaps,
and the block requests the surviving chunks, folds them into the P and Q
syndromes and returns the lost chunks on its East stream. This document gives
everything that is visible at the ports and registers. Figures that depend on
the implementation, such as latencies, are given as bounds.

All data interfaces run on ``core_clk`` (1.0 GHz). The register port runs on
``cfg_clk`` (250 MHz), which is asynchronous to ``core_clk``. Every stream port
follows the AXI4-Stream valid/ready rule: a transfer happens on a rising clock
edge where both valid and ready are high, and once valid is high, valid and the
payload stay unchanged until the transfer.

2. Ports
========

The ports are listed by edge in the table below.

============== ===== ===== ======== ==========================================
Port           Dir   Width Clock    Function
============== ===== ===== ======== ==========================================
sv0_tvalid     in    1     core     survivor stream 0 valid
sv0_tready     out   1     core     survivor stream 0 ready
sv0_tdata      in    64    core     survivor beat
sv0_tuser      in    16    core     tag of the beat (section 3.2)
sv0_tlast      in    1     core     eighth beat of a burst
sv1_*          ...   ...   core     survivor stream 1, as stream 0
rc_tvalid      out   1     core     reconstructed beat valid
rc_tready      in    1     core     reconstructed beat ready
rc_tdata       out   64    core     reconstructed beat
rc_tuser       out   28    core     beat identity (section 3.4)
rc_tlast       out   1     core     last beat of a stripe
rq_valid       out   1     core     survivor read request valid
rq_ready       in    1     core     survivor read request ready
rq_data        out   48    core     request word (section 3.1)
bu_valid       in    1     core     bitmap update valid
bu_ready       out   1     core     bitmap update ready
bu_data        in    32    core     bitmap update word (section 3.3)
rp_req         in    1     cfg      register request
rp_we          in    1     cfg      write when high, read when low
rp_addr        in    12    cfg      byte address
rp_wdata       in    32    cfg      write data
rp_ack         out   1     cfg      register acknowledge
rp_rdata       out   32    cfg      read data, valid while rp_ack is high
rp_irq         out   1     cfg      interrupt, active high level
core_clk       in    1     ...      core clock, 1.0 ns
cfg_clk        in    1     ...      configuration clock, 4.0 ns
core_rst_n     in    1     async    core reset, active low
cfg_rst_n      in    1     async    configuration reset, active low
scan_en        in    1     ...      scan shift enable
test_mode      in    1     ...      test mode, low in operation
scan_in        in    16    ...      scan chain inputs
scan_out       out   16    ...      scan chain outputs
============== ===== ===== ======== ==========================================

``scan_en`` and ``test_mode`` must be held low in operation. Edges: ``sv0_*``
and ``sv1_*`` on the south edge, ``rc_*`` on the east edge, ``rq_*`` and
``bu_*`` on the north edge, the register port, clocks, resets and test ports on
the west edge.

3. Formats
==========

3.1 Read request
----------------

A request asks for the eight beats of one group of one chunk. The fabric
returns them on the stream that the ``port`` field names, each beat carrying
the request's tag.

======== ======== ==========================================================
Bits     Field    Meaning
======== ======== ==========================================================
47:32    tag      returned with every beat of the burst (section 3.2)
31:18    stripe   window stripe number
17:12    drive    drive that holds the chunk, (stripe + k) mod G
11:7     position chunk position: data 0 to 15, P 16, Q 17
6:1      group    beats 8 x group to 8 x group + 7 of the chunk
0        port     survivor stream that returns the burst
======== ======== ==========================================================

3.2 Tag
-------

The tag names the staging slot that the burst fills and lets the block check
the beats on their return.

====== ========== ============================================================
Bits   Field      Meaning
====== ========== ============================================================
15     epoch      toggles each time ``CTRL.RUN`` is set
14:10  position   chunk position of the request
9:6    descriptor issue queue entry of the stripe
5:0    slot       staging slot; bit 5 equals the request's ``port`` field
====== ========== ============================================================

Beats of one burst arrive in order and every one carries the same tag. Bursts
of different requests may interleave on a stream in any order. ``tlast`` is
high on the eighth beat of a burst and low on the others.

3.3 Bitmap update
-----------------

A bitmap update sets or clears one bit of one of the two bitmaps.

====== ======= ===============================================================
Bits   Field   Meaning
====== ======= ===============================================================
31:16  ...     ignored
15     set     1 sets the bit, 0 clears it
14     map     0 double-loss bitmap, 1 single-loss bitmap
13:0   stripe  window stripe number
====== ======= ===============================================================

3.4 Reconstructed beat
----------------------

Each East beat carries the identity of the lost beat that it holds.

====== ========= ============================================================
Bits   Field     Meaning
====== ========= ============================================================
27:14  stripe    window stripe number
13:9   position  lost chunk position
8:0    beat      beat index within the chunk, 0 to 511
====== ========= ============================================================

4. Stripe layout and arithmetic
===============================

4.1 Layout
----------

A stripe has N data chunks (``LAYOUT.N``, 2 to 16) plus P and Q, each of 512
beats of 64 bits. The stripe rotates over a group of G drives
(G = 2^``LAYOUT.GROUP_LOG2``, 16, 32 or 64), with N + 2 <= G. Chunk index k of
stripe s is on drive (s + k) mod G, where k = 0 to N - 1 are data positions
0 to N - 1, k = N is P (position 16) and k = N + 1 is Q (position 17).

A failed drive F (``FAILEDn.VALID`` set) holds chunk k = (F - s) mod G of
stripe s when k < N + 2. The lost positions of a stripe are those of its
failed drives, in ascending order as lost0 and lost1.

4.2 Survivors
-------------

Every rebuild reads exactly N survivor chunks, in ascending position order
within each group:

=================== =========================================================
Loss                Survivors read
=================== =========================================================
two positions       every position of the stripe that is not lost
one data chunk      the other data chunks and P
P alone             every data chunk
Q alone             every data chunk
=================== =========================================================

4.3 Syndromes
-------------

Arithmetic is GF(2^8) with the polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D)
and generator 2, applied to each of the eight bytes of a beat separately. For
every segment (beat index) of a stripe the block forms

- P' = XOR of the survivor beats of every position except Q,
- Q' = XOR of c x beat over every survivor, where c = 2^k for data position k,
  0 for P and 1 for Q.

4.4 Coefficients and patterns
-----------------------------

The coefficient SRAM holds one 32-bit word per erasure pattern, with k00 in
bits 7:0, k01 in 15:8, k10 in 23:16 and k11 in 31:24. The lost beats are

- lost0 = k00 x P' + k01 x Q'
- lost1 = k10 x P' + k11 x Q'

For two lost positions p0 < p1 the pattern number is p1(p1 - 1)/2 + p0 (0 to
152), and for one lost position p it is 153 + p (153 to 170). Firmware computes
the words and loads them before it sets ``CTRL.RUN``. The block does not check
them.

5. Operation
============

5.1 Queueing
------------

The block scans the double-loss bitmap first. A double-loss stripe is waiting
while its bit is set and no descriptor holds the stripe. While a double-loss
stripe is waiting, no single-loss stripe is admitted and no single-loss
descriptor starts a group. A group already started still sends all its
requests. A set of a stripe that no descriptor holds, by an update or a
``BITMAP_CMD`` write, moves the scan of its bitmap to the bit's word, so the
stripe is found without a pass over the bitmap. In the double-loss bitmap this happens only when no other double-loss
stripe is waiting, so that sets can never hold the scan away from a waiting
stripe. When an update
sets the bit of a double-loss stripe while no other double-loss stripe waits or
has a group left, with a descriptor free or droppable, free slots, ``rq_ready``
high and no other update or command pending, the stripe's first request follows
within 13 cycles of the update, or within 2 cycles of the last request of a
single-loss group whose first request came at most 8 cycles after the update,
whichever is later. Release 1.0 gave 11 and 6 cycles here, because its scan
reads did not take turns with the other operations on the bitmap port.

The same holds under any traffic of updates, completion clears and commands,
with 16 cycles in place of 13 and 11 in place of 8. A double-loss stripe set
while another one waits is found by the scan's pass over the bitmap instead.
Its first request follows within 783 cycles of the acceptance of the update
that set its bit, or within 2 cycles of the last request of a group that was
in progress, whichever is later, under any traffic of updates and commands,
provided that from that update on ``CTRL.RUN`` is set, no mismatch is
recorded, the stripe has two lost positions, no other double-loss stripe waits,
no double-loss descriptor has a group left, a descriptor is free or droppable,
a slot is free and ``rq_ready`` is high. A stripe that was set again while a
descriptor held it waits once its rebuild completes, and the same bound holds
with 780 cycles from the acceptance of that rebuild's last East beat. Each
other waiting double-loss stripe admitted first adds up to 3 cycles to the
admission and its groups go first. The order in which waiting double-loss
stripes are admitted is free, so with a stream of new double-loss stripes no
bound holds for any one of them. The bounds are derived in the specification
(section 3.4).

A group starts with its first request on ``rq_valid``. A single-loss group
whose first request comes within 8 cycles of the update (11 under any
traffic) was chosen before the bitmap write that makes the stripe waiting,
and is allowed.

The issue queue holds 16 descriptors. When a double-loss stripe that passes
the layout check (below) is found with all 16 descriptors busy, the youngest
single-loss descriptor that has not been chosen for a group is dropped, and
its bitmap bit stays set. A descriptor is chosen before its first request is
presented, so a presented request is never dropped. The order in which the set
bits of one bitmap are admitted is free.

A single-loss stripe whose double-loss bit is set while its descriptor holds
it is not waiting, since it is held. Its rebuild goes on as a single loss
(section 5.5), and the double-loss bit is found once the stripe completes.
While admission is stopped by a mismatch (below), waiting double-loss stripes
do not hold back the descriptors already queued.

Before a stripe is queued its lost positions are computed from the layout. A
stripe from the double-loss bitmap must have two lost positions and one from
the single-loss bitmap must have one. On a mismatch the stripe is not queued,
its bit stays set, ``MISMATCH`` records it, ``MISMATCH_COUNT`` counts it,
``ERROR.MISMATCH`` is set and admission stops. Admission resumes when firmware
clears ``ERROR.MISMATCH`` or clears and sets ``CTRL.RUN`` again. Descriptors
already queued go on. Firmware must clear or correct the recorded stripe's bit
before it clears ``ERROR.MISMATCH``. A double-loss bit left set would be
waiting, would be found again and would stop admission again, so no single-loss
stripe is admitted until it is cleared.

5.2 Requests
------------

Requests are issued a group at a time. Once the first request of a group is
sent, the other N - 1 requests of that group follow before any request of
another stripe. At each group boundary the queue picks the descriptor with a
group left that has the highest class (double before single) and, within a
class, the oldest. Single-loss descriptors start a group only when no
double-loss descriptor has a group left and no double-loss stripe is waiting
(section 5.1). A single-loss group is chosen only while no request is on
``rq_valid``, so ``rq_valid`` is low for at least one cycle before its first
request. Releases 1.0 to 6.0 can choose a single-loss group while a request
waits on ``rq_valid``, and then present it ahead of a double-loss stripe that
became waiting meanwhile. Groups of one stripe go in order 0 to 63, and a
stripe may be interleaved with others at group boundaries.

The stream of each request alternates with a count of all requests since
``CTRL.RUN`` was set, so stream 0 takes the even-numbered requests. A request
is sent only when a slot of its stream is free, so the block never refuses a
returned beat for lack of room. The slot number within the stream is free.

From a bitmap word read with a double-loss bit set, idle queue and free slots,
``rq_valid`` rises within 7 cycles.

5.3 Survivor beats
------------------

``sv0_tready`` and ``sv1_tready`` are high whenever the core is out of reset.
Each accepted beat is checked:

=============================================== =============================
Condition                                       Outcome
=============================================== =============================
``CTRL.RUN`` clear, or epoch not the current    dropped, ``STALE_COUNT``
                                                counts it
slot not awaiting a beat, slot bit 5 not the    dropped, ``TAG_ERROR_COUNT``
arriving stream, or descriptor or position not  counts it, ``ERROR.TAG`` set
those of the slot's request
``tlast`` high on beats 1 to 7 or low on the    beat kept, ``ERROR.TLAST``
eighth                                          set
=============================================== =============================

Beats are counted into their slot in arrival order, so a burst is always eight
beats whatever ``tlast`` says. The ``tlast`` check applies to kept beats only,
so a dropped beat never sets ``ERROR.TLAST``.

5.4 Reconstruction and completion
---------------------------------

Segments are drained in the order in which their groups were requested. For
each segment the block sends lost0 and then, for a double loss, lost1. A
stripe's output is in beat order, and other stripes' groups may come between
its groups. ``rc_tlast`` is high on the last beat of a stripe (beat 511 of
lost1, or of lost0 for a single loss).

A stripe completes when its last East beat is accepted. Its bit in the bitmap
of its class is then cleared and its descriptor freed, unless the stripe was
set again in that bitmap while it was held (section 5.5), in which case the
bit stays set and the stripe is queued again later. ``DONE_COUNT`` counts
completed stripes. Back pressure on East stops the drain, then the lanes, then
the requests, and loses nothing.

5.5 Bitmap port
---------------

Each bitmap is a single-port SRAM, and one arbiter serves both. After a core
reset the block clears both bitmaps, which holds the port for 256 cycles. Each
completion clear, bitmap update and ``BITMAP_CMD`` write is then a
read-modify-write that holds the port for its read and its write, and a scan
read holds it for one cycle. Two turn flags keep every requester from being
starved. The scan turn is set whenever an operation takes the port and cleared
when a scan read takes it. The command turn is set when an update takes the
port while a ``BITMAP_CMD`` write waits and cleared when the command takes it.
A free port goes to the first of the following that waits.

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

Under any traffic a scan read waits at most 2 cycles, a completion clear 2
cycles, an update 7 cycles and a ``BITMAP_CMD`` write 8 cycles for the port.
The order of an update and a ``BITMAP_CMD`` write of the same bit is free.

The block holds one update. ``bu_ready`` is high in every cycle after the clear
after reset in which no update is held, and low otherwise, so an update is
accepted in the cycle after the held one takes the port. North can rely on one
update every 3 cycles. Each completion clear or ``BITMAP_CMD`` write between
two updates can add up to 3 cycles. While the scanner has no read to make,
updates are accepted every 2 cycles.

An update and a scan read of the same bitmap word never share a cycle, and
their outcome follows their order on the port. That order is not seen at the
ports, so for an update accepted while its stripe is being admitted either
outcome of the table is allowed, with one exception. When a set moves the scan
to its stripe's word with a descriptor free or droppable, the read of that
word takes the port in the cycle after the set's write, ahead of every later
operation, so the stripe is admitted, and a later update of it acts as on a
held stripe.

================================================ ============================
Case                                             Outcome
================================================ ============================
scan read before the update's write              the read sees the old word
stripe found by that read, then cleared by the   stripe admitted and rebuilt,
update                                           as for a held stripe
stripe found by that read, then set again in     stripe admitted and rebuilt
its own bitmap by the update                     again, as for a held stripe
scan read after the update's write               the read sees the new word
================================================ ============================

The outcome where updates meet the rebuild of the same stripe is fixed:

================================================ ============================
Case                                             Outcome
================================================ ============================
set of a stripe held by a descriptor of that     bit stays 1, completion
bitmap                                           leaves it set, stripe is
                                                 rebuilt again
clear of a stripe held by a descriptor           bit cleared, the rebuild
                                                 goes on and completes
set and then clear of a stripe held by a         bit cleared, stripe rebuilt
descriptor of that bitmap                        once
set or clear of a stripe of the other bitmap     applied, no effect on the
                                                 rebuild
update and completion clear in one cycle         completion clear first, then
                                                 the update
================================================ ============================

A stripe is never held by two descriptors at once.

5.6 Clearing the run bit
------------------------

Clearing ``CTRL.RUN`` abandons all work. Descriptors, staging slots and
accumulator entries are dropped, and the bitmaps keep their bits. A request or
East beat already presented stays valid until accepted, and nothing follows
it. Later beats are dropped as stale. A stripe whose last East beat is
accepted after the run bit is cleared does not complete. Its bit stays set,
``DONE_COUNT`` does not count it, and it is rebuilt once ``CTRL.RUN`` is set
again. Firmware changes the layout or the failed drives with the run bit clear
and sets it again only when the fabric holds no read of the block.

``STATUS.BUSY`` is set while a descriptor, a request, a staging slot, an
accumulator entry or an East beat is held, and for up to four cycles after
each accepted survivor beat, kept or dropped. A set bitmap bit that no
descriptor holds is not work.

6. Registers
============

Registers are 32 bits wide at word-aligned byte addresses (``rp_addr[1:0]`` is
ignored). Reads of unmapped addresses return zero and writes to them are
ignored. Reserved bits read zero.

============ ================ ====== ===========================================
Address      Name             Access Fields
============ ================ ====== ===========================================
0x000        ID               RO     0x4B524245
0x004        CTRL             RW     0 RUN
0x008        LAYOUT           RW     4:0 N (reset 16), 10:8 GROUP_LOG2 (reset 5)
0x00C        FAILED0          RW     5:0 DRIVE, 31 VALID
0x010        FAILED1          RW     5:0 DRIVE, 31 VALID
0x014        STATUS           RO     0 CLEARING, 1 BUSY, 2 HALTED (set while a
                                     mismatch stops admission)
0x018        ERROR            W1C    0 MISMATCH, 1 REFUSED, 2 TAG, 3 TLAST
0x01C        IRQ_ENABLE       RW     3:0 as ERROR (reset 0xF)
0x020        MISMATCH         RO     13:0 STRIPE, 14 MAP, 31 VALID of the
                                     latest mismatch (VALID clears only in a
                                     core reset)
0x024        MISMATCH_COUNT   RO     15:0
0x028        TAG_ERROR_COUNT  RO     15:0
0x02C        STALE_COUNT      RO     15:0
0x030        DOUBLE_COUNT     RO     14:0 set bits of the double-loss bitmap
0x034        SINGLE_COUNT     RO     14:0 set bits of the single-loss bitmap
0x038        DONE_COUNT       RO     15:0 completed stripes
0x03C        BITMAP_CMD       WO     as the bitmap update word, reads zero
0x400-0x7FC  COEFFICIENT      RW     word (address - 0x400) / 4 of the
                                     coefficient SRAM
============ ================ ====== ===========================================

Counters hold at their maximum. A write to ``LAYOUT``, ``FAILED0``,
``FAILED1`` or ``COEFFICIENT`` is refused while ``CTRL.RUN`` is set. A
``LAYOUT`` write is also refused when N is below 2 or above 16, GROUP_LOG2 is
not 4, 5 or 6, or N + 2 exceeds G. A ``FAILEDn`` write with VALID set is
refused when DRIVE is not below G. A refused write changes nothing and sets
``ERROR.REFUSED`` before it is acknowledged.

The other ``ERROR`` bits, ``MISMATCH``, ``STATUS.HALTED``, ``MISMATCH_COUNT``,
``TAG_ERROR_COUNT``, ``STALE_COUNT`` and ``DONE_COUNT`` change within four
``core_clk`` cycles of the event that causes them. The cycles count from the
edge that accepts the survivor beat or the last East beat of a stripe, or from
the scan read that finds a mismatch. ``rp_irq`` is high while any bit of
``ERROR`` that ``IRQ_ENABLE`` selects is set, after up to three ``cfg_clk``
cycles.

Setting ``CTRL.RUN`` means writing 1 to it while it is clear. It toggles the
epoch and clears ``STATUS.HALTED``. A write that leaves ``CTRL.RUN`` as it is
changes nothing.

7. Register port
================

The register port is a four-phase handshake on ``cfg_clk``. The host raises
``rp_req`` with ``rp_we``, ``rp_addr`` and ``rp_wdata`` stable, the block
raises ``rp_ack`` with ``rp_rdata`` valid, the host drops ``rp_req``, and the
block drops ``rp_ack``. The host holds the request fields until it sees
``rp_ack``. ``rp_ack`` falls at the first ``cfg_clk`` edge at which ``rp_req``
is low. An access is acknowledged within 24 ``cfg_clk`` cycles, except a
``BITMAP_CMD`` write, which also waits for the bitmap port (up to 300
``core_clk`` cycles after a core reset).

The bound covers every request that the port takes: one raised while the port
is out of reset, counted from its raise, and one that section 8.2 has taken
after a configuration reset, counted from the later of its raise and the rise
of ``cfg_rst_n``. An access taken after a configuration reset that abandoned a
``BITMAP_CMD`` write also waits for that write. The bound does not cover a
request that a reset left unacknowledged: an access in flight when a
configuration reset began, or a request that section 8.2 does not take after
the reset. The port never takes such a request while ``rp_req`` stays high. The
host drops ``rp_req`` for at least one ``cfg_clk`` cycle and raises it again,
and the bound then counts from the new raise.

8. Resets
=========

Each reset is asynchronous at its pin, synchronized in its own clock domain
and acts synchronously. Each must be held low for at least 16 ns with both
clocks running. While a domain is in reset its ports accept no transfer.
From the third rising edge of its clock after the reset pin falls until the
reset ends, ``sv0_tready``, ``sv1_tready``, ``bu_ready``, ``rq_valid`` and
``rc_tvalid`` are low during a core reset, and ``rp_ack`` and ``rp_irq`` are
low during a configuration reset. Before that edge, as at power-up, these
outputs are undefined and the environment must ignore them. The ports return
to operation within four cycles of their clock after the reset pin rises.

8.1 Core reset
--------------

A core reset clears every register and all work, and keeps the SRAM contents
and the epoch.
Since the set-bit counters restart at zero, the block then clears both bitmaps
itself, which takes 256 cycles with ``STATUS.CLEARING`` set and ``bu_ready``
low. ``CTRL.RUN`` may be set during the clear, and no stripe is admitted before
it ends. Survivor beats are accepted from the first cycle after the reset and
dropped as stale until firmware sets ``CTRL.RUN``. No request is issued until
then. Setting ``CTRL.RUN`` toggles the epoch, so every beat of a read made
before the reset is dropped as stale after it too, whatever the fabric's
latency, and firmware may set ``CTRL.RUN`` without waiting for the fabric.
The epoch is one bit, so a run is told apart only from the run before it.
Firmware sets ``CTRL.RUN`` only when the fabric holds no read made before
``CTRL.RUN`` was last set, across core resets as across clears of the run
bit (section 5.6). The epoch has no defined value after power-up. In
releases 1.0 to 6.0 a core reset clears the epoch, so there firmware sets
``CTRL.RUN`` after a core reset only when the fabric holds no read of the
block.

A register access waits until the core has left reset. An access that was in
flight when the core reset began is acknowledged. A write may or may not have
taken effect, and a read returns zero or the value it read. An access raised
less than 12 ns after ``core_rst_n`` falls may count as in flight. A request
still held from before the reset is never executed again.

8.2 Configuration reset
-----------------------

A configuration reset abandons the access in flight. The host sees no
acknowledge for it, and it may or may not have taken effect in the core. The
core side completes its half of the handshake, and the held address, data and
write enable keep their values until it has, so the core never sees them
change under a request. After the reset the port accepts a new access only
once it has seen ``rp_req`` low.

In release 3.1 the edges that decide are fixed by the reset pin. Let E1 be
the first rising edge of ``cfg_clk`` after ``cfg_rst_n`` rises, E0 the last
one before it, and E(k) the edge k cycles from E1. The synchronized reset
holds from the third rising edge after the pin falls to E2, so a reset of
the minimum 16 ns holds at E-1 to E2. A request that is high at E3 is taken
after the reset if ``rp_req`` was low at E0, E1 or E2, and otherwise never
until the port has seen ``rp_req`` low after the reset (section 7). This
holds from power-up, whatever the port held before the reset. The table
below gives, for a configuration reset of 16 ns, a request raised in each
cycle from six before ``cfg_rst_n`` rises to two after and then held
(cycle c starts at E(c) and the request is first high at E(c+1); cycle 0 is
the one in which the pin rises), a request held through the whole reset,
and a request that drops for one cycle in the last cycles of a longer reset
and rises again. It holds with the core reset asserted too, at power-up as in
mid-traffic. The access taken at E-5 in cycle -6 can set ``rp_ack`` at E-2 at
the earliest, so the host samples that acknowledge at E-1, before the third
rising edge after the pin falls, where section 8 leaves ``rp_ack`` undefined.
The host ignores it, and no acknowledge follows at E0 or later. Rows
marked * differ from releases 1.1 and 3.0.

============================== =========== ========================= =========================
Request                        First high  Release 3.1               Releases 1.1 and 3.0
============================== =========== ========================= =========================
raised in cycle -6             E-5         never (an access taken    as 3.1
                                           before the reset is
                                           abandoned)
raised in cycle -5             E-4         never, as cycle -6        as 3.1
raised in cycle -4 (the pin    E-3         never, as cycle -6        as 3.1
falls in it)
raised in cycle -3             E-2         never, as cycle -6        as 3.1
raised in cycle -2             E-1         never                     never
raised in cycle -1 *           E0          never                     taken after the reset
raised in cycle 0, as the pin  E1          taken after the reset     taken after the reset
rises
raised in cycle 1              E2          taken after the reset     taken after the reset
raised in cycle 2              E3          taken (the first cycle    taken
                                           out of reset)
held through the whole reset * before the  never                     never from a known
                               reset                                 state; from power-up
                                                                     unknown in a netlist, or
                                                                     taken in some start
                                                                     states
low at E(d) only, d <= -1, in  ..          never                     taken after the reset
a longer reset *
low at E0, E1 or E2 only, in   ..          taken after the reset     taken after the reset
a longer reset
============================== =========== ========================= =========================

"Never" means never until ``rp_req`` has dropped: the host then drops and
raises the request (section 7). A request taken after the reset was
acknowledged within 10 ``cfg_clk`` cycles of the later of its raise and the
pin's rise in the release 3.1 runs. Releases 1.1 and 3.0 take a request that
was low at any edge of the synchronized reset, so in a longer reset they
take one raised anywhere in it, where release 3.1 takes one raised in the
reset's last two cycles or as the pin rises.

8.3 Both resets
---------------

The two resets may be asserted together or in any order. The block starts as
after a core reset, and no register access is executed without a request. In
releases 1.0 to 6.0 a configuration reset whose synchronized reset begins in
the first cycles after the core leaves reset can execute the last access
before the resets again.
