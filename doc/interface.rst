Interface specification
=======================

minehead-iwf has three functional interfaces, each on its own clock: the packet input on
the west edge (``clk_pkt``), the ODU output on the east edge (``clk_odu``) and the APB
registers on the north edge (``pclk``). The scan ports are also on the north edge. How the
block works inside is described in the minehead-iwf specification.


Ports
-----

.. list-table:: Ports
   :header-rows: 1
   :widths: 17 8 8 11 56

   * - name
     - dir
     - width
     - clock
     - meaning
   * - ``clk_pkt``
     - in
     - 1
     -
     - packet clock, 1.0625 GHz
   * - ``rst_pkt_n``
     - in
     - 1
     - none
     - packet side reset, active low
   * - ``pkt_tdata``
     - in
     - 256
     - clk_pkt
     - packet word, byte 0 in bits 255:248
   * - ``pkt_tkeep``
     - in
     - 32
     - clk_pkt
     - byte enables, bit 31 for byte 0. Every bit must be set.
   * - ``pkt_tvalid``
     - in
     - 1
     - clk_pkt
     - a word is offered
   * - ``pkt_tlast``
     - in
     - 1
     - clk_pkt
     - last word of a packet
   * - ``pkt_tready``
     - out
     - 1
     - clk_pkt
     - high whenever the packet side is out of reset. The block never applies
       backpressure.
   * - ``clk_odu``
     - in
     - 1
     -
     - ODU clock, 900 MHz
   * - ``rst_odu_n``
     - in
     - 1
     - none
     - ODU side reset, active low
   * - ``odu_data``
     - out
     - 128
     - clk_odu
     - ODU word, byte 0 in bits 127:120
   * - ``odu_valid``
     - out
     - 1
     - clk_odu
     - a word is offered
   * - ``odu_ready``
     - in
     - 1
     - clk_odu
     - the mapper takes the word. A word moves when ``odu_valid`` and ``odu_ready``
       are both high.
   * - ``odu_flow``
     - out
     - 6
     - clk_odu
     - flow of the word
   * - ``odu_sos``
     - out
     - 1
     - clk_odu
     - first word of a segment
   * - ``odu_ais``
     - out
     - 1
     - clk_odu
     - word of an AIS segment
   * - ``odu_sof``
     - out
     - 1
     - clk_odu
     - a frame's first FAS byte is in this word
   * - ``odu_sof_lane``
     - out
     - 4
     - clk_odu
     - byte lane (0 to 15) of that FAS byte
   * - ``odu_mfs``
     - out
     - 1
     - clk_odu
     - with ``odu_sof``, that frame's MFAS is 0
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz
   * - ``presetn``
     - in
     - 1
     - none
     - APB reset, active low
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB3 control
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data, 0 when the access ends with an error
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - the access ends in this cycle
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - the access is refused, with ``apb_pready``
   * - ``scan_clk``
     - in
     - 1
     -
     - shift clock, 100 MHz, used only in shift mode
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode. It selects ``scan_clk`` at the root of every tree.
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - shift enable
   * - ``scan_in``
     - in
     - 16
     - scan_clk
     - one chain a bit, gated with ``scan_mode``
   * - ``scan_out``
     - out
     - 16
     - scan_clk
     - one chain a bit, gated with ``scan_mode``, low until the chains are stitched

In functional mode ``scan_mode`` and ``scan_en`` are low, and every scan port is then
constant.

Port delays are counted from the mean clock arrival at the block's registers, since the
neighbouring blocks' trees are matched to ours. Every minimum delay is 0. Every input is
driven by a ``BUFx4_ASAP7_75t_L`` and every output drives 10 fF.

