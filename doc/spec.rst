minehead-iwf specification
==========================

minehead-iwf is the egress half of the chip's OTN circuit-emulation path. It takes
pseudowire packets from the packet fabric on its west edge, puts each flow's 128-byte ODU
segments back in sequence, replaces every lost segment with ODU-AIS that keeps the frame
and multiframe alignment, and sends one 128-bit ODU stream to the mapper on its east edge.
The chip carries twelve of these blocks, one per 100G of ODU traffic. The block is one flat
level in ASAP7 at 1.0625 GHz, with 11 SRAM macros and about 50,000 placed cells.

The ports, the packet and ODU word formats, the registers and the outcome of requests that
meet on one resource are given in the interface specification.


Data flow
---------

Data moves west to east, and the floorplan follows that order. A packet is taken one
256-bit word a cycle by the packet receiver, which registers it, checks its shape and holds
the payload in a delay line while the label table and the sequence unit decide the packet's
fate. If the packet is accepted, the buffer manager writes its segment into the shared pool
and a descriptor into the flow's window. The playout unit picks one flow at a time, reads
the flow's base segment back (or makes an AIS segment in its place) and writes it as eight
ODU words into the egress FIFO. The egress unit carries the words into the ``clk_odu``
domain and drives them out with their frame markers. Registers sit behind an APB slave in
``pclk``.

.. list-table:: Units (cells at 64 flows)
   :header-rows: 1
   :widths: 20 12 44 12 12

   * - unit (module)
     - domain
     - holds
     - planned estimate
     - synthesized
   * - ``packet_receiver``
     - clk_pkt
     - input registers, shape check, payload delay line
     - 2,500
     - 312
   * - ``label_table``
     - clk_pkt
     - one 20-bit label with its enable per flow, one comparator per flow
     - 4,500
     - 2,156
   * - ``sequence_unit``
     - clk_pkt
     - per flow the base, accepted and ready bitmaps, last accepted number and state,
       and the two-cycle loop
     - 12,000
     - 24,268
   * - ``buffer_manager``
     - clk_pkt
     - free-segment bitmap, bank write and read control, descriptors
     - 5,000
     - 7,886
   * - ``playout_unit``
     - clk_pkt
     - eligibility, scheduler, context update, AIS generator
     - 6,000
     - 6,849
   * - ``egress_unit``
     - clk_pkt and clk_odu
     - FIFO pointers and synchronizers, segment sideband FIFO, output and skid registers
     - 2,500
     -
   * - ``apb_bridge``, ``register_file``
     - pclk, clk_pkt
     - APB slave, request and acknowledge handshake, configuration and counters
     - 3,500
     -

The plan estimated about 36,000 cells after synthesis at 64 flows. The synthesized column
comes from an open synthesis of each unit alone, mapped to LVT cells at the slow corner, and
the sequence unit came out twice its estimate. SRAMs, clock gates, clock muxes and
synchronizers sit behind wrappers (``sram_payload``, ``sram_window``, ``sram_context``,
``sram_fifo``, ``clock_gate``, ``clock_mux``, ``sync_bit``, ``reset_sync``).

The flow count ``FLOWS`` is a top-level parameter, which may lie between 40 and 64 and is
chosen to come nearest 50,000 placed cells. Throughput does not depend on it. We set it
from trial runs of the flow on the RTL of commit 125aa70 (run record Trial sizing).

.. list-table:: Trial sizing
   :header-rows: 1
   :widths: 16 28 28 28

   * - ``FLOWS``
     - synthesized cells
     - placed cells
     - after the clock tree and global route, with repair
   * - 48
     - 41,527
     - 46,640
     - 52,455
   * - 64
     - 50,540
     - 56,449
     - 63,558

Each flow costs about 620 placed cells. Four flows fewer than 48 take about 2,500 cells
off the 52,455, so 44 flows come nearest 50,000 cells after the clock tree and repair, and
``FLOWS`` is 44. The flow index stays 6 bits wide at every port and in every address, so
the window bank address ``{f, s[3:2]}`` uses 6 flow bits, and the context macro keeps its
64 entries.


Packets
-------

A packet is five words. Word 0 is the header, which carries the outer label stack entry
and the control word, and words 1 to 4 carry the 128-byte segment. The label table maps
the 20-bit label to one of the flows. The lowest-numbered enabled flow with that label
wins, and a label that matches no enabled flow is dropped as unknown, also when it matches
a disabled one. A packet whose flow is disabled between its lookup and its decision is
dropped as a disabled-flow drop.

The control word follows the CEP form. It carries the 16-bit sequence number, a frame-start
flag P with the byte offset of the segment's first FAS byte, a payload-invalid flag L and a
flag R that is only counted. A packet with L set is accepted like any other, but it is
played as an AIS segment and its P is ignored. The exact layout and the shape rules are in
the interface specification, section Packet format.

A packet can be found malformed at its header, before any decision, or only at its end
(an early ``pkt_tlast``, none on word 4, or a gap in ``pkt_tvalid`` inside the packet). A
packet that was already accepted when this is found is rolled back (section Rollback).


Sequence window
---------------

Each flow has a window of 16 slots that starts at its base, the next sequence number to
play. The packet with number ``n`` always uses slot ``n mod 16``. The first packet that a
flow accepts after it is enabled sets its base. For every later packet we compute
``d = (seq - base) mod 65536`` and compare it with the window and with the catch-up bound
``b`` (the ``CATCHUP_BOUND`` register).

.. list-table:: Window and drop rules
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - ``d < 16``, slot free, pool not empty
     - accepted. A misorder is counted when ``seq`` is not the flow's last accepted number
       plus one.
   * - ``d < 16``, slot free, pool empty
     - dropped as a pool-empty drop
   * - ``d < 16``, slot taken (accepted, or waiting for a flush walk)
     - duplicate, dropped
   * - ``16 <= d <= b`` and ``d < 32768``
     - ahead, dropped. The flow starts a catch-up to ``seq``.
   * - ``b < d < 32768``
     - far ahead, dropped. It counts towards resynchronization.
   * - ``d >= 32768`` and ``65536 - d <= b``
     - late, dropped
   * - ``d >= 32768`` and ``65536 - d > b``
     - far late, dropped. It counts towards resynchronization.
   * - unknown label, disabled flow, malformed header
     - dropped before the window is consulted

