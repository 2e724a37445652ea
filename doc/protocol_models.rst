Protocol models
===============

The sequence unit, the buffer manager and the playout unit share one
protocol: a packet is classified against its flow's window, takes a pool
segment, is marked ready a few cycles later or rolled back, and leaves the
window when the playout moves the base. We checked that protocol with two
Murphi models before its RTL, using Rumur. The first holds the packet rules
as atomic messages, the second holds the two-cycle sequence loop cycle by
cycle. Both live in ``model/`` and run with ``make model``, which is not
part of CI.

Packet rules model
------------------

``model/packet_rules.m`` has two flows, a 4-slot window and 3 pool
segments. Every rule of the specification (section Packet format and rules,
and section Playout) is a Murphi rule: enable with the depth-sum limit,
disable, the flush walk, the first packet, the packet decision, the buffer
manager's ready or rollback write, the playout's release and lost
declaration, and the egress taking a played segment. A write that finds a
state it does not expect (its slot already ready, its slot standing for
another number, a descriptor not yet freed under it) is an error, and so is
a segment freed twice.

The sizes are scaled as follows.

=================================  ==============  =============
quantity                           design          model
=================================  ==============  =============
window slots                       16              4
sequence numbers                   65536           16
catch-up bound (CATCHUP_BOUND)     1024            5
far packets before a resync        8               2
pool segments                      256             3
pool reserve (low pool below)      16              1
depth-sum limit                    240             2
played segments in flight          about 2         1
=================================  ==============  =============

With 16 numbers a packet is in the window at d < 4, ahead within the bound
at d = 4 or 5, far ahead at d = 6 or 7, far late at d = 8 to 10 and late
within the bound at d = 11 to 15. Numbers are held relative to the flow's
base, and an advance turns the slot tables by one. Every rule depends on
distances only, so this loses nothing and removes the base from the state.

Flow 0 takes every packet (in order, reordered, duplicated, lost, ahead,
far ahead and far late) at depth 1 or 2. Flow 1 takes only packets that
fall in its window, at depth 1, and it shares the pool with flow 0. With
both flows taking every packet the run went past 30 million states without
ending, so this cut was made. It leaves out catch-up and resynchronization
on two flows at once, and depth 3, which the depth-sum limit of 2 forbids
anyway.

The model checks these invariants.

* Ownership: every segment is in exactly one of the free pool, a write in
  flight, one slot's descriptor (ready, or waiting for the flush walk) and
  the playout.
* Slot bits: ready implies accepted, a slot waiting for the flush walk is
  not accepted, and a disabled flow has no accepted slot.
* A slot that is accepted and not ready has its write in flight.
* Data: a ready slot's descriptor and payload hold the slot's own number, and
  a write carries its packet's number. The egress checks that a played
  segment holds the number it is played for.
* Order: a flow's played numbers are consecutive, except across an enable
  or a resynchronization. The egress checks it.
* A catch-up target lies ahead of the base.
* Deadlock: while the pool is empty, some write, flush step, played segment
  or playout advance can always proceed.

Sequence loop model
-------------------

``model/loop_pipeline.m`` has one Murphi rule, one ``clk_pkt`` cycle, whose
parameters are the cycle's inputs: a header at the west edge (its number
and shape), the playout's choice to advance, and a register write (disable,
or enable at depth 1 or 2). Every unit reads the registers of the cycle and
the merged result becomes the next cycle's registers. It holds these tables
and registers:

=========================  ===================================================
table or register          contents
=========================  ===================================================
flow table                 enable, started, flushing, depth, accepted, ready
                           and flush bitmaps, span register
window bank                segment and number of each slot
payload banks              the packet number written into each segment
free bitmap                3 segments, find-first allocation in loop cycle 1
stage 1, stage 2           header, then the label hit (enable checked)
loop cycle 1, 2            decision, then the write-back
write pipeline             one entry a segment, landing 1 to 5 cycles after
                           the decision
playout                    advance, descriptor read the next cycle, payload
                           read and free the cycle after
=========================  ===================================================

Three packet shapes are offered: a good packet (5 words, ready written 5
cycles after the decision), a 2-word packet (tlast on word 1, next header 2
cycles later, rolled back in its own loop cycle 2) and a packet without
tlast on word 4 (rolled back 4 cycles after the decision). The playout may
advance a flow only when its base condition holds in the registered bits,
the flow is not in stage 2 or either loop cycle, and the previous segment
is done. The advance is applied after the other writers of the cycle, and
a disable in the same cycle sees the post-advance state. An enable is
allowed only while the pipeline is empty, which stands for the APB
handshake, since two register writes are many ``clk_pkt`` cycles apart.