.. list-table:: Port budgets (maximum delays)
   :header-rows: 1
   :widths: 22 14 32 32

   * - ports
     - mode
     - input delay
     - output delay
   * - ``pkt_*`` (west)
     - func
     - 500 ps
     - 450 ps (``pkt_tready``)
   * - ``odu_*`` (east)
     - func
     - 400 ps (``odu_ready``)
     - 440 ps
   * - ``apb_*`` (north)
     - func
     - 4 ns
     - 4 ns
   * - every port, against ``scan_clk``
     - shift
     - 4 ns
     - 4 ns


Packet format
-------------

A well-formed packet is five words in consecutive cycles: a header and four words of
segment data. ``pkt_tkeep`` is all ones on every word, and ``pkt_tlast`` is set on word 4
only. Word ``k`` (1 to 4) carries segment bytes ``32(k-1)`` to ``32k - 1``, the first of
them in bits 255:248. Packets may follow one another in consecutive cycles, and
``pkt_tvalid`` may be low between packets. A gap in ``pkt_tvalid`` inside a packet makes it
malformed, and the receiver goes on counting its words until ``pkt_tlast``. The testbench
sends the words of every packet in consecutive cycles; the directed test of the ports' rules
sends packets with such gaps.

.. list-table:: Header word (big-endian fields)
   :header-rows: 1
   :widths: 28 22 50

   * - field
     - ``pkt_tdata`` bits
     - use
   * - label (label stack entry bits 31:12)
     - 255:236
     - flow lookup
   * - rest of the label stack entry
     - 235:224
     - ignored
   * - control word
     - 223:192
     - below
   * - header bytes 8 to 31
     - 191:0
     - ignored

.. list-table:: Control word
   :header-rows: 1
   :widths: 18 18 64

   * - control word bits
     - ``pkt_tdata`` bits
     - meaning
   * - 31:28
     - 223:220
     - must be zero, or the packet is malformed
   * - 27 (L)
     - 219
     - payload invalid. The segment is accepted as usual and played as AIS, and P is
       ignored.
   * - 26 (R)
     - 218
     - counted for accepted packets, no other effect
   * - 25:24
     - 217:216
     - ignored
   * - 23 (P)
     - 215
     - a frame starts in this segment
   * - 22:16
     - 214:208
     - with P, byte offset (0 to 127) of the frame's first FAS byte
   * - 15:0
     - 207:192
     - sequence number

A packet is malformed when any word has ``pkt_tkeep`` not all ones, when ``pkt_tlast`` is
set on a word other than word 4, when word 4 has no ``pkt_tlast``, when ``pkt_tvalid`` is
low between its header and its ``pkt_tlast``, or when control word bits 31:28 are not
zero. The receiver always takes the word after a ``pkt_tlast`` as a
header, so a packet without ``pkt_tlast`` on word 4 runs on until the next ``pkt_tlast``.

A packet whose header word is malformed (bad ``pkt_tkeep``, bad control word bits, or
``pkt_tlast`` on word 0) is dropped without a lookup. Any other packet gets its lookup and
sequence decision. If its shape fails later and it was accepted, it is rolled back, so its
segment is never played, and the flow's last accepted number is restored. The rest of the
decision stands (a catch-up started or moved, a far jump counted). Every malformed packet
is counted only as received and as malformed (section Registers).


ODU words
---------

Every segment leaves as eight ODU words. Payload word ``k`` of a segment (segment bytes
``32k`` to ``32k + 31``) becomes ODU words ``2k`` (its bits 255:128) and ``2k + 1`` (its
bits 127:0). ODU byte 0 is ``odu_data[127:120]``, so segment byte ``b`` is in ODU word
``b / 16`` at lane ``b mod 16``.

.. list-table:: Markers
   :header-rows: 1
   :widths: 18 82

   * - output
     - set on
   * - ``odu_flow``
     - every word, the flow of its segment
   * - ``odu_sos``
     - word 0 of every segment
   * - ``odu_ais``
     - every word of an AIS segment, whether the segment was lost or carried L
   * - ``odu_sof``
     - the word that holds a frame's first FAS byte, for aligned flows only
   * - ``odu_sof_lane``
     - with ``odu_sof``, the lane of that byte. It is 0 on every other word.
   * - ``odu_mfs``
     - with ``odu_sof``, when that frame's MFAS is 0. It is 0 on every other word.