Every slot has two bits. The accepted bit is set by the sequence decision, and the ready
bit is set when the segment's last word and its descriptor have been written, at most five
cycles later. The playout plays only ready slots, and a slot counts as missing only while
its accepted bit is clear. So a segment that is still being written is waited for, and it
is never declared lost. A ready or rollback write that finds its slot no longer accepted,
or its flow disabled, frees the segment and counts it as flushed. A slot is no longer
accepted only after a flush, which is the only writer that clears an accepted slot ahead of
the base; a flow counts as disabled from the cycle of its disable, before its flush starts.

For example, take a flow at base 1000. Packets 1000, 1002 and 1001 arrive in that order.
1000 goes to slot 8, 1002 to slot 10 with a misorder (the last accepted was 1000), and
1001 to slot 9 with a second misorder (the last accepted was 1002). A second copy of 1002
is then a duplicate. Packet 980 is late (``d`` is 65516, 20 behind the base), and 1100 is
ahead.


Rollback
~~~~~~~~

A rollback undoes the accept and nothing else. The slot is cleared, the segment returns to
the pool, the span falls back to the highest accepted offset left plus one, and the flow's
last accepted number is restored, so the next misorder is judged against the last packet
that stayed accepted. The rest of the decision stands. An ahead packet that turns out
malformed keeps the catch-up it started or moved, and a far packet keeps its place in the
far-jump count.

A rolled-back first packet leaves the flow started, with its base set and its slot empty.
Whether the next packet accepted then counts a misorder is free. A first packet that finds
the pool empty is dropped and does not set the base, so the flow's next packet is again a
first packet.


Catch-up
~~~~~~~~

An ahead packet with number ``N`` within the bound is dropped, but it tells us that the
numbers before it were lost in the network. The flow starts a catch-up to ``N``. During a
catch-up the flow is eligible on every pick: a ready base is played at once, a missing
base is declared lost at once and played as AIS, and a base that is accepted but not yet
ready is waited for. Packets that fall inside the window meanwhile are accepted as usual.
A further ahead packet within the bound with a larger ``d`` moves the target to its number.
The catch-up ends when an advance takes the base past ``N``, that is, when the base
becomes ``N + 1``.

For example, the flow is at base 100 and packets 100 to 119 are lost. Packet 120 arrives
with ``d = 20``, is dropped, and starts a catch-up to 120. The base then moves through 100,
101 and on, one number a pick, and each missing base is played as AIS. Packet 121 arrives
when the base is 106 (``d = 15``) and is accepted. When the base reaches 120 that slot is
missing too, since 120 itself was dropped, so 120 is also played as AIS. The catch-up ends
when the base becomes 121, and 121 is then played under the ordinary release rule.


Resynchronization
~~~~~~~~~~~~~~~~~

A far jump, ahead or behind, means that the far end has restarted or that the flow has
lost its place. Every flow counts far jumps in a row. Any other outcome of a packet of the
flow at its decision (accepted, duplicate, pool-empty drop, late or ahead within the bound)
clears the count. The eighth far jump in a row, in any mix of far ahead and far late,
resynchronizes the flow:

1. any catch-up ends,
2. the base is set to the eighth packet's number, and the packet is accepted into its slot,
3. every segment that the flow held is freed and counted as flushed, by a walk over the old
   window that frees the eighth packet's own slot first,
4. the flow becomes unaligned until its next real frame start is played. Its multiframe
   count is kept.

A slot that still waits for the walk counts as taken, so a packet for it is dropped as a
duplicate. Only slots that held a segment wait for the walk, and after the eighth packet's
own slot the order in which it frees them is free. The walk reaches the eighth packet's
slot before that packet's descriptor is written. If the pool is empty when the eighth
packet arrives, the window still restarts at its number, empty, and the packet is a
pool-empty drop. One flush engine serves every flow. While it is busy with another flow (a
disable or another resynchronization), an eighth far jump does not resynchronize. It is
dropped as ahead or late, as its number says, and the count stays at seven, so the next
far jump tries again.

For example, a far end restarts its numbering at 0 while our base is 10,000, with the
bound at 1,024. The restarted packets have ``d = 55536`` and lie 10,000 behind the base,
so they are far late. The eighth of them restarts the window.


Sequence loop
~~~~~~~~~~~~~

The sequence check and window update for a flow close in two ``clk_pkt`` cycles, so a
packet's fate is decided before its payload is written. Stage 1 registers the header at
the west edge. Stage 2 compares the label with every flow's label and registers a one-hot
hit vector. Loop cycle 1 selects the flow's state with the hit vector, computes ``d``,
classifies the packet and allocates a segment. Loop cycle 2 writes the flow's state back.
A packet that reads the state two cycles after another already sees that packet's write,
so the loop needs no bypass.

The headers of well-formed packets are at least five cycles apart. A malformed packet with
an early ``pkt_tlast`` lets the next header come sooner, two cycles after its own header
when ``pkt_tlast`` is on word 1, and the loop still closes, because that header's decision
reads the state written back in the cycle before. A packet with ``pkt_tlast`` on its header
word would bring the next header one cycle later, so it is dropped before loop cycle 1.

A flow's state has four writers: the sequence decision, the buffer manager's ready and
rollback writes, the playout's advance, and a flush (on disable or resynchronization).
They are merged in loop cycle 2. The playout never advances a flow while a packet of that
flow is in either loop cycle, because a decision taken against the old base would land in the
wrong slot. An advance in the packet's stage 2 cycle, while its flow is not yet known, is
applied at the end of that cycle, so loop cycle 1 reads the advanced base (the interface
specification, section Where requests meet, leaves that order free). An advance is applied at the end of its cycle: the base
moves up by one, the old base slot's two bits are cleared, and the span drops by one.


Buffer manager
--------------

The pool holds 256 segments of 128 bytes. Segment ``p`` keeps its payload word ``k``
(0 to 3) in payload bank ``k`` at address ``p``. The descriptor of flow ``f``, slot ``s``
is kept in window bank ``s[1:0]`` at address ``{f, s[3:2]}``. A descriptor holds the
segment number, L, P with its offset, and the MFAS byte with a valid flag. When P is set
with an offset of 121 or less, the MFAS byte (at offset + 6) lies in the same segment, and
the buffer manager copies it into the descriptor.

Free segments are kept in a 256-bit bitmap with a find-first pipeline and two prefetched
pointers. A segment is freed when the playout has read its last word, on a rollback, on a
flush, or by a ready write that finds its slot gone.

