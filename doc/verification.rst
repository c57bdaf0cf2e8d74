.. ============================================================================
.. verification.rst
.. KAVA-RBE testbench and test plan
.. ============================================================================

=====================================
KAVA-RBE Verification
=====================================

1. Testbench
============

The block is verified by a self-checking top-level testbench that is written
from the KAVA-RBE Interface Specification alone and checks the design through
its ports. It runs in Verilator (``--binary --timing``) from the repository
root, one run per plusargs entry of ``design.json``, and prints ``BENCH PASS``
as its last line only when every check of the run has passed. The first failed
check prints ``BENCH FAIL`` with the reason and ends the run.

The testbench consists of the modules below.

=========================== ==================================================
Module                      Function
=========================== ==================================================
``kava_rbe_tb``             clocks, resets, register host on ``cfg_clk``,
                            bitmap updates, firmware steps and the runs
``kava_rbe_tb_fabric``      drive fabric: answers read requests after a set
                            latency on the stream that the request names
``kava_rbe_tb_scoreboard``  request, East, bitmap and port checks against the
                            model
``kava_rbe_tb_pkg``         GF(2^8), layout, survivor order and chunk data
=========================== ==================================================

Chunk data is a fixed function of stripe, position and beat. Data chunks hold
a 64-bit mix of the three numbers, and P and Q are computed from the data
chunks of the stripe, so every East beat has one correct value that the
scoreboard knows without storing any stripe.

The core clock takes its period from ``+period_ns`` (1.0 ns by default). The
configuration clock runs at 4.0 ns with a start phase drawn from ``+seed``, so
different seeds place the two clocks differently. Every random choice comes
from ``$urandom`` seeded by ``+seed``. A watchdog ends a run after 1 ms of
simulated time, and every wait for the design has its own limit, so a hang
fails the run with a message. Inputs driven by test tasks change 0.1 ns (core)
or 0.2 ns (configuration) after the clock edge, because the simulator lets a
task that resumes on an edge change an input before the block samples it.

2. Reference model and cases
============================

The reference model (``model/kava_rbe_model.py``) holds GF(2^8) arithmetic
with polynomial 0x11D and generator 2, the layout and lost positions, the
survivor order, the pattern numbers and the 171 coefficient words, the queue
order rules, the East order and a throughput estimate. Its unit tests
(``python3 model/test_kava_rbe_model.py``) check hand-computed values such as
2 x 0x80 = 0x1D and 0x80 x 0x80 = 0x13, every inverse, and the rebuild of every
pattern at N of 2, 3, 15 and 16.

``model/gen_cases.py`` writes the cases that the testbench reads with
``$readmemh``. They are committed, and each file starts with a line that names
its generator.

======================== ====================================================
File                     Contents
======================== ====================================================
``stripes.hex``          one 128-bit record per stripe of a scenario: layout,
                         failed drives, stripe, bitmap, expected mismatch,
                         lost positions, pattern and the signature of the
                         stripe's East beats
``coefficients.hex``     the 256 coefficient words, 171 of them used
``estimates.hex``        model estimates of the first stripe, the stripe
                         spacing and beats per cycle at N of 16 and 15
======================== ====================================================

The cases hold every loss class (one data chunk, P, Q, two data chunks, data
and P, data and Q, P and Q) and every higher lost position from 0 to 17. The
testbench recomputes the lost positions and pattern of every record and fails
if they differ from the model. At each completion it compares the fold
of the stripe's East beats with the model's signature.

3. Checks
=========

The checks below run in every run. Section numbers refer to the KAVA-RBE
Interface Specification.

============================================== ================================
Check                                          Specification
============================================== ================================
Request fields: drive = (stripe + k) mod G,    3.1, 3.2, 4.1
tag position and epoch, slot bit 5 = port
Stream alternates with the request count       5.2
since the run bit was set
Slot of a new request has no beats still due   5.2
Survivors of each group in ascending order,    4.2, 5.2
N requests of a group in a row, groups of a
stripe in order 0 to 63
No single-loss group starts while a            5.2
double-loss stripe has a group left
No single-loss group starts from 7 cycles      5.1, 5.2
after the handshake of a watched double-loss
set to the stripe's first request
A stripe starts only with its bit set, never   5.1, 5.4, 5.5
while it is held (no stripe held twice), and
a descriptor is reused only after completion
East beat identity, data bit-exact and         3.4, 4.3, 4.4, 5.4
``rc_tlast``, in the order the groups were
requested, lost0 before lost1
Stripe signature against the model             4.3, 4.4
Bitmap bit cleared only at completion, kept    5.4, 5.5
when set again while held (bitmap model,
``DOUBLE_COUNT``, ``SINGLE_COUNT``,
``DONE_COUNT`` read with East held)
Valid and payload held until taken on ``rq``   1, 5.6
and ``rc``
``sv0_tready`` and ``sv1_tready`` high out of  5.3, 8
reset, core ports closed in a core reset,
``rp_ack`` and ``rp_irq`` low in a
configuration reset
Acknowledge within 24 ``cfg_clk`` cycles       7
(BITMAP_CMD within 100), never without a
request
============================================== ================================

4. Runs
=======

The sign-off bench holds twelve runs, the most that sign-off takes, and each
also runs on the synthesized and final netlists. They are listed below with
what each covers. All of them together take about 17 seconds in Verilator,
against a limit of 40 seconds. Four more runs (marked RTL only) run in the
simulator on RTL alone, in ``make bench-rtl``, which continuous integration
calls. They add seeds of random runs, and the test-mode run, which cannot run
on a netlist because ``scan_en`` shifts its chains there.

================================ ===================================================== ===========
Run                              Coverage                                              Sections
================================ ===================================================== ===========
``+test=workload``               five back-to-back 16+2 double-loss stripes, latency   4, 5.2, 5.4
                                 40, throughput and power window figures, idle
                                 window of 2,000 cycles, then a bitmap update after
                                 idle
``+test=n15``                    four 15+2 double-loss stripes at latency 40 with      5.1, 5.2,
                                 ``beats_per_cycle``, then single-loss updates 0 to    5.5
                                 11 cycles after the previous completion (scanner
                                 stopping), three 16+2 stripes at latency 240, and
                                 drops of the youngest single-loss descriptor in
                                 two queue fills (section 4.2)
``+test=mixed +seed=1``          double-loss bit set at each of the 16 request         5.1, 5.2,
                                 positions of a single-loss group, dense bitmap row    5.4, 5.5
                                 with updates and commands, set and clear of held
                                 stripes, other bitmap, updates from 3 cycles before
                                 to 3 after a completion, double-loss stripe meeting
                                 a queue full of single-loss stripes
``+test=backpressure +seed=2``   four layouts (N 5, 2, 12, 14; G 16 and 64),           1, 3.2, 5.2
``+test=backpressure +seed=3``,  random ``rq`` and ``rc`` back pressure, random        5.4
RTL only
                                 latency,
                                 interleaved and reordered bursts, gaps
``+test=errors +seed=4``         register map, reserved bits, unmapped addresses,      5.1, 5.3,
                                 coefficient window, refused writes, interrupt         6
                                 masking, layout mismatches (no loss, one loss in
                                 the double bitmap, two in the single), bad tags,
                                 stale epoch, early and missing ``tlast``, error
                                 counters held at their maximum
``+test=core_reset +seed=5``     core reset of 16 ns in three traffic phases and in    8, 8.1
``+test=core_reset +seed=10``,
RTL only
                                 the bitmap clear, first access and first update
                                 after it, stale beats, SRAM kept, access in flight,
                                 held run-bit write not replayed
``+test=cfg_reset +seed=6``      configuration reset of 16 ns in traffic and at 14     8, 8.2
                                 offsets into a transfer, request dropped or held,
                                 registers old or new and nothing else changed
``+test=both_resets +seed=7``    both resets in random order and overlap in traffic,   8.3
``+test=both_resets +seed=9``,   and at 14 offsets into a coefficient write
RTL only
``+test=drive_failure +seed=8``  second drive failure during single-loss rebuilds,     5.1, 5.5,
                                 early double-loss updates, run bit cleared and set,   5.6
                                 then descriptor reuse at N = 2 (section 4.1)