The eight words of a segment leave in order, and no word of another segment comes between
them. ``odu_valid`` may be low between them. Once ``odu_valid`` is high it stays high,
with the word and its markers unchanged, until the word is taken, unless the egress is
reset. ``odu_ready`` may change in any cycle. While ``odu_valid`` is low the markers are
low and ``odu_data`` has no meaning. The testbench checks on every word that it is held
until ``odu_ready`` takes it.


Registers
---------

Registers are 32 bits wide at byte addresses. An address whose two low bits are not zero
is not mapped. Reserved bits read as 0 and ignore writes. Every access that ends with
``apb_pslverr`` changes nothing and returns read data 0. An access can take any number of
wait states. It takes a few ``pclk`` cycles for the handshake into ``clk_pkt``, and longer
where noted below.

.. list-table:: Register map
   :header-rows: 1
   :widths: 16 18 8 14 44

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4D48_0001
     - identifier
   * - 0x004
     - ``CATCHUP_BOUND``
     - RW
     - 1024
     - 15:0 catch-up bound. 0 makes every ahead packet a far jump. Bits 31:16 are
       ignored.
   * - 0x008
     - ``STATUS``
     - RO
     - 256, 0
     - 8:0 free segments (0 to 256), 23:16 sum of the enabled flows' depths
   * - 0x040 + 4n
     - ``COUNTER[n]``
     - RO
     - 0
     - global counter ``n`` (0 to 15), below
   * - 0x400 + 4f
     - ``FLOW_CONFIG[f]``
     - RW
     - 0
     - 19:0 label, 27:24 depth (1 to 15), 31 enable
   * - 0x600 + 4f
     - ``FLOW_STATUS[f]``
     - RO
     - 0
     - 15:0 base, 20:16 span, 24 started, 25 catch-up, 26 flushing, others 0. While
       started is 0, base has no meaning: after an enable it may still show the flow's
       earlier base. Flushing is set from a disable to the end of its flush; the walk of
       a resynchronization does not set it. Started reads 0 while the flow is disabled,
       and its flush clears span and catch-up.
   * - 0x800 + 4f
     - ``FLOW_LOST[f]``
     - RO
     - 0
     - missing bases declared lost and played as AIS
   * - 0x900 + 4f
     - ``FLOW_AIS[f]``
     - RO
     - 0
     - AIS segments played (lost, and L set)
   * - 0xA00 + 4f
     - ``FLOW_PLAYED[f]``
     - RO
     - 0
     - segments played, real and AIS

``f`` runs from 0 to ``FLOWS - 1``, the flow count of the minehead-iwf specification
(section Data flow). Every counter is 32 bits, saturates, and is never
cleared by a read. The global counters are cleared only by ``rst_pkt_n``. A flow's three
counters live in the playout context and are cleared when the flow is enabled. They keep
their values while the flow is disabled. ``FLOW_STATUS`` has no aligned bit, since the
aligned flag lives in the context macro.

.. list-table:: Global counters
   :header-rows: 1
   :widths: 8 92

   * - n
     - counts
   * - 0
     - packets received, one at every ``pkt_tlast`` of any shape
   * - 1
     - packets accepted, including a flow's first packet and the packet that
       resynchronizes a flow
   * - 2
     - duplicates dropped, including a packet whose slot waits for a flush walk
   * - 3
     - late packets dropped, within and beyond the bound
   * - 4
     - ahead packets dropped, within and beyond the bound
   * - 5
     - packets dropped because the pool was empty
   * - 6
     - packets whose label matches no enabled flow, also when it matches a disabled one
   * - 7
     - packets whose flow was disabled between their lookup and their decision
   * - 8
     - malformed packets, rolled back or dropped
   * - 9
     - misorders
   * - 10
     - resynchronizations, counted when they happen, whatever the eighth packet's shape
   * - 11
     - accepted packets with R set
   * - 12
     - segments played, real and AIS, counted at their pick
   * - 13
     - AIS segments played
   * - 14
     - segments of which an egress FIFO reset dropped a word, once each: the segment
       being written and one picked before the reset, so at most two at one reset. Not
       counted at ``rst_pkt_n``, which clears the counters.
   * - 15
     - segments freed by a flush (disable or resynchronization), including one whose
       ready or rollback write lands after the flush has cleared its slot