Writes take priority over reads in every bank, and a read that loses retries in the next
cycle. Every bank takes at most one write from a packet, and well-formed packets are at
least five cycles apart, so a bank is written at most once in five cycles and a read loses
at most once. Malformed packets can only make a read wait longer. The descriptor of a slot
stays in its window bank until a new packet is accepted into that slot. That can happen
only after the playout's advance, and its write lands at least five cycles after its
decision, so the playout reads the descriptor in the cycle after the advance, or the cycle
after that if it loses once.


Playout
-------

A flow is eligible for a pick only while it is enabled, its base is set, it is not being
flushed, and no packet of the flow is in the sequence loop. Its span is the offset of its
highest accepted slot plus one (0 to 16), and its depth is the configured jitter depth
(1 to 15). The pool is low when it has fewer than 16 free segments.

.. list-table:: Release and lost rules
   :header-rows: 1
   :widths: 25 40 35

   * - base slot
     - the flow is picked when
     - a pick
   * - accepted and ready
     - span is at least depth, or the flow is in catch-up, or the pool is low and span is
       at least 1
     - plays the segment and frees it after its last word
   * - accepted, not ready
     - never (it is ready within five cycles)
     -
   * - not accepted
     - span is at least depth + 1, or the flow is in catch-up, or the pool is low and span
       is at least 1
     - declares the base lost and plays an AIS segment

So a flow at depth ``D`` holds ``D - 1`` segments between releases, and each segment waits
until ``D - 1`` later ones have arrived. The delay that a flow adds is steady, and it does
not collapse after a burst. Depth 1 plays each segment as soon as it is ready. A flow that
runs empty refills to its depth before it plays again. Note that a flow whose stream stops
keeps its last ``D - 1`` segments until the stream resumes or the pool runs low.

For example, a flow at depth 4 with base 200 ready and 201 and 202 accepted has span 3 and
waits. When 203 is accepted the span is 4 and 200 is played, which leaves base 201 with
span 3. If instead 200 never arrives, the flow waits until 204 is accepted (span 5) and
then plays AIS for 200.

Every pick advances the flow's base by one. For a played segment the playout then reads
the descriptor, the context entry and the four payload words, and writes eight ODU words.
For a lost segment it reads only the context entry.


Scheduler
~~~~~~~~~

The playout writes at most one segment every 8 cycles into the FIFO, since a segment is
eight ODU words and the FIFO takes one a cycle, so the segments' first words are at least
8 cycles apart. The scheduler starts a segment only while the egress reports room (section
Egress) and no started segment waits in the playout's pending register. A start's context
update takes 4 cycles, so a start can come as little as 4 cycles after the one before,
while that one's words are still being read; the new segment then waits in the pending
register. Every eligible flow gets an urgency class, and the scheduler picks from the
highest class, round-robin within the class with one rotating pointer. The pick takes two
cycles. The first registers the eligible flows of the highest class, and the second picks
one of them, rotating from the flow after the last one started. The start then checks the
flow's base bits once more, since they are two cycles old by then.

.. list-table:: Urgency classes (``excess = span - depth``)
   :header-rows: 1
   :widths: 15 85

   * - class
     - eligible flows
   * - 3
     - span of 15 or 16 (the window is nearly full), or in catch-up
   * - 2
     - excess of 2 or more
   * - 1
     - excess of 1
   * - 0
     - all others, such as a flow that holds exactly its depth, or one that plays under
       the low-pool rule

A flow that only holds its depth is in class 0. A flow that falls behind rises above it,
and the further it falls behind the higher it rises.

Why a fast flow's wait is bounded
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Plain round-robin fails with one fast flow among many slow ones. Take one flow F that
receives a packet every 27 ``clk_pkt`` cycles (25.4 ns, 40.3 Gb/s) at depth 4, and 43 slow
flows at depth 4. After a burst that leaves every slow flow eligible, round-robin gives F
one pick in 44, about one every 391 ns, while 15 of its packets arrive. F's window
overflows and its packets are dropped as ahead.

With the classes, a flow that falls behind rises to class 1 after one extra segment and to
class 2 after two, above every flow that only holds its depth. If many flows are behind
together, round-robin in class 2 can delay F by up to one start (8 cycles) for every other
flow that is behind. F's window then reaches span 15, which puts it in class 3. There it is
served within 8 cycles for every other class-3 flow, while its next packet needs 27 cycles,
so its window does not overflow unless three or more flows are near overflow at once.

This is a fluid argument, not a proof. It ignores bank conflicts, FIFO room and the cycles
in which F's own packets block its advance in the sequence loop, and it does not help when
the pool runs empty, since a pool-empty drop loses F's packet whatever the scheduler does.
The bench run ``mixed_rate`` tests it.


Frames and AIS
~~~~~~~~~~~~~~

An ODU frame is 15,296 bytes (4 x 3,824). The FAS bytes F6 F6 F6 28 28 28 are frame bytes
0 to 5, and the MFAS byte is frame byte 6. A segment carries 128 bytes, so a frame spans
119.5 segments and successive frame starts fall at offsets 64 bytes apart in their
segments.

The context macro keeps one entry per flow: the frame position (bytes from the start of
the flow's next segment to its next frame start, 0 to 15,295), the multiframe count (the
MFAS of the next frame), the aligned flag, and the lost, AIS and played counters. A frame
starts in a segment when its position is below 128, at that byte offset. Every played
segment, real or AIS, moves the position on by 128 bytes modulo 15,296, and every frame
start of an aligned flow moves the count on by one modulo 256.

A real segment with P set (and L clear) re-aligns the position to its offset and makes the
flow aligned. If its descriptor holds a valid MFAS byte (offset 121 or less), the count is
loaded from it. For larger offsets the count runs on, and the next frame start, which lies
64 bytes earlier in its segment, loads it.

An enable clears the count to 0 and leaves the flow unaligned. A resynchronization also
leaves the flow unaligned, but it keeps the count. So when a flow's first frame start after
an enable lies at offset 122 to 127, before any MFAS byte was loaded, that frame is played
with MFAS 0 (``odu_mfs`` set) and the next frame with 1. The next frame start lies at
offset 58 to 63 of its segment, so if that segment is played real with P set, its own MFAS
byte loads the count instead.

An AIS segment of an aligned flow is all ones, except that the FAS bytes and the MFAS byte
are written wherever they fall in it. That includes the bytes of a frame that started up to
6 bytes before the segment, whose FAS tail and MFAS byte spill into it. For example, with a
frame start at offset 125 of segment N and N + 1 lost, the AIS segment for N + 1 starts
with 28 28 28 and the frame's MFAS byte. An unaligned flow plays real segments without frame
markers and AIS segments as all ones without FAS or MFAS. A segment with L set is played as
AIS and counted as AIS, not as lost.