``+test=double_first +seed=11``  double-loss sets on an idle block and behind the      5.1, 5.2,
                                 scan after each request of a single-loss group        5.5
                                 at N = 8, wait limits and figure, double-loss
                                 bits of held single-loss stripes, then double-loss
                                 sets while every slot is full and a single-loss
                                 group has sent nothing (section 4.3)
``+test=drop_rounds +seed=12``   a drop at a full queue with the youngest single-loss  5.1, 5.2,
                                 stripe at each descriptor, run bit cleared with       5.6
                                 stripes part-way (section 4.4)
``+test=test_mode +seed=13``,    ``scan_en`` and ``test_mode`` raised between          2
RTL only                         rebuilds, without a reset (section 4.5)
``+test=coef_access +seed=15``   coefficient reads back to back while 120 single-loss  4.4, 6, 7
                                 and 40 double-loss stripes at N = 2 change the
                                 pattern every few hundred cycles (section 4.6)
================================ ===================================================== ===========

4.1 Descriptor reuse
--------------------

The drive failure run ends with 48 stripes at N = 2 over 16 drives, with
drives 0 and 1 failed, so that both classes occur and every descriptor holds
several stripes in turn. Each stripe, once its first request is seen, has its
bit in the other bitmap set and cleared again, and its own bit must still be
cleared at completion. The run bit is cleared while descriptor 13 is part-way
through a stripe and then set again, so a descriptor that took part of a
stripe is used afresh and must start at group 0. Coefficient words are
read through the register port throughout and compared with the loaded
values. Pattern changes are few in this run, so reads that meet the fetch of
a new pattern word are left to the run of section 4.6. The run
prints the number of stripes that each descriptor held (from tag bits 9:6)
and fails when one held fewer than two.

4.2 Drops and long latency
--------------------------

The drop test uses the same layout. One single-loss stripe is started, then
requests are held while 15 more are set 200 cycles apart, so that they are
admitted in that order and none has sent a request. Twelve double-loss stripes
follow. Once requests resume, every double-loss stripe must start before the
started stripe completes and before any other single-loss stripe starts, and
the three single-loss stripes that were not dropped must start next in
admission order. Fourteen more double-loss stripes then meet the dropped
stripes, which were queued again in another age order, with the same checks.

The spacing of successive 16+2 stripes at a fabric latency of 240 cycles must
stay within 16 cycles of 4,096, because staging covers 256 cycles of latency
at two beats per cycle. At this latency every slot of a bank is in use, so a
free slot that the request builder misses shows as a longer spacing.

4.3 Double-loss stripes first
-----------------------------

The double-first run uses N = 8 over 16 drives with drives 0 and 1 failed, so
that 9 of every 16 stripes lose two chunks and 2 lose one. A double-loss
stripe in row 250 of the map is set on an idle block and rebuilt first, which
leaves the scan of the double-loss map above the rows used next. Its first
request must come within 11 cycles of the handshake. Each later double-loss
stripe is set through the North port three rows below the one before, from row
120 down, so that it lies in a word that the scan has passed. Each set follows
1 to 8 requests of a single-loss group (each count twice), 0 to 2 cycles after
the request.

From the handshake of each set to the first request of its stripe, no
single-loss group may start, except one whose first request comes at most 6
cycles after the update (KAVA-RBE Interface Specification, section 5.1). Such
groups are printed. The requests left of a group already started may go
between.

The run has two parts. In the first, three single-loss stripes are set on an
idle block and the set follows a request of group 0 or group 2 of the first,
so that slots are free and the figure of the specification's section 5.1
applies. The first request must then come within 11 cycles of the handshake,
or within 2 cycles of the last single-loss request before it, whichever is
later. The run bit is cleared after each set and the bits are cleared. In the
second part, four single-loss stripes are kept set with one running, so that
every slot is in use, and that figure does not apply. The wait is then held to
15 + 4N cycles (47 at N = 8). This bound adds 5 cycles for the update to reach
the bitmap port behind an operation in progress and a completion clear, 3
cycles for its read, its write and the read of its word, the 7 cycles from
that read to the request (specification, section 5.2), and 4 cycles for each
of the N - 1 requests left in the started group and for the stripe's first
request, because two streams of one beat per cycle free one slot every 4
cycles. The run prints each wait and the largest of the second part as
``double_wait_cycles``.

The double-first run goes on with two single-loss stripes whose double-loss bits
are set while descriptors hold them, one queued and one running at group 8,
between two other single-loss stripes. All four must complete within 40,000
cycles, and a stall of 3,000 cycles without a request or East beat fails the
run. The first of the two then meets a layout mismatch, since drive 1 has not
been recorded. Firmware clears the run bit, records drive 1, clears the error
and sets the run bit again, after which both stripes must be rebuilt as double
losses.

The double-first run then holds survivor beats, so that the 64 slots fill with the
first 8 groups of a single-loss stripe and its ninth group can send nothing. A
double-loss stripe is then set, and beats resume 0, 10 or 20 cycles later, in
three rounds. The ninth group has sent no request, so it must not start before
the double-loss stripe. The RTL first written for the waiting rule failed this
run. It chose the group before a slot was free and sent its first request 15
cycles after the set, once beats resumed. The same cause showed in a Verilator
run of the double-first test with ``+seed=4`` (a single-loss group starting 8
cycles after the set). The queue now chooses a group only with a slot free for
its first request, and both runs pass.

4.4 Drops at every descriptor
-----------------------------

The drop run uses the layout of section 4.1 in 30 rounds. Each round starts
one single-loss stripe, holds requests, and fills the queue with 14 unstarted
single-loss stripes and one double-loss stripe, which is admitted after 1 to
15 of them. Requests then resume, and once the double-loss stripe completes a
last single-loss stripe takes its descriptor as the youngest, while the
started stripe goes on. A second double-loss stripe is set. It must take that
same descriptor, since the youngest single-loss descriptor that has not been
chosen for a group is dropped, and it must start before any single-loss group
(the check of section 3). The run bit is then cleared with the started stripe
and the second double-loss stripe part-way, and the round's bits are cleared.

Each admission point is used in two rounds in a row, so that the descriptor
left part-way by the first round holds the first double-loss stripe of the
second, which must start at group 0. The run prints the drops and the
restarts after a part-way stripe by descriptor. It fails unless every
descriptor but the started stripe's took a drop and every descriptor started
a stripe after holding one part-way across a run-bit clear. Which descriptor
an admission point reaches depends on the block's choice of a free
descriptor, so this coverage check would fail, and not pass silently, if that
choice changed.

4.5 Test mode between rebuilds
------------------------------

The interface requires ``scan_en`` and ``test_mode`` low in operation, and in
RTL they only open the clock gates (the scan chains are stitched in layout).
The test-mode run rebuilds three stripes of the layout of section 4.1, then
raises ``scan_en`` and ``test_mode`` with the block idle and the run bit set,
and lowers them again. This is done four times: both for 64 cycles, each
alone for 64 cycles, and both for one cycle. Every gated register then takes
the edges of its idle state, so an accumulator entry that held a segment
restarts from zero. The rebuilds that follow, without a reset, must stay
bit-exact, with no tag error, and ``STATUS.BUSY`` must fall at the end. The
run checks the test clocking of the RTL and no rule of the interface. It does
not apply to the netlist, where ``scan_en`` shifts the chains.

4.6 Coefficient reads against pattern changes
---------------------------------------------

The coefficient run uses the layout of section 4.1 with all 171 pattern words
loaded. Single-loss stripes of patterns 153 and 170 follow one another, three
set at a time, and each double-loss stripe is set 20 to 500 cycles after the
one before it completes. It takes over from the running single-loss stripe at
a group boundary, and that stripe resumes after it. The East stream then
changes pattern about every 500 cycles. With the run bit set, the register
port reads random pattern words back to back and compares each with the
loaded value, about 3,570 reads in 128,500 cycles.
Coefficient writes are refused while the run bit is set (KAVA-RBE Interface
Specification, section 6), so only reads can meet the fetch of a new pattern
word. The reads keep to the ``cfg_clk`` rhythm, so random East back pressure
(80% ready), fabric latency (10 to 80 cycles) and gaps place the pattern
changes at every core cycle of it. Every East beat is checked bit-exact, and
the bitmap counts, tag errors and ``ERROR`` are checked at the end. The run
took 2.0 seconds in the sign-off bench run that added it.