The model has one flow, a 4-slot window, numbers modulo 8 and 3 segments,
and it leaves out catch-up and resynchronization, which the packet rules
model covers. Its invariants are the ownership, slot-bit, write-in-flight
and data invariants above, and a check that the span register equals the
highest accepted offset plus one. The descriptor read after an advance
must find the number it was advanced for.

Results
-------

Both models are built by ``make model`` (Rumur 2025.02.02, C compiled with
``-O2 -mcx16``, 4 threads), and both report no error.

=====================  ==========  ===========  ======  =============
model                  states      rules fired  time    state size
=====================  ==========  ===========  ======  =============
packet rules           2,230,803   39,099,006   149 s   222 bits
sequence loop          86,636      537,551      2 s     166 bits
=====================  ==========  ===========  ======  =============

Every invariant was seen to fail once, on a scratch copy of the model with
one rule broken on purpose.

====================  ===========================================  ==========================================
model                 broken rule                                  failing check
====================  ===========================================  ==========================================
packet rules          rollback clears the slot, keeps the segment  every segment has exactly one owner
packet rules          disable keeps the accepted bits              slot bits agree
packet rules          rollback frees the segment, keeps the slot   a slot waiting for its write has one in
                                                                   flight
packet rules          resync moves the base, keeps the window      a ready slot holds its own number
packet rules          write takes the base number                  a write carries its packet
packet rules          catch-up never ends                          a catch-up target lies ahead of the base
packet rules          no low-pool rule and no depth-sum limit      an empty pool always drains
sequence loop         disable clears ready slots without the walk  every segment has exactly one owner
sequence loop         write checks the registered accepted bit     a slot waiting for its write has one in
                                                                   flight
sequence loop         disable keeps slots that wait for a write    slot bits agree
sequence loop         advance while the flow is in the loop        a slot waiting for its write has one in
                                                                   flight
sequence loop         lost declared when the base is not ready     descriptor read finds no segment
sequence loop         write takes the slot as its number           a write carries its packet
sequence loop         descriptor records the next number           a ready slot holds its own number
sequence loop         rollback leaves the span register            the span register matches the window
====================  ===========================================  ==========================================

Findings and decisions
----------------------

**The pool cannot deadlock.** With neither the depth-sum limit nor the
low-pool rule, flow 0 at depth 3 holds two ready segments and flow 1 at
depth 2 holds one, the pool is empty and no flow is eligible (the case of
the design review, scaled down). With the limit alone and no low-pool rule
the model finds no such state (2,229,137 states, 150 s). With the low-pool
rule alone, at depths 3 and 2, it found none in 300 s, but that run did not
end, so it is no proof. We keep both, and the limit is what keeps a flow's
steady delay, because the low-pool rule releases below depth.

**A resynchronization clears the catch-up and walks the old window.** The
resynchronization rule frees the flow's buffered segments, but their numbers
sit in the window bank and are freed by a walk over the old ready slots. A
new packet whose slot the walk has not yet reached would overwrite that
descriptor, and its old segment would leak. We decided that a slot waiting
for the walk counts as taken (the packet is dropped as a duplicate), that
the walk frees the eighth packet's own slot first, within the five cycles
before its descriptor is written, and that a resynchronization ends any
catch-up. If the pool is empty when the eighth packet arrives, the window
still restarts at it, with its slot empty. A pool-empty drop clears the
far-packet count like any other outcome in the window, and a flow's first
packet that finds the pool empty is dropped and leaves the base unset.

**A write lands before the flow's next decision.** The packet rules model
relies on this. It holds because a good packet's ready write lands 5 cycles
after its decision and the next header comes at least 5 cycles later. A
malformed packet shortens the spacing after itself only, and its rollback
lands before the next decision. Without this rule the model resynchronizes
a flow while a write is in flight, and that write would then find the
restarted window.

**Headers can be two cycles apart.** The specification says headers are at
least five cycles apart, but a packet with tlast on word 1 is followed by a
header two cycles later. The loop still closes, because the next decision
reads the state written back in the cycle before. A packet with tlast on
its header word would put the next header one cycle later, so the packet
receiver must drop it before loop cycle 1. The sequence loop model assumes
that.