Depth-sum limit
~~~~~~~~~~~~~~~

The register file refuses an enable that would take the sum of the enabled flows' depths
above 240, the 256-segment pool less a reserve of 16. With this limit the pool cannot
deadlock. Suppose every flow had a span below its depth, so that no flow could release
anything. A flow holds at most span segments, since they all sit below its highest
accepted offset, so the pool would hold at most the sum of (depth - 1), which is at most
239. At least 17 segments would be free, the pool would be neither empty nor low, and the
next packet inside any flow's window would be accepted and raise that flow's span. The
pool can therefore fill only while some flow has reached its depth, and such a flow can
always play or declare its base lost. A base that is accepted but not ready holds it up
for at most five cycles.

The reserve equals the low-pool threshold. While no flow holds more than its depth, at
least 16 segments stay free and the pool is not low. The low-pool rule acts only when
flows hold more than their depth, after a burst or with gaps in their windows, and it then
plays out whatever they hold, so the pool drains before it runs empty.

At the full egress rate the pool holds 2.3 us of traffic.


Egress
------

The egress FIFO is 64 words of 128 bits, built from two 64x64 two-clock macros that hold
bits 127:64 and 63:0 of each word, with the write mask tied high. The write side runs on
``clk_pkt`` and the read side on ``clk_odu``. The write and read pointers cross as 7-bit
Gray codes through two-flop synchronizers. An 8-entry sideband FIFO in flops holds one
entry per segment (flow, AIS flag, frame-start word and lane, and multiframe start). It is
written with the segment's first word and read when that word is read, and it drives the
markers of the whole segment. The output is registered, with a two-entry skid buffer
because ``odu_ready`` arrives late in the cycle. The ODU word order and the markers are in
the interface specification, section ODU words.

The FIFO holds whole segments only. The egress reports room to the scheduler when the FIFO
can take the rest of the segment being written plus 16 more words. The margin of a second
segment is there because the playout can pick a segment a few cycles before its first word
arrives. The room flag is low from the first ``clk_pkt`` cycle in which the write side sees a
reset of either side. Each side synchronizes the reset pins on its own clock, so the flag can
stay high for up to one ``clk_pkt`` cycle after the read side has entered its reset (8 such
cycles over the resets of the directed test of the ports' rules, with no playout commit in
them).

After a FIFO reset the write side drops the rest of any segment in flight and starts again
at the next segment's first word, which also writes the sideband entry. So a segment is
never split across a reset, and the markers cannot slip against the data. Every cut
segment is counted once (counter 14), except at ``rst_pkt_n``, which clears the counters.
Complete segments already in the FIFO are lost without a count. Note that at the minimum
length of ``rst_odu_n`` the remaining words of a cut segment always fall inside the reset.
The path that drops words after the reset up to the next first word is reached only by a
shorter pulse, so the testbench does not reach it (design review, section Layout changes after the freeze).
The directed test ``tests/fifo_cut_tb.sv`` reaches it with ``rst_odu_n`` pulses of 3 to 5
``clk_pkt`` cycles placed at each word of a segment, long enough to reset both FIFO sides together.

The FIFO depth covers the pointer round trip. From the read that frees a word to the next
word written, the read pointer crosses to ``clk_pkt`` (about 3 cycles), the room flag and
the pick take 3, the playout pipeline 5, and the write pointer crosses back (3 ``clk_odu``
cycles), about 14 ns or 12 ODU words. The room rule lets the FIFO hold up to 48 words
besides the open segment, far more than the round trip, so the egress stays busy through
the playout's gaps.


Clocks and modes
----------------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 18 18 14 36

   * - clock
     - period
     - setup / hold uncertainty
     - source
     - sinks
   * - ``clk_pkt``
     - 941 ps (1.0625 GHz, rounded down)
     - 28 / 8 ps
     - west pin
     - everything except the egress read side and the APB slave
   * - ``clk_odu``
     - 1,111 ps (900 MHz, rounded down)
     - 33 / 8 ps
     - east pin
     - egress read side, the FIFO macros' ``rclk``
   * - ``pclk``
     - 10 ns
     - 100 / 8 ps
     - north pin
     - APB slave
   * - ``scan_clk``
     - 10 ns
     - 100 / 8 ps
     - north pin, west end
     - every flop in shift mode

The three functional clocks are mutually asynchronous. There are two modes, functional
(``func``, with ``scan_mode`` and ``scan_en`` low) and scan shift (``shift``, with both
high). In shift mode a ``clock_mux`` at the root of each tree selects ``scan_clk``, so the
three trees carry one clock. A chain never leaves its tree (14 chains on ``clk_pkt``, one
on ``clk_odu`` and one on ``pclk``), because the trees' latency difference would appear as
hold. Functional paths between trees are false in shift mode, since ``scan_en`` holds every
scan flop on its scan input.

The ``scan_clk`` pin stands at the west end of the north edge, next to the packet tree's mux.
Its pin buffer feeds one buffered branch to each root mux. The packet branch is one buffer
beside its mux. The APB branch is one buffer over about 27 um, and the ODU branch runs about
276 um along the top rows on M6 and M7 with six buffers, one at the middle of each stretch of
at most 55 um. So in shift mode each tree keeps the skew that it has in functional mode, and its
insertion delay from the ``scan_clk`` pin is its functional insertion from the mux down plus
its branch. The 80 ps skew and 350 ps insertion limits hold for each of the three shift-mode
trees at SS. The trees are not balanced with each other in shift mode, and their spread is not
a target, because no chain and no timed path leaves its tree in that mode.

``clock_gate`` wraps the kit's integrated clock gate
``ICGx1_ASAP7_75t_L``, with its test enable on ``scan_en``. The block is full scan. Until
the chains are stitched after synthesis, ``scan_out`` is driven low.

The shift-mode constraints hold ``scan_en`` at 1 on the scan flops' SE pins, not on the port.
Held at the port, the case would also reach the clock gates' SE pins, and OpenSTA passes no
rising edge through the kit's clock gate while SE is held at 1, so about 3,300 registers
behind the gates would have no clock. With the case on the flops, every register clock pin
has its clock in plain OpenSTA. The port itself is then timed into the 176 clock gates, all
on the packet tree, with the north edge's 4 ns budget against that tree. At FF its hold
slack there is 79 ps, with no repair.