4.7 Failing designs
-------------------

Each run of sections 4.3 to 4.6 was seen to fail on the designs below, in
four-state simulation from X. The copies were made for this purpose and are not
kept. Those marked as older were made from the RTL before the rule on waiting
double-loss stripes, and the runs on them had the group check of section 4.3
relaxed, so that only the fault of the copy shows.

============== ============================================= ==================================================
Run            Design                                        Result
============== ============================================= ==================================================
double_first   RTL before the rule on waiting double-loss    FAIL, a single-loss group starts 10 cycles after
               stripes                                       the set
double_first   copy without the scan jump on a set           FAIL, wait 131 cycles against a limit of 11
double_first   copy that counts only double-loss             FAIL, no request or East beat for 3,000 cycles
               descriptors as holding a double-loss bit      with the double-loss bits of two held
                                                             single-loss stripes set
drop_rounds    RTL before the rule on waiting double-loss    FAIL, a single-loss group starts 13 cycles after
               stripes                                       the set
double_first   RTL with the waiting rule but without the     FAIL, a single-loss group starts 15 cycles after
               slot condition of the group choice, and the   the set
               RTL before the rule
drop_rounds    older copy with the age bit of descriptors 11 FAIL, the second double-loss stripe takes
               and 9 inverted in the drop rule               descriptor 0, not descriptor 11
drop_rounds    older copies with the age bits of 5 and 12,   FAIL in each
               14 and 3, 2 and 1, 15 and 7 inverted
drop_rounds    older copy without the group reset of         FAIL, descriptor 13 sends a request for a stripe
               descriptor 13                                 without its bit set
test_mode      older copy with the test enable of one data   FAIL, East data of a stripe wrong in its upper
               clock gate of accumulator entry 13 held low   32 bits
coef_access    copy with the coefficient SRAM clocked on     FAIL, East data of stripe 525 position 17 beat 0
               the falling edge of ``core_clk``              wrong at 8,837.5 ns. In Verilator it failed
                                                             with seeds 1 to 40, by 51 us at the latest,
                                                             on East data or on a coefficient read
============== ============================================= ==================================================

5. Figures
==========

The workload run prints the figures below. The N = 15 run prints
``beats_per_cycle`` as well, the double-first run prints
``double_wait_cycles``, and the scan progress run prints the three waits of
section 9.

============================ ===================================================
Figure                       Definition
============================ ===================================================
``stripe_cycles``            largest of the first stripe's cycles from its first
                             request to its last East beat and the cycles between
                             the last East beats of successive stripes
``beats_per_cycle``          survivor beats accepted in the 4,096 cycles after
                             the first stripe's first beat, divided by 4,096
``sustained_start_ns``       completion of the first stripe
``sustained_end_ns``         completion of the fourth stripe
``idle_start_ns``            start of the idle window, run bit set, nothing
                             pending
``idle_end_ns``              end of the idle window, 2,000 cycles later
``double_wait_cycles``       largest number of cycles from the handshake of a
                             double-loss set to the stripe's first request, with
                             every slot in use (section 4.3)
``scan_flood_wait_cycles``   cycles from the handshake of a double-loss set in
                             an update flood to the stripe's first request
                             (section 9.2)
``scan_sets_wait_cycles``    the same for a stripe set ahead of a stream of sets
                             of a held stripe (section 9.2)
``scan_sweep_wait_cycles``   the same for a stripe set while another double-loss
                             stripe waits, which the scan reaches after a full
                             pass (section 9.2)
============================ ===================================================

The model's estimate of the first stripe (4,155 cycles) and of the spacing
(4,096 cycles) is printed beside the figures.

6. Review findings
==================

Each finding of the design review that a simulation can show has the run or
check listed below.

====================================================== =========================================
Finding                                                Run or check
====================================================== =========================================
Deadlock when a double-loss stripe arrives in          ``mixed``, group order checks
mid-group
Stripe figure definition                               ``workload``
Odd N below two beats per cycle                        ``n15``
Stripe queued twice                                    no stripe held twice, descriptor reuse
                                                       check, dense row and updates at
                                                       completion in ``mixed``
Clock gates keep out resets and updates                update after the idle window
                                                       (``workload``), updates as the scanner
                                                       stops (``n15``)
Core reset leaves stale state                          ``core_reset``
Layout and bitmap class disagree                       ``errors``
Queued stripes still read a dead drive after a second  ``drive_failure``
failure
Class mismatch deletes double-loss stripes             ``drive_failure``, ``errors``
Completion clear erases a newer set                    ``mixed`` (set while held, set around
                                                       completion)
Core reset replays an acknowledged write               ``core_reset`` (held run-bit write)
Configuration reset changes held address and data      ``cfg_reset``, ``both_resets``
====================================================== =========================================

7. Not covered
==============

The testbench does not saturate ``MISMATCH_COUNT`` or ``DONE_COUNT``, which
would take thousands of stripes, and does not cover scan shift or the
clock-tree findings, which the flow scripts cover. A configuration reset that
clears the held address and data bit by bit cannot be seen in RTL
simulation, where all bits change together, so the reset runs check only
that a register ends with its old or its new value.

Some faults of the RTL cannot be seen at the ports at all, for the reasons
below.

- An accumulator entry always takes beats from both lanes, because the
  requests of a group alternate streams. The lane 0 beat writes the same
  descriptor and group as the lane 1 beat, before the entry completes, so a
  fault in the metadata write of a beat from lane 1 alone changes nothing.
- The row of a bitmap read-modify-write is read only in the write cycle that
  follows the taking of the operation, and every take loads it. Loading the
  row in other cycles changes nothing.
- A busy term of the scanner's clock gate that keeps the gate open in more
  cycles leaves every result in place. The first request after an update to
  an idle block then comes one cycle later (10 cycles after a double-loss set
  instead of 9), still within the 11 cycles that the interface allows, and
  the clock activity rises, which only the idle power check measures.
- A descriptor is never chosen for a group in the cycle that writes it. A new
  descriptor is chosen at the earliest a cycle after its write, the choice
  waits in the cycle of a drop, and a write into a free descriptor meets a
  choice among held ones. A probe in a copy of the RTL saw no such cycle in
  any run. Which of the group reset and the group step wins in that cycle
  therefore cannot be seen. The drop run of section 4.4 checks the
  reset itself through the restarts after a part-way stripe.
- Outside test mode a clock gate's test enable is low, so a fault that holds
  it low shows only in test mode. The run of section 4.5 shows it for the
  data gates of the accumulator entries.

8. Checks beside the sign-off command
=====================================

Some targets of the specification are not measured by the sign-off command.
``make signoff-own`` measures them on the final layout under
``build/kava_rbe/final``, or on the placed design with ``OWN_STAGE=place``.
``OWN_NETLIST``, ``OWN_DEF`` and ``OWN_SPEF`` name other files. Each check
prints one line with its verdict and figure, and exits non-zero on a miss, on
a missing file or tool, and on a log or report that it cannot read. Misses
stand in ``signoff/pending``. The checks are listed below.

===================== ======================= ===============================================
Target                Make target and script  Method
===================== ======================= ===============================================
scan shift            ``own-scan``            Four-state simulation of the netlist at
                      ``scan_shift_tb.sv``    100 MHz with ``scan_en`` and ``test_mode``
                                              high. A random pattern is shifted through all
                                              16 chains and compared at ``scan_out`` after
                                              the length of each chain, inverted for an odd
                                              length.
outputs after reset   ``own-reset``           RTL and netlist from X, with both resets held
                      ``reset_x_tb.sv``       for 16 ns and both clocks running. The nine
                                              control outputs are checked in every cycle
                                              from the third clock edge of the reset on.