Counters 1 to 7, 9 and 11 count a packet once, at its ``pkt_tlast``, and only when its
shape is good. A malformed packet is counted only in counters 0 and 8, whatever its
decision was.

Writes to ``FLOW_CONFIG[f]``:

.. list-table:: FLOW_CONFIG writes
   :header-rows: 1
   :widths: 36 64

   * - write
     - outcome
   * - enable = 1 to a disabled flow
     - clears the flow's context entry first (counters, frame position, multiframe count,
       aligned flag). Label, depth and enable then take effect together, in one cycle,
       before the access ends. The flow has no base until its first packet is accepted.
   * - enable = 1 with depth 0
     - refused
   * - enable = 1 that would take the sum of enabled depths above 240
     - refused
   * - enable = 1 while the flow is still being flushed
     - refused
   * - enable = 1 to an enabled flow
     - refused
   * - enable = 0
     - disables the flow and starts its flush. Label and depth are kept, and the
       written label and depth are ignored. On a disabled flow it succeeds and changes
       nothing.

Two flows may hold the same label. The lowest-numbered enabled one gets the packets.
``CATCHUP_BOUND`` takes every value.

.. list-table:: Refusals (``apb_pslverr``)
   :header-rows: 1
   :widths: 50 50

   * - access
     - outcome
   * - address not mapped, including one with ``apb_paddr[1:0]`` not zero and a
       per-flow address with ``f >= FLOWS``
     - refused, read or write
   * - write to a read-only register
     - refused
   * - the ``FLOW_CONFIG`` writes refused above
     - refused, nothing changes
   * - any access while the packet side is in reset, as the bridge sees it
     - refused at once, without a handshake

Accesses that wait with ``apb_pready`` low:

* every access while the playout clears all 64 context entries after ``rst_pkt_n``
  (64 ``clk_pkt`` cycles),