Resets
------

Each of the three reset pins is active low and asynchronous to every clock. Both its
assertion and its release pass through a plain two-flop synchronizer (no asynchronous
clear) in every domain that the reset reaches. The synchronized reset is active high and
used synchronously by every other flop, since the kit's scan flops have no asynchronous
reset. Only the synchronizer flops are outside the chains.

.. list-table:: Reset synchronizers
   :header-rows: 1
   :widths: 16 28 56

   * - pin
     - synchronized into
     - what it resets
   * - ``rst_pkt_n``
     - ``clk_pkt``, ``clk_odu``, ``pclk``
     - every ``clk_pkt`` unit including the registers and counters, the FIFO read side,
       and in ``pclk`` the bridge's knowledge that the packet side is in reset
   * - ``rst_odu_n``
     - ``clk_odu``, ``clk_pkt``
     - the FIFO read side and output registers, and the FIFO write side
   * - ``presetn``
     - ``pclk``
     - the APB slave

A pin edge reaches its domain's reset after more than one and at most two cycles of that
domain's clock, or one cycle later if the first synchronizer flop goes metastable. During
the cycles between a pin falling and its domain entering reset the domain runs on, so a
packet being received then is lost, and it is not counted, since the counters are then
reset.

What a reset of one domain alone does:

``rst_pkt_n``
  Everything in ``clk_pkt`` is reset, which includes the configuration (every flow is
  disabled) and every counter. The FIFO is reset as a unit, since its read side is reset
  from the same pin. While the packet side is in reset the bridge ends every access with
  an error and without a handshake, and it drops any request in flight. After the release
  the playout clears all 64 context entries in turn, one a cycle, and an APB access that
  arrives meanwhile waits for it to end. The bridge sees the packet side in reset for two
  more ``pclk`` edges after the register file has left it, so an access in that time still
  ends with an error.

``rst_odu_n``
  The FIFO is reset on both sides. Segments already in it are lost and are not replaced by
  AIS, the segment in flight is cut and counted, and the scheduler stops until both sides
  are out of reset. The packet side keeps taking packets and filling its windows, and APB
  works as usual. A long reset lets windows fill, so packets arrive ahead, start catch-ups
  and are played as AIS once the egress runs again.

``presetn``
  The APB slave is reset. An access in progress is abandoned with the master, and a write
  that it carried may or may not take effect. The packet and ODU sides run on.

Minimum lengths
~~~~~~~~~~~~~~~

A reset pin must stay low until every handshake and pointer that it clears has settled in
the domains that read it, before those domains leave reset. Take a flop in domain ``A``
that the reset clears, read through a two-flop synchronizer in domain ``D``. The flop is
cleared at most ``3 T_A`` after the pin falls (two cycles of the reset synchronizer and
one for the flop), and the synchronizer shows the new value ``T_D`` to ``2 T_D`` later.
With one more cycle of each clock for metastability, the value has settled at
``4 T_A + 3 T_D``. ``D`` leaves reset no earlier than ``L + T_D`` for a pin low for ``L``,
so ``L`` must be at least ``4 T_A + 2 T_D``.

.. list-table:: What each reset needs (``clk_pkt`` 0.941 ns, ``clk_odu`` 1.111 ns, ``pclk`` 10 ns)
   :header-rows: 1
   :widths: 14 56 16 14

   * - pin
     - what must settle
     - cycles
     - needs
   * - ``rst_odu_n``
     - FIFO read pointer cleared in ``clk_odu``, seen in ``clk_pkt``
     - 4 ``T_odu`` + 2 ``T_pkt``
     - 6.3 ns
   * -
     - FIFO write pointer cleared in ``clk_pkt``, seen in ``clk_odu``
     - 4 ``T_pkt`` + 2 ``T_odu``
     - 6.0 ns
   * - ``rst_pkt_n``
     - the bridge's request, dropped when the bridge sees the reset, seen in ``clk_pkt``
       by the register file
     - 4 ``T_p`` + 2 ``T_pkt``
     - 41.9 ns
   * -
     - both FIFO pointers, as for ``rst_odu_n``
     - 4 ``T_odu`` + 2 ``T_pkt``
     - 6.3 ns
   * - ``presetn``
     - the bridge's own reset synchronizer
     - 2 ``T_p``
     - 20 ns

``presetn`` needs no handshake to settle, because the bridge leaves reset waiting for the
register file's acknowledge to fall before it sends a request. The minimum lengths in the
interface specification, section Resets, cover these needs with margin, and they also hold
every domain that a reset reaches in reset for at least four of its own cycles (a pin low
for ``L`` holds ``D`` in reset for more than ``L - T_D``). The testbench applies the resets
at these minimum lengths, alone and together.


Floorplan
---------

The core is sized from the first synthesis:

    core area = (standard-cell area with scan flops + 14,601 um2) / 0.54

in a rectangle twice as wide as tall. With the plan's estimate of about 5,500 um2 of cells
that gives 37,200 um2, about 273 x 136 um. The 14,601 um2 are the 11 macros (section
Memories). The macros form one row along the south edge, 84 um high, and the logic runs
above it in a band about 52 um high from the west pins to the east pins. So the datapath
runs along the macro row and enters it from the north rather than crossing it.

At RTL freeze the synthesized netlist has 6,363.8 um2 of standard cells with every flop
counted as its scan twin, so the core is (6,363.8 + 14,600.7) / 0.54 = 38,823 um2. Rounded
up to whole row pairs at 2:1, it is 279.72 x 139.86 um (39,122 um2). A margin of 2.16 um on
each side keeps the core on the row, site and M4 track grids, so the die is 284.04 x
144.18 um, or 40,953 um2. The outline is held to at most 41,000 um2 from RTL freeze on.

.. list-table:: Floorplan from west to east
   :header-rows: 1
   :widths: 16 46 38

   * - x from west (um)
     - in the macro row (y 0 to 84)
     - in the band above
   * - 0 to 25
     - label table
     - packet receiver, input registers
   * - 25 to 106
     - P0 (MY) and P1 (R0) facing a 14 um pocket
     - sequence unit, APB slave near the north pins
   * - 111 to 136
     - window column, W0 and W1 below W2 and W3, facing one 8 um pocket
     - buffer manager
   * - 141 to 222
     - P2 (MY) and P3 (R0) facing a 14 um pocket
     - buffer manager read side, playout unit
   * - 232 to 268
     - context macro (R0, south) and the FIFO pair above it facing an 8 um pocket, with a
       10 um channel to the west
     - egress unit near the east pins