clock insertion and   ``own-clock``           Arrival of ``core_clk`` and ``cfg_clk`` at
skew                  ``clock_tree.tcl``      every flop, latch and SRAM clock pin, with
                                              propagated clocks and extracted parasitics,
                                              at SS, TT and FF, without the OCV derates.
                                              Where the constraints limit the slew on
                                              clock paths, the slew at every pin of the
                                              tree is held to it.
SLVT share            ``own-slvt``            SLVT instances over all standard cells of the
                      ``slvt_share.py``       routed netlist. Fill, tap and decap cells are
                                              left out.
idle power            ``own-power``           The workload run on the final netlist dumps
                      ``power_ratio.tcl``     its nets. Standard-cell power at TT with
                                              extracted parasitics is read over the idle
                                              and sustained windows that the run prints.
                                              The SRAM macros are left out.
utilization and       ``own-floorplan``       Synthesized cell and SRAM area over the core
outline               ``floorplan_target.py`` rows of the floorplan DEF (53% within one
                                              point), and the core aspect ratio (1.5 within
                                              5%).
spare cells of the    ``spare-check``         The base's layout is dumped with its
base                  ``spare_dump.tcl``,     connections, clock leaves, chains and the
                      ``spare_check.py``      setup slack of every control flop at SS in
                                              ``func``, and held to the rules of the
                                              specification, section 14: ties, open
                                              outputs, regions, reach of each spare type,
                                              leaves, chains, port leaves and the 100 ps
                                              margin. ``spare-faults`` runs it on three
                                              faulted copies, each of which must fail on
                                              its own rule.
hand-off views        ``views``               The views read in fresh sessions with the kit
                      ``view_check.py``       alone. LEF size and pins against the final
                                              DEF and GDS, netlist ports against the LEF
                                              and each Liberty model, each model's setup,
                                              hold and clock-to-output at the ports
                                              against flat timing of the netlist with its
                                              SPEF within 5 ps, and each mode's SDC read
                                              back with no warning or unmatched object.
===================== ======================= ===============================================

The kit's cell models are copied under ``build/own`` for the L, R and SL
flavours by ``cell_models.py``, with 10 ps on each flop and latch output.
Without that delay, a flop many buffers down the zero-delay clock tree takes
the new value of a flop nearer the root, and a chain skips a stage. SRAM
power rests on the typical view of the macros, and the ratio leaves it out.

The power run starts from X and takes the reset, as the other runs do. From X
the workload once stopped at 757.5 ns with a slot reused while beats were
still due. The cause was the testbench's fabric model, which took a request
that the block showed in the two core cycles before the reset synchronizer
asserts the internal reset, when the outputs are undefined (KAVA-RBE Interface
Specification, section 8). The fabric model now ignores handshakes until the
reset has acted. The workload then passes in four-state RTL simulation from X,
and its gate-level runs passed in the second whole sign-off run (Runs
signoff_full and scan_out_buffers, section 1).

Each check was seen to fail on the inputs listed below.

===================== ============================================ =================================
Check                 Failing input                                Result
===================== ============================================ =================================
scan shift            chain 3 given 524 flops, one more than       FAIL at cycle 524
                      stitched
scan shift            netlist of global placement, before          FAIL at cycle 522 on chain 0
                      stitching
scan shift            no chain report                              FAIL
outputs after reset   the design as it stands                      FAIL on ``rc_tlast`` and
                                                                   ``scan_out``
clock insertion and   placed DEF without a clock tree              FAIL, 10,060 ps insertion and
skew                                                               9,907 ps skew at SS
clock insertion and   missing DEF                                  error
skew
clock insertion and   constraints with a clock-path slew limit of  FAIL, 73.7 ps at SS
skew                  50 ps
SLVT share            final netlist with every RVT cell renamed    FAIL, 76.8%
                      SLVT
SLVT share            missing or empty netlist                     FAIL
idle power            log of a workload run that stopped with      error, no window figures read
                      BENCH FAIL
utilization and       final netlist, fill cells included, in       FAIL, 93.4%
outline               place of the synthesized one
utilization and       release 1.1 netlist given as the base's      FAIL, no spare cell
outline               (``--spares``)
spare check           release 1.1 layout without a table           FAIL, 1,472 items
spare check           base with group 28 removed                   FAIL on table and port
spare check           base with ``spare_00_nand0`` driving         FAIL on tied and open
                      ``spare_00_nor0``
spare check           base with a spare flop moved behind the      FAIL on leaf
                      issue queue's entry gate 3
spare check           hand-written facts, good and with each of    good passes, each fault fails on
                      the three faults or cut short                its own rule
spare check           release 5.0 layout at a 155 ps margin, its   FAIL on margin and table
                      list of six endpoints below it less one
spare check           the same list with a name that is not in     FAIL on margin and table
                      the layout
spare check           the same list with a line without a reason   FAIL on input
spare check           hand-written facts with a margin list, whole passes, each fault fails on its
                      and with an endpoint left out, bad lines or  own rule
                      a stale name
view check            LEF with ``sv0_tvalid`` moved 0.096 um east  FAIL on the LEF against the DEF
                                                                   and the GDS
view check            TT Liberty with the setup table of           FAIL on Liberty timing at TT,
                      ``sv0_tvalid`` raised by 20 ps               888.9 ps in the model against
                                                                   906.0 ps flat
view check            func SDC naming ``rq_ready_n`` for           FAIL on the SDC read-back, a
                      ``rq_ready``                                 warning and an unmatched object
view check            FF SPEF missing                              FAIL on the view files
view check            the project's func constraints given as the  FAIL on the machine-path item,
                      view                                         and on Liberty and insertion
view check            timer command naming no program              FAIL on all six timer items
===================== ============================================ =================================

A level can name the control endpoints that cannot keep the 100 ps margin
in a margin list, which ``SPARE_CHECK_LIST`` passes to the spare check as
``--margin-list``. Each line holds the register as the check names it, the
slack in ps that the level records for it and a reason, which runs to the
end of the line. Lines that begin with ``#`` are comments. An internal
endpoint is listed only after threshold swaps were tried on it, and its
reason says so. A listed endpoint below the margin is reported on a LISTED
line with its measured slack beside the listed one, and a listed endpoint
that meets the margin on a NOTE line. Neither fails the check, and any
unlisted endpoint below the margin still does. A listed name that is no
control endpoint within reach of a spare fails on margin. A line without a
reason, a slack that is not a number, a pin in place of a register, a name
given twice and an unreadable list fail on input. Negative slack is left to
sign-off's timing and printed on a NOTE line.

When ``SPARE_MARGIN_LIST`` names the list in the final spare stage, the
spare table marks each listed endpoint with a line of the form ``limited
ENDPOINT SLACK_PS full-layer-release-only``, where the slack is that of the
flow's own extraction. Such an endpoint can be fixed by a full-layer release
only. Without the variable the stage writes the same table, DEF and database
as before. The check fails on table when the limited lines and the list name
different endpoints, and when a table has limited lines but no list is
given. With a list, ``spare-check`` also runs the fault ``list_dropped``, a
copy of the list without its first endpoint against the same facts, which
must fail on margin.

9. Release 1.1 scan progress runs
=================================

Release 1.1 changes the order in which the bitmap port serves its
requesters and the rule by which a set moves the scan (KAVA-RBE Block
Specification, section 3.4). In release 1.0 an update taken every two cycles
left the scanner no read, and a set in a row ahead of a waiting double-loss
stripe moved the scan back to that row. The runs of this section hold the
bounds that release 1.1 gives at the ports while North offers updates at its
highest rate, that is with ``bu_valid`` held high and a new word after every
handshake. They use N = 2 over 16 drives with drives 0 and 1 failed, as in
section 4.1, a fabric latency of 40 cycles and no back pressure. The wait of
a double-loss stripe is counted from the handshake of the update that sets
its bit to its first request, as the KAVA-RBE Interface Specification
defines its bound (section 5.1).

9.1 Bounds
----------

Every bound that the runs check is taken from the specifications as listed
below. None was fitted to a simulation.