**A rollback can land in its packet's own loop cycle 2.** The 2-word
packet's rollback meets its own write-back. A write that checks the
registered accepted bit sees the slot empty, frees the segment and leaves
the slot accepted with no write, so the flow waits for that slot for ever.
The ready or rollback check must use the slot's bits after this cycle's
write-back.

**The span register must follow a rollback.** The interface updates span
on a decision and on an advance. A rollback of the highest accepted slot
must set it to the next highest accepted offset plus one, or the release
and lost rules fire early.

**A disable clears every accepted bit.** A slot that waits for its write is
cleared with the others, and the write frees its segment when it lands on
the disabled flow. That segment counts as freed by a flush (counter 15).

**The playout's stall and the R1 rule are both needed.** Without the stall
a decision taken against the old base lands in a slot that now stands for
another number. Without the R1 rule a base that is accepted but not yet
ready is declared lost, and its segment has no descriptor yet. The
descriptor read right after an advance always found its own number, which
confirms the interface's timing argument.

Bench cases
-----------

Each counterexample becomes a testbench case. The model traces are scaled,
so the cases below give the full-size packet sequence. Numbers are sequence
numbers of one flow unless a flow is named. The expected outcome is that
every check of the reference model holds and the free-segment count in
STATUS returns to 256 once the flows are disabled. The last column ends
with the testbench task or step of the run that holds the case.

========================  ============  ======================================================
case                      run           stimulus
========================  ============  ======================================================
pool deadlock             pool          48 flows at depth 5 (sum 240), then an enable of a
                                        49th flow at depth 1, refused with pslverr. Each flow
                                        receives 0 to 3 (192 segments held, nothing plays),
                                        then 4: every flow starts playing and no packet is
                                        dropped for an empty pool. With fewer than 49 flows
                                        (44 in this block) it is 40 flows at depth 6, a 41st
                                        refused, and 5 packets held by each
                                        (``pool_deadlock``).
resync window             catchup       Depth 2: 100, then 3200 to 3207 (eight beyond the
                                        bound). The flow restarts at 3207, 100's segment is
                                        freed and counted (counters 10 and 15), then 3208
                                        and 3209 make it play 3207 and 3208, and nothing of
                                        100 is played. Repeat at depth 8 with 100 to 106 held, and
                                        with the far packets 63636 to 63643 (2000 behind).
                                        A packet within 16 cycles of the restart may be
                                        dropped as a duplicate while the walk runs
                                        (``resync_window``, all four).
catch-up end              catchup       Depth 2: 100, 101, then 120 (ahead, within the
                                        bound, dropped): 100 and 101 are played, 102 to 120
                                        are AIS, and the catch-up ends at base 121, after
                                        which a missing 121 waits for depth
                                        (``catchup_end``).
rollback in loop cycle 2  malformed     Depth 1: 100, 101 with tlast on word 1, 102 with
                                        its header two cycles after 101's. 101 is rolled
                                        back and played as AIS, 100 and 102 are played
                                        (step "rollback in loop cycle 2" of
                                        ``run_malformed``).
span after rollback       malformed     Depth 2: 100, 103 with tlast on word 3, then 101,
                                        102 and 103 at least 20 cycles later. 100, 101 and
                                        102 are played with their own payloads, none as AIS
                                        (step "span after rollback" of ``run_malformed``).
disable during a write    reorder       Depth 1: 100, then FLOW_CONFIG disable timed so
                                        that it lands within 5 cycles of 100's decision.
                                        100 is not played and its segment returns to the
                                        pool (counter 15). The disable is swept over 41
                                        cycle offsets, and at least one must land in the
                                        write (``disable_during_write``).
stall in the loop         reorder       Depth 2: 100 with tlast on word 1, 102, then 100
                                        again at the minimum header spacing. 100 is played
                                        with its own payload or as AIS (then the late copy is
                                        dropped), never as 104. 103 then makes 101 AIS and
                                        plays 102 (``stall_in_loop``).
swapped pair (R1)         reorder       Depth 2: 99, 101, 102, 100 at the minimum header
                                        spacing. 100 is played with its own payload, or as
                                        AIS with the copy dropped as late. Repeat at depth 1
                                        (``swapped_pair``, and the R1 step of
                                        ``run_reorder`` with the pick held back).
========================  ============  ======================================================