A payload pair is 33.25 + 14 + 33.25 = 80.5 um wide, and the window column is two 42 um
banks high and 8.36 + 8 + 8.36 = 24.7 um wide. The context macro and a FIFO macro stack to
74.8 um, within the 84 um row. Each pocket holds its banks' write and read registers and
their hold cells. The macros take about 40% of the core, and the cells about a quarter of
the rest, which leaves the band room for the clock tree, buffering and hold repair.

Packet pins spread over the west edge (about 0.4 um apart on M4 and M6), ODU pins over the
east edge in the band, and APB and scan pins over the north edge above the APB slave, except
``scan_clk``, which stands at the north edge's west end (section Clocks and modes).
Signals route on M1 to M7. The power grid uses the cells' rails and M8 and M9 straps, with
via stacks down to the rails and to the macros' M4 pins, and the block's supply pins are
its M9 straps. Static IR drop is held to 3% per rail with the SRAM powers of section
Memories added.


Clocking
--------

The ``clk_pkt`` tree starts at its mux near the west pin and runs a double-width trunk on
M6 and M7 to the middle of its sinks. Its targets at the slow corner are an insertion delay
of 300 ps and a skew of 70 ps, under the limits of 350 and 80 ps. Skew is measured at the
slow corner over every sink of the domain, macro clock pins included, so the flops' own
spread is held to about 50 ps and the SRAM clock pins lead the flops that feed them by at
most 20 ps. The hit-vector, flow-state and decision registers of loop cycle 1 sit under one
clock branch. The ``clk_odu`` and ``pclk`` trees are small and local, with the same limits.
The FIFO macros take ``wclk`` from the ``clk_pkt`` tree and ``rclk`` from the ``clk_odu``
tree.


Budgets
-------

Latency
~~~~~~~

The limit is 11 ``clk_pkt`` plus 6 ``clk_odu`` cycles, 11 x 0.941 + 6 x 1.111 =
17.017 ns. It runs from the ``clk_pkt`` edge that takes a segment's last word into the
input register to the ``clk_odu`` edge at which its first ODU word is taken at the east
pins, at depth 1, with no contention (the FIFO empty and the scheduler idle).

.. list-table:: Latency
   :header-rows: 1
   :widths: 10 40 10 40

   * - edge
     - ``clk_pkt`` step
     - edge
     - ``clk_odu`` step
   * - p0
     - last word in the input register
     - o1
     - first synchronizer stage (up to one cycle after the write pointer moves)
   * - p1
     - shape check, write pipeline
     - o2
     - second synchronizer stage
   * - p2
     - pocket register at the bank
     - o3
     - not empty, read issued
   * - p3
     - last word and descriptor written, ready set
     - o4
     - macro data into the output register
   * - p4
     - flow eligible, its class registered
     - o5
     - word on the east pins
   * - p5
     - flow picked
     -
     -
   * - p6
     - descriptor and context read issued
     -
     -
   * - p7
     - context out, payload read issued
     -
     -
   * - p8, p9
     - word 0 read, pocket read register
     -
     -
   * - p10
     - ODU word 0 and the write pointer into the FIFO
     -
     -

The path uses 10 ``clk_pkt`` cycles, one of the two spare cycles of the plan going to the
two-cycle pick, and 5 ``clk_odu`` cycles (one of them the phase between the clocks), which
is 14.965 ns. That leaves 1 ``clk_pkt`` and 1 ``clk_odu`` cycle spare (2.052 ns) for the
synchronizer's setup window and a read that loses once to a write. It does not cover a
pick that waits for another flow, which is contention. In the whole sign-off run of commit
beffabc the bench run ``latency`` measured 14.956 ns (run record Release 1.1).

The bench run holds the latency to the limit only. The directed test of the ports' rules,
added after the release, holds it to the plan: with one packet at a time at depth 1 each
latency must lie between 10 ``clk_pkt`` plus 4 ``clk_odu`` cycles (13.854 ns) and 10
``clk_pkt`` plus 5 ``clk_odu`` cycles (14.965 ns), since the first synchronizer stage takes
the write pointer up to one ``clk_odu`` cycle after ``p10``. On commit fc5ebca its 40 packets
gave 13.862 to 14.956 ns.

Throughput
~~~~~~~~~~

The egress carries 128 bits x 900 MHz = 115.2 Gb/s, and the bench must measure at least
115.0 Gb/s at the east pins while ``odu_ready`` is high. The playout can write
128 bits x 1.0625 GHz = 136 Gb/s into the FIFO, 18% above the egress. The payload reads of
one segment lose to a write at most once, because a read that slips by a cycle cannot meet
the same packet's writes again and the next packet's writes start at least five cycles
after this one's. A segment then takes at most 9 cycles, which still gives 121 Gb/s. At the
full egress rate the packet side carries 112.5 M packets/s, 53% of its 212.5 M, and the
payload banks see at most 0.8 writes and 0.5 reads a cycle across the four banks.

Timing of loop cycle 1
~~~~~~~~~~~~~~~~~~~~~~

The hardest stage is loop cycle 1 at the slow corner.

.. list-table:: Loop cycle 1 at the slow corner
   :header-rows: 1
   :widths: 70 30

   * - item
     - ps
   * - clock period
     - 941
   * - setup uncertainty, clock-to-output (about 45), setup (about 20)
     - -93
   * - 5% derate on the data path
     - -42
   * - skew between the label table's and the sequence unit's branches
     - -50
   * - 5% derate on the unshared clock paths (about 200 ps each side)
     - -20
   * - left for logic and wire
     - about 735
   * - one-hot selection of about 70 bits with the hit vector's fan-out, 16-bit
       subtraction, window test, next-state logic, with wire (estimate)
     - about 660
   * - margin
     - about 75

With the three registers under one clock branch the local skew is about 20 ps, which gives
back about 30 ps that we keep as margin. Flops, clock buffers and most logic are LVT. SLVT
is used only where repair needs it (planned under 20%, limit 35% of cells), and RVT delay
cells repair hold. The logic estimate is checked on the first placed netlist.

Hold
~~~~

Hold-repair cells must stay under 10% of standard-cell area, about 550 um2. The hold report
counts the repair's buffers and every delay cell, whatever its name, since the flow uses delay
cells for hold alone.