============================= ============================== =========================
Quantity                      Bound                          Source
============================= ============================== =========================
wait of a double-loss stripe  16 cycles, 9 + 7               Interface Specification,
that is the only one waiting                                 section 5.1, Block
at its set                                                   Specification, section 3.4
wait of a double-loss stripe  783 cycles, and 3 more for     Interface Specification,
set while another one waits   each other double-loss stripe  section 5.1, Block
                              admitted first                 Specification, section 3.4
spacing of accepted updates   3 cycles, 2 while the scanner  Interface Specification,
                              has no read to make            section 5.5
extra spacing                 3 cycles for each completion   Interface Specification,
                              clear or ``BITMAP_CMD`` write  section 5.5
                              between two updates
``BITMAP_CMD`` acknowledge    4 ``cfg_clk`` cycles more than Interface Specification,
beside a flood                another access, 29 in all      section 7, Block
                                                             Specification, section 3.4
============================= ============================== =========================

A command waits for the port behind at most one update. With a scan read
after each operation and a completion clear on either side, that is 12 core
cycles, and the command's own read and write take 2 more, which four
``cfg_clk`` cycles cover. The testbench gives other accesses 25 cycles
from the raised request (section 3).

The spacing is checked over a whole flood, whose measured window runs from
its first to its last update handshake. The cycles by which the gaps between
handshakes exceed 3 are added up and held to 3 for each completion and each
command in the window. Completions are counted at the last East beat of a
stripe, from 8 cycles before the flood on. While the scanner has no read to
make, every gap must be 2 cycles at most.

A command is counted when its register access has ended, and it takes the
bitmap port before its acknowledge. An access ends within 56 ``cfg_clk``
cycles of its start, or the testbench fails: 29 to the acknowledge, 25 for
the acknowledge to fall, and one each to raise and drop the request. The
command stream therefore starts no command later than 224 ns before the
window can end, which is 2,000 core cycles after the flood starts. Every
command that takes the port inside the window has then ended before the
last handshake and is counted, and every command counted took the port
inside it. The flood fails if a command is still in flight at its last
handshake. Counting each command at its request would need the same stop,
since a command requested near the end can take the port after the last
handshake, so the count stays at the end of the access. Until this stop was
added the stream ran to the flood's end, and at 0.833 ns a command that took
the port 25 cycles before the end was left out (KAVA-RBE Design Review,
section 5.1).

9.2 Runs
--------

The runs are listed below. Each can run alone under its own test name.
``+test=scan_progress`` runs the four in this order in one simulation.

================ ==============================================================
Run              Coverage
================ ==============================================================
``scan_flood``   A flood that starts with 300 clears of bits that are not
                 set, with nothing for the scanner to read, then sets a
                 double-loss stripe in row 37 and goes on with single-loss
                 sets and clears in eight other rows and clears of double-loss
                 bits that are not set, 5,000 cycles in all. The stripe must
                 start within 16 cycles. The flood goes
                 on for 2,000 cycles with ``BITMAP_CMD`` writes back to back
                 beside it, four single-loss sets and then clears of
                 double-loss bits that are not set, each acknowledged within
                 29 ``cfg_clk`` cycles, until 224 ns before the flood's end
                 (section 9.1). The bitmap counts are read with East
                 held at the end of each flood, and again once all work is
                 done.
``scan_sets``    A double-loss stripe in row 20 is rebuilt up to its last East
                 beat, which the testbench holds, so that it keeps its
                 descriptor with every group sent. A double-loss stripe in row
                 120 is then set, its set is followed at once by a set of the
                 held stripe, and further sets of the held stripe follow for
                 3,000 cycles, each raised 3 to 9 cycles after the handshake of
                 the one before, so that the scanner has reads between them.
                 The waiting stripe must start within 16 cycles, and the held
                 stripe must be rebuilt twice (Interface Specification,
                 section 5.5).
``scan_sweep``   Within a flood of 2,500 cycles a double-loss stripe in row
                 150 is set, and a double-loss stripe in row 149 in the next
                 update. The first still waits at the second set, so the scan
                 does not move to row 149. It finds the first stripe and then
                 passes the other 255 rows, one read at most every 3 cycles.
                 The second stripe must start within 783 + 3 = 786 cycles. The
                 bound assumes that nothing holds the request builder when the
                 stripe is admitted, so the first stripe must have sent its
                 last request more than 7 cycles before the first request of
                 the second, the start from a bitmap read to a request
                 (Interface Specification, section 5.2).
``scan_meet``    On an idle block a double-loss set is followed by a clear or
                 a second set of the same stripe, raised 0 to 5 cycles after
                 the set's handshake, in 12 rounds. The set moves the scan to
                 the stripe's row, and that read goes ahead of the second
                 update, which then writes while the stripe is in the
                 scanner's stages or already held. A stripe found by a read
                 and then cleared must be rebuilt once, and one set again must
                 be rebuilt twice (Interface Specification, section 5.5).
================ ==============================================================

No update of ``scan_flood`` and ``scan_sweep`` can make a double-loss stripe
waiting, so the stripe under test stays the only one, or one of two in
``scan_sweep``, as the bounds require. Single-loss sets and clears change the
counts, so a lost update shows, and their stripes are held back while a
double-loss stripe waits (Interface Specification, section 5.1), so no
single-loss group starts ahead of it. Clears of double-loss bits that are not
set load the port and change nothing. A single-loss stripe whose bit is set
but which has not sent a request is neither set nor cleared, because the
block may already hold it and the testbench could not tell a set again from
a new set.

Each of these runs seeds the random generator of its own process from
``+seed``. The runs of the earlier sections draw from that generator without
seeding it, and in the simulator of the RTL-only runs ``backpressure`` drew
the same latencies, gaps and ready shares with seeds 2 and 3. Those runs
are left as they were, so that none of their results moves.

9.3 Results
-----------

On the release 1.1 RTL every run passes, and on the release 1.0 RTL every run
fails, each on its own check (Run eco_bench, sections 2 and 3). Two copies of
the testbench show what the release 1.0 failures rest on. With the wait
bound of ``scan_flood`` lifted, release 1.0 fails it on the first command,
which is not acknowledged within 29 cycles. With the waiting stripe of
``scan_sets`` two rows past the held stripe instead of 100, release 1.0
starts it within 13 cycles under the same sets, so its failure at 100 rows
comes from the scan moved back at each set and not from the port.

The figures below are those of ``+test=scan_progress +seed=16`` in sign-off's
function group (Run eco_bench, section 5). The simulator of the RTL-only runs
gives the same values.

============================ ======== ========
Figure                       Value    Bound
============================ ======== ========
``scan_flood_wait_cycles``   9        16
``scan_sets_wait_cycles``    9        16
``scan_sweep_wait_cycles``   775      786
============================ ======== ========

The updates of the first flood were taken at most 6 cycles apart, 21
cycles over one every 3 with 7 completions. Beside the commands they were
taken at most 9 cycles apart, 162 cycles over with 4 completions and 50
commands, which is exactly 3 cycles for each. In the sweep the first
stripe sent its last request 237 cycles before the second stripe's first.

Since the command stream stops one longest access before the flood's end
(section 9.1), the flood beside the commands reads 147 cycles over with 4
completions and 45 commands at 1.0 ns and 123 with 4 and 37 at 0.833 ns,
again exactly 3 cycles for each, for seeds 1 to 8 and 16 (Run flood_count).
A monitor of the bitmap port beside the testbench (``make
grade-port-trace``) counts the same commands and clears granted in the
window in each of these 18 runs. A copy of the RTL whose commands hold the
port one cycle too long fails the check at both periods (``make
command-hold``), and the release 1.0 RTL still fails every run of this
section on its own check (``make release10-scan``).

9.4 Sign-off bench
------------------