* a per-flow counter read, until the context macro is free of the playout,
* an enable, until the flow's context entry is cleared.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - a sequence decision and a playout advance of one flow
     - A packet is judged against the base after every advance applied before its lookup.
       An advance never falls between a packet's lookup and its state write-back. It waits
       until the write-back. For an advance and a packet that reach the flow in the same
       cycle the order is free, and the packet's outcome follows the base it saw (for
       example ``d = 16``, ahead, or ``d = 15``, accepted).
   * - ready and rollback writes against the other writers of the flow's state
     - All are merged in one cycle, and each touches only its own slot. A packet gets
       either a ready write or a rollback, never both. An advance never clears a slot
       that is accepted but not ready, so it never meets a ready or rollback write on one
       slot. A flush in the same cycle comes first, and the ready or rollback write then
       frees its segment, which is counted as flushed. A segment is freed exactly once in
       every case.
   * - a rollback and a good copy of the same number right behind it
     - The order is free. The good copy is accepted if the rollback has cleared the slot
       by its decision, and otherwise it is dropped as a duplicate.
   * - payload or window bank read against a write
     - The write wins, and the read retries in the next cycle, which can only delay the
       read. A read and a write never meet on one live address: a segment is read only
       after it is ready and written only after it is freed, and a descriptor is rewritten
       only at least five cycles after the advance that precedes its read.
   * - APB access against the playout on the context macro
     - The playout has priority, and the register file's read or clear takes a free cycle.
       A counter read returns the value before or after a segment played meanwhile, and
       the order is free. A segment's updates to a flow's entry are written together, so
       a read never sees half of them. A clear never meets a playout write of its flow,
       since a disabled flow is never picked and a segment picked before the disable
       writes its entry within a few ``clk_pkt`` cycles, long before an enable can follow
       over APB.
   * - a label write against a lookup
     - A label changes only while its flow is disabled, and label, depth and enable take
       effect in one cycle. A lookup therefore sees either the old disabled entry, which
       matches nothing and makes the packet an unknown label, or the new enabled one. For
       a lookup in the cycle of the enable the order is free.
   * - a flow disable against traffic in flight
     - A packet that matched the flow and reaches its decision after the disable is
       dropped and counted as a disabled-flow drop. A later packet matches nothing and
       is an unknown label. Every
       segment in the flow's window is freed and counted as flushed, and so is an accepted
       segment whose write ends after the disable. A segment picked before the disable is
       played in full and counted as played. When a disable and an advance meet in one cycle,
       the advance is applied first and the flush sees the advanced base.
   * - a FIFO reset against a segment in flight
     - The write side drops the rest of the segment being written, and the words of a
       segment picked before the reset that reach it during the reset, and counts each
       such segment once as cut, so at most two at one reset (not at ``rst_pkt_n``). It
       starts again at the next segment's first word.
       Complete segments already in the FIFO are lost with it, without a count. They stay
       counted as played and are not replaced by AIS. The first word after the reset is a
       segment's first word, with ``odu_sos``.
   * - two APB writes to one flow
     - APB carries one access at a time, so the second waits for the first's
       acknowledge and sees its effect. An enable right after a disable can find the
       flush still running and be refused, or be taken, and the order is free. A refused
       enable changes nothing and can be repeated.
   * - a ``CATCHUP_BOUND`` write against packets in flight
     - A packet decided in the cycle of the write uses the old or the new bound, and the
       order is free. Every later packet uses the new bound.
   * - a counter update against a read
     - The read returns the count before or after the update, and the order is free.


Resets
------

Each reset pin is asynchronous to every clock, and its domain enters and leaves reset up
to two of its cycles after the pin moves, or three if a synchronizer flop goes metastable.
Transfers in those cycles complete as usual. A packet whose words span the entry into
reset is lost, and it is not counted.

.. list-table:: What each reset alone does at the ports
   :header-rows: 1
   :widths: 14 28 30 28

   * - pin
     - packet port
     - APB
     - ODU port
   * - ``rst_pkt_n``
     - ``pkt_tready`` low, from at most three ``clk_pkt`` cycles after the pin falls until
       at most three after it rises. Every flow is disabled afterwards, so the first
       packets are counted as unknown labels.
     - every access ends at once with ``apb_pslverr``. An access in the first two or three
       ``pclk`` cycles after the pin rises may still end so, and later ones wait for the
       64-cycle context clear. Every register and counter is at its reset value.
     - ``odu_valid`` low from the first ``clk_odu`` cycle in which the reset reaches the
       FIFO read side, since the FIFO is reset with both sides
   * - ``rst_odu_n``
     - ``pkt_tready`` stays high, and packets are taken and buffered as usual
     - works as usual
     - ``odu_valid`` low from the first ``clk_odu`` cycle of the reset, at most three
       cycles after the pin falls. The FIFO's segments are lost and the segment in
       flight is cut. Output starts again with a segment's first word.
   * - ``presetn``
     - no effect
     - the access in progress is abandoned, and a write it carried may or may not take
       effect. An access in the first cycle after the reset completes normally.
     - no effect

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 30 70

   * - pin
     - held low for at least
   * - ``rst_pkt_n``
     - 60 ns
   * - ``rst_odu_n``
     - 20 ns
   * - ``presetn``
     - 60 ns

The derivation is in the minehead-iwf specification, section Resets. The resets may be
applied in any order and may overlap.