.. list-table:: Hold repair (estimates)
   :header-rows: 1
   :widths: 70 30

   * - group
     - um2
   * - SRAM inputs: about 1,650 timed pins (address, data and enables of the 11 macros)
       with 50 ps hold, clock pins leading by at most 20 ps, about two delay cells a pin
     - 190
   * - 290 west inputs, about one delay cell each
     - 20
   * - scan paths within one tree, about one hold cell for every four flops
     - 170
   * - total, 7% of the cells
     - 380

Port delays count from the mean clock arrival at the block's registers, since the
neighbours' trees are matched to ours. A minimum input delay of 0 therefore lets the data
change at our registers' mean edge, and a west input needs only about one delay cell. We
did not adopt a non-zero minimum input delay, because the interface gives none and 0 is
the strict case.


Memories
--------

.. list-table:: Macros
   :header-rows: 1
   :widths: 16 20 7 15 24 18

   * - role
     - macro
     - count
     - size (um)
     - ports
     - power for IR
   * - payload bank
     - ``fakeram7_256x256``
     - 4
     - 33.25 x 84.0
     - 1RW
     - 3.0 mW each
   * - window bank
     - ``fakeram7_256x32``
     - 4
     - 8.36 x 42.0
     - 1RW
     - 0.8 mW each
   * - playout context
     - ``fakeram7_64x256``
     - 1
     - 33.25 x 46.8
     - 1RW
     - 1.2 mW
   * - egress FIFO
     - ``fakeregfile_64x64``
     - 2
     - 8.36 x 28.0
     - write on ``wclk``, read on ``rclk``
     - 0.6 mW each

Their total area is 14,601 um2 and their power 17.6 mW. Every pin is on M4 along one long
edge, so the macros are placed in R0 or MY, with the pin edge facing west or east, and
never turned by 90 degrees, where the M4 pins could not be reached.

Read data of every macro is valid only in the cycle right after the read, because the
model drives unknown values while the macro is not enabled. So every read is registered at
once, in the pocket next to the bank. Writes win over reads, and a read that loses retries
in the next cycle.

The macros' timing views are typical only, with read data 218 ps after the clock and
50 ps setup and hold. We derate timing at the macros by 10% (240 ps and 55 ps), and every
figure that rests on these views is an estimate. A read into the pocket register then has
about 650 ps left for wire at the slow corner. The kit's simulation model of
``fakeram7_64x256`` is an empty stub and that of ``fakeregfile_64x64`` has the wrong
ports, so the project writes its own models of both.


Verification
------------

The reference model is a SystemVerilog package (``minehead_model_pkg``) that the
self-checking testbench (``minehead_iwf_tb``) uses as its scoreboard. The testbench is
written from this specification and the interface specification, not from the RTL. It has
twelve runs, selected with ``+test=NAME``, which together take under 40 seconds.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 16 84

   * - run
     - covers
   * - ``workload``
     - sustained full-rate traffic on many flows. It prints ``FIGURE egress_gbps`` with the
       rate taken at the east pins while ``odu_ready`` is high, and gives the activity for
       power.
   * - ``latency``
     - one flow at depth 1, each packet sent when the block is idle, over packets and clock
       phases. It is the only run that prints ``FIGURE latency_ns``, the largest latency
       measured as in section Latency.
   * - ``reorder``
     - reordering and duplicates, swapped pairs at depths 1 and 2, a disable while a
       segment is being written, and back-to-back packets of one flow at the minimum header
       spacing
   * - ``loss``
     - losses and AIS with frame and multiframe continuity, flows at random MFAS phases,
       frame offsets 122 to 127 with the next segment lost, and the L and R flags
   * - ``pool``
     - pool pressure, the depth-sum limit with a refused write, and a refill of every flow
       after a fabric outage
   * - ``catchup``
     - bursts of 2, 9, 15, 16, 100 and 2,000 losses at depths 8 and 15, the end of a
       catch-up, two losses during a flow's first fill, and a far-late restart
   * - ``reset_alone``
     - each reset alone in mid-traffic, an APB access and a packet in the first cycle after
       each reset ends, and ``rst_odu_n`` at each cycle of a segment transfer
   * - ``reset_all``
     - all resets together at their minimum length from a random start, and at each cycle
       of a transfer between clocks
   * - ``apb``
     - the register map, every refusal, a label write against a lookup, and the counters
   * - ``backpressure``
     - ``odu_ready`` patterns
   * - ``malformed``
     - malformed shapes before and after acceptance (rollback): control word bit 30,
       ``pkt_tkeep`` bit 15 low on each word, an early ``pkt_tlast`` on each word, and
       packets of six and seven words. A gap in ``pkt_tvalid`` and the other ``pkt_tkeep``
       and control word bits are cases of the directed test of the ports' rules, added
       after the release
   * - ``mixed_rate``
     - the fast flow F of section Scheduler with every other flow but one at depth 4 (42 at
       44 flows) receiving synchronized bursts, with nothing lost, and then a steady delay
       at depth 8 on the remaining flow

The sign-off goals are the egress rate and the latency limit of section Budgets.

The packet rules and the sequence loop are model-checked in Murphi before their RTL is
written. One model holds the packet rules as messages at two flows, a 4-slot window and 3
pool segments. The other follows the two-cycle loop with the playout advance, the ready
bit and the rollback, cycle by cycle. Both run outside CI with ``make model``. What they
check, what they leave out and what they found are described in the document Protocol
models, and each counterexample becomes a case in the bench run that covers its rule.


RTL freeze
----------

The RTL is frozen at commit e3e39c7, the last commit that changed ``rtl/``. The whole
sign-off runs of the layouts built from it passed, and the record run of commit beffabc gave
coverage of 99.2% of lines and 98.0% of branches (run record Release 1.1), so no report
called for a further RTL change. From here on an RTL change needs a reason from a report, a
review finding or a failing test, and its commit names that reason.
Coverage runs in CI from the freeze on.


ECOs
----

The last timing repairs of the flow run as a stage of their own, ``flow/eco.tcl`` (``make
eco``), on the routed database ahead of fill. Each of the SS, TT and FF corners is first
judged in a session of its own (``flow/eco_judge.tcl``) on the routed wires' parasitics. If
setup is met and hold has at least 5 ps at every corner, the layout is passed on unchanged.
Otherwise the stage repairs setup at the slow corner and hold at both, legalizes the new and
resized cells, and routes the touched nets again, through the router's own repair on
extracted wires where it has one, or else through one round of incremental global and
detailed routing over every net whose pins changed or moved. ``ECO_SETUP_TARGET`` and
``ECO_HOLD_TARGET`` (ps) change the targets.