The sign-off bench holds at most twelve runs, so ``+test=scan_progress
+seed=16`` takes the place of ``+test=both_resets +seed=7``, which moves to
the RTL-only runs. These then hold ``backpressure`` 3, ``core_reset`` 10,
``both_resets`` 7 and 9 and ``test_mode`` 13. The new list is
``eco/design.patch``, and continuous integration runs the RTL-only list on the
patched RTL and testbench in ``make bench-rtl-eco``. Both resets together start the
block as after a core reset (Interface Specification, section 8.3). The
netlists still take a core reset in traffic (``core_reset``) and a
configuration reset in traffic and in every cycle of a transfer
(``cfg_reset``), and the reset check of section 8 holds both resets on the
final netlist from X. Sign-off's coverage and mutant checks of the release
1.0 RTL with the eleven other runs gave the figures of all twelve, with the
same two open branches and the same five surviving mutants (Run eco_bench,
section 6).

Sign-off's function group on the release 1.1 RTL with the new list gave the
figures below (Run eco_bench, section 5). Those of release 1.0 are from run
``release_1_0``, except the simulation time, which the twelve runs of release
1.0 took in the same check.

========================== ============== ====================================
Figure                     Release 1.0    Release 1.1 RTL, new list
========================== ============== ====================================
lines                      100%           100% (977 of 977)
branches                   99.5%          100% (416 of 416)
mutants over all           27 of 30       27 of 30
mutants in control logic   18 of 20       18 of 20
simulation of the twelve   14.1 s         15.4 s
runs
========================== ============== ====================================

The two branches that release 1.0 left open are writes of a double-loss bit
while its stripe is in stage 2 or 3 of the scanner, which ``scan_meet``
reaches. The five mutants that survive lie where those of release 1.0
survived, for the reasons of section 7. Mutant 100 of the control draw
inverts the command turn of the port. With the first count of the flood
only ``scan_progress`` caught it, and only because the last command was left
out. With the exact count it survives, since a command that goes ahead of a
held update still costs the updates 3 cycles, and sign-off then reads 17 of
20 in control logic, above the bar of 70%. The port trace catches it by the
order of the port (``make command-turn``, Run flood_count, section 3), and
the testbench's own runs do not.

9.5 Expected values
-------------------

No check, limit or expected value of the runs of sections 4 to 8 changed.
The testbench change adds tasks and test names only. On the release 1.1 RTL
sign-off's run of ``double_first`` prints ``double_wait_cycles`` 35, against
36 on the release 1.0 RTL with the same testbench, so the change comes from
the RTL. The figure stays under its bound of 47 cycles (section 4.3), and the
simulator of the RTL-only runs prints 36 on both. The figures of the workload
run are unchanged (Run eco_bench, section 5).

9.6 Not covered
---------------

The runs leave the cases below open.

- The 783-cycle bound with no other double-loss stripe cannot be reached at
  the ports, since a lone set moves the scan to its row. Only the sweep with
  one other stripe ahead is run, at N = 2.
- The 3 cycles for each other stripe admitted first bound the admission
  only, and the groups of such a stripe go ahead of the waiting one's
  (Interface Specification, section 5.1). The runs check only that those
  groups were sent before the waiting stripe's first request was due, at
  N = 2, and measure no case with several stripes ahead.
- A stripe set again while held starts to wait at its completion, which does
  not move the scan. The interface specification bounds its first request
  from the last East beat of that rebuild (780 cycles), and no run measures
  it.
- Single-loss work is rebuilt during the floods, but no bound on its
  progress is checked.
- The floods run without back pressure and with one fabric latency, and the
  release 1.0 failure on commands was shown only in a copy with the wait
  bound lifted.
- The new runs have not run on a netlist of the release 1.1 RTL.
- The count of commands in the flood with commands is held at the window's
  end only. A command granted before the first handshake, or one counted
  too many, would pass the testbench, and completions are counted from 8
  cycles before the flood rather than from its first handshake. The port
  trace compares both counts with the grants (Run flood_count, section 7).
- The command stream stops 224 ns before the flood's end, so the last
  eighth of the window at 0.833 ns carries no command.
- Mutant 100 of the control draw, the inverted command turn, survives the
  sign-off bench. Only the port trace, outside sign-off, catches it.

10. Release 3.1 armed-flag runs
===============================

Release 3.1 changes the rule by which the register port takes a request
held through a configuration reset (Interface Specification, sections 7 and
8.2). The bench ``metal/armed_tb.sv`` (module ``armed_tb``) drives the real
top ``kava_rbe`` with the SRAM models, a run chosen by ``+test=NAME``, and
ends each run in one line ``ARMED <NAME> PASS ...`` or ``ARMED <NAME> FAIL
<reason>``, the latter by ``$fatal``. It observes only the ports, so the same
bench runs the netlists; only ``forced_start`` and the start-state notes of
``random_start`` name flops inside the RTL. Every input changes at a falling
edge of ``cfg_clk``, and a reset is 16 ns unless said otherwise.

10.1 Runs
---------

The runs, their checks and their outcome on the release 3.0 sources
(``build/eco/src``, and the routed base for ``powerup``) and the release 3.1
sources (``build/metal/src``, and the routed 3.1 layout) are below. A run
that the rule does not change passes on both, as expected.

============= ============================================ ============= =======
Run           Checks                                       3.0           3.1
============= ============================================ ============= =======
powerup       four-state from X, ``rp_req`` high from      FAIL on the   PASS
              time 0 through the 16 ns configuration       routed base:
              reset, with the core reset ending 0.1 ns     ``rp_ack``,
              before it (instance a) and with it           ``rp_irq``,
              (instance b): the seven control outputs of   ``rc_tvalid``
              interface section 8 known from the third     and
              edge after each pin falls, the request not   ``rq_valid``
              acknowledged in 40 cycles after the reset,   unknown, the
              then dropped for one cycle, raised and       request never
              acknowledged within 24 cycles with the ID    acknowledged
              value. Meant for netlists: the RTL takes
              the else branch of ``if (cfg_rst)`` while
              ``cfg_rst`` is X, so on the RTL it passes
              on both releases
random_start  as powerup from 64 two-state random start    FAIL (1 of 64 PASS
              states (32 draws of ``kava_rbe`` on two      states takes
              instances, redrawn in one run)               the request)
forced_start  the start state stage 0, held 0, cfg_up 0,   FAIL          PASS
              armed 1 forced at time 0 on both instances,
              the rest from the two-state start
raise_sweep   a request raised in each cycle from -6 to 2  FAIL at cycle PASS
              and held, and one raised 14 cycles before    -1, at
              the pin rises, at power-up (after both       power-up and
              resets once, the tested reset with a 16 ns   in
              core reset ending a cycle before it) and in  mid-traffic
              mid-traffic (accesses up to the reset, one
              in flight when the pin falls): taken after
              the reset or never, against the table of
              interface section 8.2; each row then drops
              and raises the request
drop_rise     a 48 ns reset with the request raised in it  FAIL at d =   PASS
              and low at one edge E(d) only, d from -3 to  -3, -2 and
              2: taken only for d >= 0; and an access in   -1 (taken)
              flight at a reset, held, not taken, then
              dropped and raised
warm_reset    configuration reset alone after both         PASS          PASS
              resets, idle and with a write in flight
              held through it; accesses work after each
both_resets   both resets together, idle and with an       PASS          PASS
              access dropped as the pins fall; accesses
              work
first_access  an ID read raised in cycle 0, 1 or 2 after   PASS          PASS
              a configuration reset, a core reset and
              both, acknowledged within 24 cycles (10 at
              most)
============= ============================================ ============= =======

The runs use the simulator through the command lines of the tool notes.
The two-state runs start every flop of ``kava_rbe`` from a random value
drawn from a seed, untimed, and with the design's own assertions off, since
a random state breaks them before any reset (``count_copy`` of the staging
buffer fired at the redraws). ``random_start`` draws a new start state 32
times in one run.

``make metal-tests-rtl OWN_CPUS=0-3`` runs ``random_start`` to
``first_access`` on both sources, expecting PASS on 3.1 and, on 3.0, FAIL
for ``random_start``, ``forced_start``, ``raise_sweep`` and ``drop_rise`` and
PASS for the others; it passes only if all 14 outcomes are the expected
ones (8 s in all). ``make metal-tests-netlist OWN_CPUS=0-3`` runs
``powerup`` on ``build/kava_rbe_spare/final/final.v`` (expects FAIL) and
``build/kava_rbe_metal/final/final.v`` (expects PASS), 5 s;
``METAL_TESTS_NETLIST`` names another 3.1 netlist, such as
``build/kava_rbe_metal/synth/synth.v``, which also passes. ``make
metal-tests-mutant OWN_CPUS=0-3`` copies the 3.1 RTL to
``build/metal_tests/mutant`` with the newest history term dropped from the
rule (``armed <= ~rp_req | (armed & req_low_prior)``, disarming on
``rp_req`` now and two edges before only), and passes if ``drop_rise``
fails on it. It does: d = 0 (``rp_req`` 1, 0, 1, 1 at E-1 to E2) and d = 1
are never taken. ``raise_sweep`` also fails on the mutant (mid-traffic,
cycles 0 and 1, where the traffic request was high until the cycle before),
and the other five runs pass on it. Logs are under ``build/metal_tests``.

The ``cfg_reset`` run of the sign-off bench (``+test=cfg_reset +seed=6``,
extended by ``metal/tb.patch``) takes twelve rows of the table of the
Interface Specification, section 8.2, with the run bit set: a request raised
in each cycle from -2 to 2 of a 16 ns reset, one held through it, and one
low at E(d) only in a 48 ns reset for d from -3 to 2. A request not taken
must be acknowledged within 24 cycles once the host drops and raises it. In
the simulator the run passes on the 3.1 sources, fails on the 3.0 sources
at the first row that differs (cycle -1, taken), and fails on the mutant
above at d = 0 (not acknowledged within 24 cycles). The rows add 1.8 us to
the 16 us of the run.

10.2 Not run
------------

- ``powerup`` ran on the routed netlists and the synthesized 3.1 netlist,
  and the other runs only on the RTL. No run has timing (``-nospecify``).
- The two-state starts are those of seed 1, 64 states, of which one is in
  the state that release 3.0 takes the request from; another seed may have
  none, so the 3.0 outcome of ``random_start`` depends on the seed, while
  ``forced_start`` holds it to that state.
- The reset pins change at falling edges of ``cfg_clk`` only (0.1 ns off
  them at power-up), and 0.2 ns after a rising edge in the ``cfg_reset``
  rows, all without timing; a pin edge close to a rising edge, which the
  synchronizer may take a cycle early or late, moves the table by one row
  and is not run.
- Long resets are run only by ``drop_rise`` and the ``cfg_reset`` rows
  (48 ns), and only with the configuration reset alone.
- The sign-off command has not been run with the extended ``cfg_reset``
  run, which has run only on the RTL, outside it (section 10.1). Sign-off of
  the 3.1 sources before it (``signoff run signoff/kava_rbe_metal.toml --only
  lock,design,bench,coverage,mutants``) passed bench, coverage and mutants,
  but none of its 52 drawn mutants lies in the new lines of ``rbe_regport``,
  and its ``cfg_reset`` and ``both_resets`` runs pass on the mutant above.
  The patch changes the manifest of ``build/metal/src``, so the next ``make
  metal`` synthesizes the 3.1 netlist again, from unchanged RTL.

11. Release 4.0 runs
====================

Release 4.0 carries the sources and the bench of release 3.1 unchanged, so
its sign-off runs the 3.1 bench, coverage and mutants on those sources, and
its netlist runs on the 4.0 layout (``signoff/kava_rbe_compact.toml``). Two
project runs are added on the 4.0 layout:

- ``make compact-tests-netlist`` runs ``powerup`` of ``metal/armed_tb.sv``
  four-state from X on the routed 4.0 netlist, which must pass, as on the
  3.1 netlist. It passed in runs compact_1 to compact_3 and release_4_0.
- ``make compact-spare-check`` runs the spare check and its three
  deliberate faults on the 4.0 layout with the SS parasitics of its
  sign-off. It failed on the layouts of compact_1 and compact_2 (11
  register-port flops without a spare flop within reach) and passed on
  compact_3, where the three faults were caught.

The other armed-flag runs (section 10.1) run on the RTL only and are not
repeated, since the RTL is that of release 3.1. ``make views-compare``
compares the pins of the 4.0 LEF with those of release 1.1 by name,
direction, edge, order along the edge and layer; it was seen to fail on
copies of a LEF with a pin renamed, two pins swapped along the east edge, a
pin moved to the other edge and a pin's direction changed.

12. Release 5.0 runs
====================

Release 5.0 has its own sources, the release 3.1 copy with the patch of
``power/``, and the release 3.1 bench unchanged. Its sign-off runs that
bench, coverage and mutants on the 5.0 sources and the bench on its netlist
(``signoff/kava_rbe_low_power.toml``). The held-value checks of
``power/power_checks.sv`` are a file of its design description, bound into
the scanner, the reconstruction unit and the staging unit, so every bench
run of sign-off and every lockstep run carries them; synthesis does not
read them, and they reach no output. The runs below are added.

12.1 Lockstep run
-----------------

``make lockstep`` simulates, under each of the 12 runs of the locked bench,
the 5.0 sources as the bench's device and beside them a copy of the 4.0
sources with every module renamed (``release40_``), driven from the same
input nets. ``signoff/lockstep_check.sv`` compares all 13 output ports
four-state with ``!==``: the ten core-side ports just before each rising
edge of ``core_clk`` and ``rp_ack``, ``rp_rdata`` and ``rp_irq`` just before
each rising edge of ``cfg_clk``. The first mismatch stops the run with the
port, time and both values. A run passes with exit status 0, BENCH PASS,
one comparator summary with edges on both clocks and no mismatch; a missing
copy, a compile error, a crash or a run past 300 s fails. Both tops must
declare the same ports, and the 5.0 copy's bench must equal that of 4.0.
The 12 runs took 35 s on four simulator processes.

``make lockstep-faults`` applies each patch of ``tests/cases/lockstep`` to a
copy of the 5.0 sources, checks that the chosen run passes on the clean
copy, and requires a mismatch on the faulty one:

======================= ============================== ======================================
Fault                   Run                            Caught
======================= ============================== ======================================
``m_q`` of a lane loads ``core_reset``, seed 5          ``rc_tdata`` at 1,003.5 ns
a cycle late
input gate enable       ``cfg_reset``, seed 6           ``rq_data`` at 815.5 ns
registered
======================= ============================== ======================================

Each fault was also run under all 12 runs, and every run caught both. CI
runs ``make lockstep-short``: ``core_reset`` with seed 5 and
``scan_progress`` with seed 16, the shortest run through core resets with
traffic and the run that works the scanner's gate hardest.

12.2 Held-value checks
----------------------

A copy whose scanner quiet term leaves out ``s1_valid`` passes the bench's
workload run but fails ``stage_read_fresh`` 8,306 times in it, and 2,246
times in ``mixed`` with seed 1. A copy whose quiet term is held at 0
leaves the gate open as in release 4.0 and changes only the power; it
fails ``quiet_gate_shut`` 24,806 times in the workload run. Sign-off's
mutant runs read the design without the bound assertions, so that mutant
survives there (runs low_power_4 and low_power_5). The checks' assertions
are listed in the Block Specification, section 16.4.

12.3 Netlist runs
-----------------

``make low-power-tests-netlist`` runs ``powerup`` four-state from X on the
routed 5.0 netlist, which must pass, as on 3.1 and 4.0. ``make
low-power-spare-check`` runs the spare check and its three faults on the
5.0 layout with the SS parasitics of its sign-off. ``make power-figure``
runs the bench's workload on both routed netlists; it was seen to fail on
a workload log without its ``idle_end_ns`` line (``make
power-figure-case``).

12.4 Not run
------------