The repair needs the slow and the fast corner loaded together, and there the port budgets
count from another reference pin, so input ports read hold up to 8.6 ps higher than with
one corner loaded. The result is therefore judged again one corner a session. A corner that
misses its target sends the stage back to the routed database, with the shortfall added to
the repair's margins, for at most three rounds, and a layout that still misses is set aside
as ``5_3_eco.def.failed`` and stops the flow. The 5 ps hold target allows for the sign-off
command, which read the worst hold of the release layout at 6.6 ps, 2.9 ps below the judge's
9.5 ps at FF.

The stage judges both modes. The functional judges read the layout flow's constraints, in
which ``scan_en`` is open, and the shift judges read the shift-mode constraints, with
``scan_clk`` on all three trees. The repair itself reads the functional constraints, whose
open ``scan_en`` also times the scan inputs. A miss found only in shift mode sends the stage
back with a larger margin for that repair, and if the repair can't reach it in three rounds,
the stage stops the flow. The shift judges run in OpenROAD, since the router's own timer adds a clock-gating
check at each root clock mux in shift mode (5.2 ns of hold missed at SS), which neither
OpenSTA nor the sign-off command makes. On the release layout the shift judges read, after
the repair, +35.0, +20.4 and +12.6 ps of hold at SS, TT and FF, and the sign-off command
+35.0, +20.1 and +12.4 ps.

A change after the release is made as an ECO on the frozen design, so that the released
database still rebuilds from its own commit:

* The frozen RTL, constraints and flow scripts stay as they are, and ``make gds`` keeps
  rebuilding the released database from them.
* The change itself is a script that starts from that database (``5_2_route.def``, or the
  final DEF for a metal-only change) and writes a new one in a build folder of its own.
* An RTL or testbench change is a patch in ``eco/`` that make applies to a copy of ``rtl/``
  or ``tb/``. The copy is synthesized, and the changed registers' input cones are carried
  into the database by the ECO script. Equivalence then compares the new database with the
  patched RTL.
* The ECO has its own sign-off configuration. It includes the same locked limits, names the
  new database's files, lists the released database under ``[frozen]`` so that sign-off
  counts what moved, and adds the ECO's own targets (for example, which cells and nets may
  change).

ECO 2 takes every patch in ``eco/``. ECO 1, which it replaces, took the first eleven, whose RTL
patches fix the eight departures of the frozen RTL that the own checks found first: the drop
counters (section Packets, ``counter_drops``), the ODU markers while ``odu_valid`` is low (the
interface specification, section ODU words, ``odu_idle_markers``), counter 0 for a packet
without ``pkt_tlast`` on word 4 (the interface specification, section Global counters,
``count_at_tlast``), a rolled-back first packet (section Rollback, ``rollback_first``), a
rollback that meets a disable's flush and a register read or an enable's clear that moves a
playout commit (the interface specification, section Where requests meet, ``rollback_flush`` and
``playout_priority``), and the two departures around the resynchronization's flush walk, a
packet accepted for a slot that still waits for the walk (section Resynchronization,
``walk_duplicate``) and a flow picked while the walk runs (section Playout,
``walk_eligibility``). For those two the RTL changes, and this specification stands as written.
ECO 2's three more RTL patches fix four faults that the frozen RTL and ECO 1 share: a first
packet malformed at its word 1 left its flow unstarted, and an eighth far jump that is not
accepted set the last accepted number (section Rollback, ``unaccepted_window``), a disable's
flush could restart the flush engine that a resynchronization had just started (section
Resynchronization, ``flush_commit_idle``), and the APB bridge's reset cleared the held address,
direction and write data while the register file could still copy them, which now have no reset
(section Resets, ``bridge_held_fields``). The bench patches check both drop counts exactly
(``bench_drop_counters``) and add the runs ``frames`` and ``classes`` (``bench_more_runs``) and
the end checks of every run (``bench_drain_end``); ``make bench-more`` also runs the last two on
the frozen RTL. Three more bench patches, which ECO 2's bench leaves out, add the runs
``egress_gap`` (AIS segments as the first that a flow plays after an egress reset) and
``model_paths`` (cuts of a flow without an exact expectation, AIS segments with the multiframe
count unknown, and R on a resynchronizing packet), and the counter sums of the interface
specification, section Global counters, at every counter check with the run
``malformed_outcomes`` (malformed packets that are not accepted, ``bench_counter_sums``). ``make
bench-more`` runs them on the frozen RTL and ``make eco-rtl`` on the patched copy. The playout's
priority holds a register access back for at most 31 cycles only while every pick that could
commit does and resynchronizations come 16 cycles apart or more (``make playout-wait``); a flood
of two-word packets breaks the first condition (``make packet-flood``). Bursts of
resynchronizations over every flow break the second, and held a read back by at most 5 cycles in
a measurement (``make resync-burst``).

Carried in by cones, the fourteen patches would replace the input cones of at least 2,341
endpoints, 12,347 of the patched netlist's 30,466 combinational cells, most of them for the
playout's priority and for the two sequence unit patches of ECO 2, since a commit or a
sequence decision reaches every flow's state (``make eco-size``). That is a new layout in all
but name, so ECO 2 lays the patched copy out anew:

* ``make eco-copy`` applies the patches to copies of ``rtl/`` and ``tb/`` in ``build/eco_rtl``,
  and ``make eco-rtl`` runs the RTL checks on them, the lines of the twelve departures included.
* ``make eco2-layout`` runs the frozen scripts and constraints on the patched copy in
  ``build/eco2/flow``, and writes the design file with the patched copies in place of ``rtl/``
  and ``tb/``.
* ``signoff/minehead_iwf_eco2.toml`` includes the same locked limits and holds the new layout to
  the released layout's ports, pins, pin order and outline under ``[frozen]``.
* ``make signoff-eco2`` runs the RTL checks, the own layout, floorplan, scan shift, hand-off and
  egress fault checks on the new layout, and the sign-off command with that configuration.
  ``make signoff`` runs it after the released layout's sign-off.

ECO 1's configuration, ``signoff/minehead_iwf_eco1.toml``, and its views in ``views/eco1`` stay
in the tree, outside the build; its make targets run at commit f97af42.

A change of a few gates still goes onto the routed database by cones, as above.