The lockstep run compares ports at clock edges on RTL only. Unknown values
match: out of reset ``rc_tdata``, ``rc_tuser`` and ``rq_data`` stay unknown
in both releases until their first load, about 25,000 samples in all, so a
difference there would not show. ``scan_out`` is tied low in the RTL of
both. ``scan_en`` and ``test_mode`` stay low in the 12 runs, so the gates'
test override is covered by the scan shift check and sign-off's
capture-mode timing alone; the RTL-only runs ``test_mode``,
``both_resets`` with seed 9 and ``backpressure`` with seed 3 passed in
lockstep by hand but are in no target. ``sv0_tready`` and ``sv1_tready``
change only at resets. Every run uses one seed and the 1.0 ns period, and
both releases start from X, since a random start state could not be drawn
alike in the two copies. No formal proof of 5.0 against 4.0 was made.

13. Release 6.0 runs
====================

Release 6.0 has its own sources, the release 5.0 copy with the patch of
``power_1200/``, and the release 3.1 bench unchanged with the held-value
checks of ``power/power_checks.sv``. Its sign-off runs that bench,
coverage and mutants at 0.833 ns (``signoff/kava_rbe_low_power_1200.toml``).
The patch moves ``rp_ack`` and ``rp_rdata``, so the runs below compare it
with release 5.0 instead of gating it cycle for cycle.

13.1 Printed lines
------------------

``make low-power-1200-waits`` runs the bench on the 5.0 and the 6.0 RTL at
0.833 ns, under the 12 sign-off runs and eight RTL-only runs (the reset and
test-mode runs of release 1.1 and ``cfg_reset`` with three more seeds,
which draw other ``cfg_clk`` phases), and compares every printed line. A
line that differs fails unless ``power_1200/waits_accepted.toml`` names it
with its row of the Design Review (finding 49). Sixty lines are accepted:
acknowledge counts one ``cfg_clk`` cycle longer in the ``cfg_reset`` runs,
and the bench figures that follow from register accesses ending later
(window times, beats, bursts outstanding and the update spacing of
``scan_progress``, 6 to 9 cycles, within its bound). The 5.0 RTL fails
``cfg_reset`` with seed 1 at 0.833 ns in this simulator, on the row that
the patch mends, and that difference is accepted only because 6.0 passes.
``make low-power-1200-waits-delayed`` applies ``delayed_request.patch`` to
the 6.0 copy, and the comparison must fail on lines that differ; it did, in
ten runs.

13.2 Lockstep report
--------------------

``make low-power-1200-lockstep`` runs the 6.0 sources beside a renamed copy
of the 5.0 sources (``release50_``) under the 12 runs at 0.833 ns and at
1.0 ns and the eight RTL-only runs at 0.833 ns. Each run goes on to its end
and counts the cycles in which each output differs. It passes only with
BENCH PASS and differences on ``rp_ack`` and ``rp_rdata`` alone; a missing
count, a hang or any other port fails it. Every core port matched in every
cycle of the 32 runs. ``make low-power-1200-lockstep-fault`` runs three
faulty copies, a bitmap port that holds ``bu_ready`` low one cycle more
after each update and an interrupt taken one core cycle late (both of
which the bench passes), and the lane fault of section 12.1, and each
failed the report, on ``bu_ready``, ``rp_irq`` and ``rc_tdata``.

13.3 Layout checks
------------------

The own checks of release 5.0 run on the 6.0 layout with the grade's
constraints, the workload and both-resets runs at 0.833 ns and the SLVT
share printed beside the planned 15%. ``make low-power-1200-spare-check``
reads the level's margin list (section 8), and its fault ``list_dropped``
must fail. The power figure runs in its one-layout form. All passed on the
layout of run lp1200_4.

13.4 Not run
------------

The armed-flag bench is locked at a core period of 1.0 ns, so its
four-state power-up run on the 6.0 netlist does not run at 0.833 ns; a copy
at 0.833 ns passed on the routed netlist of run lp1200_3 in the review of
the patch (Design Review, finding 51), outside the make targets. The reset
X check takes the period of the layout's constraints and runs at 0.833 ns
on releases 2.0 and 6.0.
The comparison and the report run on the RTL only, at clock edges, with an
unknown value matching an unknown value.

14. Release 6.1 runs
====================

Release 6.1 has its own sources, the release 6.0 copy with the patches of
``fix/``, and the release 6.0 bench with the scoreboard rule of
``fix/tb.patch``: the scoreboard keeps its epoch through a core reset and
takes the first run's epoch from its first request, since the epoch has no
value after power-up. Its sign-off runs that bench, coverage and mutants at
0.833 ns (``signoff/kava_rbe_fix.toml``).

14.1 Fault runs
---------------

``make fix-tests-rtl`` runs the four runs of ``fix/fault_tb.sv`` on the 6.0
and the 6.1 RTL from a random two-state start, and passes only when each
fails on 6.0 and passes on 6.1. The runs drive the ports from the Interface
Specification and are listed in the table below.

================== ============================================ =====================
Run                Stimulus and check                           Result on 6.0
================== ============================================ =====================
``epoch``          a 16 ns core reset with 62 reads outstanding wrong East data after
                   at 700 cycles of fabric latency, then the    the core reset
                   firmware start; East checked bit-exact and
                   ``STALE_COUNT`` equal to the late beats
``reset_order``    ``cfg_rst_n`` falling from 10 ns before to   CTRL or ERROR not 0
                   16 ns after the rise of ``core_rst_n`` in    in 155 of 848 cases
                   0.5 ns steps at 8 phases and both access
                   parities; CTRL and ERROR must read 0
``single_stall``   ``rq_ready`` low, a double-loss set behind a 27 of 27 cases
                   presented single-loss request, N = 2, 3, 4,
                   8 and 16; no single-loss group may start
                   ahead of the waiting stripe
``rdata_hold``     a core reset at 386 points of ID and         data changed in 179
                   ``IRQ_ENABLE`` reads; the read data must not of 386 points
                   change between the acknowledge and its load
                   into ``rp_rdata``
================== ============================================ =====================

The ``rdata_hold`` run reads ``core_rdata``, ``acknowledge_toggle_late``,
``waiting`` and ``outstanding`` inside the register port, because a mixture
of two words cannot be seen at the ports in a two-state simulation. Every
other check is made at the ports.

14.2 Printed lines and lockstep report
--------------------------------------

``make fix-waits`` compares the printed lines of the 6.0 and 6.1 RTL at
0.833 ns under the runs of section 13.1, each release on its own bench,
the two benches differing in the scoreboard only. Twenty-two lines of four
runs differ, all from the single-loss select: in ``double_first`` a
single-loss group that 6.0 chose behind a waiting request no longer starts
after the double-loss set, later single-loss groups start up to one cycle
later, and double-loss waits grow by up to one cycle within the bench's
limits; in ``drive_failure``, ``drop_rounds`` and ``coef_access`` the totals
of traffic that ends at fixed points move. ``fix/waits_accepted.toml`` names
each with finding 56. ``make fix-waits-delayed`` applies
``delayed_request_6_1.patch`` to the 6.1 copy, and the comparison failed
on it in ten runs. ``make fix-lockstep`` runs 6.1 beside a renamed copy of
6.0 and reports the first differing cycle of each port. The bench answers
the requests of 6.1, so once the select or the epoch changes a request, the
6.0 copy sees other beats, and its East, bitmap and register ports part
from 6.1. Only the survivor ready outputs and ``scan_out`` must match.

14.3 Layout checks
------------------

The own checks of release 6.0 run on the 6.1 layout (runs/fix.rst). The
runs that set ``CTRL.RUN`` start the register file in two states, because
its epoch and read data take no reset and stay unknown from power-up in a
four-state run: in RTL the register file instance, in the netlist the 33
flop cells of the two registers. These are the both-resets run and the
power windows of the own checks, the power figure, the printed-line
comparison and the lockstep report. The reset X check and the scan shift
set no run bit and keep their four-state start from X.

14.4 Not run
------------

The fault runs cover one core reset for the epoch. Two core resets within
the fabric's latency meet the old epoch again, which the Interface
Specification leaves to firmware (Design Review, finding 59), and no run
checks it. The ``reset_order`` run sees a repeated CTRL write only, not a
repeated ``BITMAP_CMD``, ``IRQ_ENABLE`` or ``FAILEDn`` write, and
``rdata_hold`` reads without writes and without a configuration reset. The
lockstep report gates two outputs and ``scan_out`` only.
