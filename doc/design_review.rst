Design review
=============

The plan was reviewed in two rounds, each given only the requirements and the plan, and the
layout changes after the freeze were later reviewed in the same way. Concrete cases were
worked through it and its budgets recomputed, and only faults that could be shown were
reported, each with its failing case. The plan was then fixed, and the specification holds
every fix below. Bench runs are named as in the specification, section Verification.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * -
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Depth 2, base 100 missing, 101 and 102 ready. Packet 100 is accepted but becomes
       ready only four cycles later. Meanwhile the playout sees the base not ready, plays
       AIS and moves on, so the late ready write lands in a slot that now stands for 116.
       100's payload is played as 116, or its segment leaks. A disable in that window
       does the same.
     - critical
     - A slot is missing only while its accepted bit is clear, so an accepted base is
       waited for (at most five cycles). A ready or rollback write whose slot is no longer
       accepted, or whose flow is disabled, frees the segment.
     - ``reorder`` (swapped pairs, a disable during a write), and the pipeline model in
       Protocol models
   * - R2
     - 64 flows at depth 5 with in-order traffic. After 256 packets every flow holds 4
       ready segments, the pool is empty, no flow reaches its depth and no base is
       missing. Every packet is dropped and nothing plays again. A refill of every flow
       after a fabric outage reaches the same state. At 44 flows, depth 7 does the same.
     - critical
     - The register file refuses an enable that takes the sum of the enabled depths above
       240, the pool less a 16-segment reserve.
     - ``pool`` (the refused write and a refill after an outage), and the message model in
       Protocol models
   * - R3
     - A flow is enabled with its multiframe count at 0 while its stream carries MFAS
       200. Nothing brings the MFAS byte to the context, so ``odu_mfs`` and every AIS MFAS
       byte stay 200 off, and also after a resynchronization.
     - critical
     - The buffer manager copies the MFAS byte into the descriptor when a frame starts at
       offset 121 or less, and the playout loads the count from it. A resynchronization
       leaves the flow unaligned until its next real frame start.
     - ``loss`` (random MFAS phases), ``catchup`` (resynchronization)
   * - R4
     - Depth 15, bases B and B + 1 lost. Only 14 later segments fit in the window, so the
       depth rule never declares the base lost. B + 16 and later arrive ahead and are
       dropped, and the resynchronization then frees the good segments. The mapper gets
       nothing for 23 numbers and loses alignment.
     - critical
     - A missing base is declared lost once a segment at offset depth or more is accepted.
       An ahead packet within the catch-up bound starts a catch-up that plays AIS for every
       skipped number. Only far jumps resynchronize, after eight in a row.
     - ``catchup`` (bursts of 2, 9, 15, 16, 100 and 2,000 losses at depths 8 and 15)
   * - R5
     - A frame starts at offset 124 of segment N, and N + 1 is lost. FAS bytes 5 and 6 and
       the MFAS byte fall in N + 1, which AIS fills with ones, so the mapper sees
       F6 F6 F6 28 FF FF and MFAS FF. Six of the 64 frame phases are hit.
     - major
     - AIS segments carry the FAS and MFAS bytes wherever they fall, including those of a
       frame that started up to 6 bytes before the segment.
     - ``loss`` (offsets 122 to 127 with the next segment lost)
   * - R6
     - ``rst_odu_n`` at its minimum length starts 2 cycles after a segment is picked.
       Words 0 to 5 are lost, and words 6 and 7 enter the empty FIFO without a sideband
       entry. They are read as a segment start, and every later segment's markers are two
       words off.
     - critical
     - The FIFO holds whole segments only. The scheduler treats it as full while either
       side is in reset, and after a FIFO reset the write side drops the rest of a segment
       in flight (counted) and restarts at a segment's first word.
     - ``reset_alone`` (``rst_odu_n`` at each cycle of a segment transfer). The path that
       drops the rest of a cut segment after the reset is not reached (see the paragraph
       below the tables).
   * - R7
     - SRAM clock pins tapped 20 to 30 ps early at the fast corner lead by 40 to 60 ps at
       the slow corner. With a 60 ps flop spread the ``clk_pkt`` skew over all sinks is
       100 to 120 ps, over the 80 ps limit.
     - major
     - Skew is measured at the slow corner over every sink, macro clock pins included. The
       SRAM clock pins lead by at most 20 ps and the flop spread is about 50 ps. Delay
       cells, about two a pin, meet the rest of the SRAM hold.
     - no bench run (layout). ``scripts/clock_report`` on the release layout: 43.2 ps of
       ``clk_pkt`` skew at the slow corner over 8,358 sinks, every SRAM clock pin 4.5 to
       11.8 ps later than its registers, and ``scripts/hold_report`` (run record Own checks
       after release 1.1, section Own reports on the release layout)
   * - R8
     - With a minimum input delay of 0 taken from the port's ideal edge, every west input
       needs its register's full clock latency (315 ps at the slow corner) in delay cells,
       about 230 um2, which the hold budget did not hold.
     - major, in part
     - Port delays count from the mean clock arrival at the block's registers, so a west
       input needs about one delay cell, 20 um2 for all of them, on its own line of the
       hold budget. A non-zero minimum input delay was not adopted, because the interface
       gives none and 0 is the strict case.
     - no bench run (layout). ``scripts/hold_report`` on the release layout: hold met in
       both modes at SS, TT and FF with 385.3 um2 of hold-repair cells, 5.3% of the
       7,315.7 um2 of standard cells (run record Own checks after release 1.1, section Own
       reports on the release layout)
   * - R9
     - The loop cycle 1 budget of about 800 ps left out the skew between the label
       table's and the sequence unit's clock branches and the 5% derate on unshared clock
       paths. With them about 735 ps remain, only 75 ps above the 660 ps estimate.
     - major
     - The stage is budgeted at 735 ps, and its registers sit under one clock branch.
     - no bench run (layout). Placed timing at the slow corner: +54 ps with ideal clocks
       after placement, +34 ps in the sign-off run of commit 6617b60, and +41.1 ps on the
       release layout

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * -
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Catch-up end. Base 100, packets 100 to 119 lost, and 120 starts a catch-up. If the
       catch-up ends when 120 enters the window, the flow stops at base 105. Packet 121
       then arrives 16 ahead, is dropped and starts another catch-up, so every catch-up
       costs at least one more good packet, which is played as AIS.
     - major
     - A catch-up ends only when an advance takes the base past its target. Packets that
       fit the window meanwhile are accepted, and a further ahead packet moves the target.
     - ``catchup`` (the end of a catch-up)
   * - S2
     - Scheduler. One flow at 40.3 Gb/s and 47 slow flows at depth 4. After a burst that
       leaves every slow flow eligible, round-robin gives the fast flow one pick in 48,
       about one every 427 ns, while 17 of its packets arrive. Its window overflows, its
       packets are dropped as ahead, and they reach the mapper as AIS although the network
       lost nothing.
     - critical
     - Every eligible flow gets an urgency class from its span, its depth and its
       catch-up, and the scheduler picks from the highest class, round-robin within it. A
       flow that falls behind rises above every flow that only holds its depth.
     - ``mixed_rate`` (nothing lost), ``make scheduler-class``
   * - S3
     - Jitter burst. A flow at depth 8 starts after 8 segments and then releases every
       ready base. It drains at the egress rate and from then on plays each segment as it
       arrives, so it buffers nothing. A packet delayed by more than one interval leaves a
       gap in the ODU stream, and the delay seen by the mapper changes after every burst.
     - major
     - A ready base is released only while the span is at least the depth, so a flow at
       depth D holds D - 1 segments between releases. A catch-up, and a low pool for a
       flow with span 1 or more, release at once.
     - ``mixed_rate`` (steady delay at depth 8)
   * - S4
     - Asynchronous reset assertion. The kit's scan flops have no asynchronous reset, so
       an asynchronously asserted reset reaches them as a synchronous input that changes
       anywhere in the cycle, on a path that cannot be timed. Flops of one domain can
       enter reset a cycle apart. The bits of the FIFO write pointer, for example, can
       clear in different cycles, and the read side then samples a value that is neither
       the old pointer nor zero.
     - major
     - Assertion and release both pass through a plain two-flop synchronizer in every
       domain that the reset reaches. The specification gives the up to two cycles before
       a domain enters reset and derives every reset's minimum length.
     - ``reset_alone`` and ``reset_all`` (each reset alone and all together, at the minimum
       lengths)
   * - S5
     - Two losses during a fill. A flow at depth 15 loses two of its first packets. Its
       window then holds at most 14 segments, so a start rule that counts held segments
       never fires. The following packets arrive ahead, and the flow never starts.
     - critical
     - A flow plays once its span reaches its depth, or when a catch-up starts. A missing
       base is declared lost when the span is at least depth + 1, in a catch-up, or under
       a low pool with span 1 or more. An accepted base that is not ready is waited for.
     - ``catchup`` (two losses during a fill)
   * - S6
     - Far-late restart. The far end restarts its numbering at 0 while the base is
       10,000. Every restarted packet is late and dropped until the new numbers climb
       back to the base, 10,000 packets later. At 1.25 Gb/s the flow plays nothing for
       about 8 ms, and a restart up to 32,768 behind costs as many packets.
     - major
     - A packet more than the catch-up bound behind the base counts towards
       resynchronization like a far jump ahead. Eight such packets in a row, in any mix,
       restart the window at the eighth, which is accepted.
     - ``catchup`` (far-late restart)

Layout changes after the freeze
-------------------------------

The scan clock's branches, the fixed output buffers, the ECO stage and the constraint that
times scan inputs in the layout flow were reviewed in the same way, on the release layout.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * -
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The ECO stage times hold with the slow and fast corners loaded together, and the port
       budgets then count from another reference pin. ``pkt_tdata[253]`` into its input
       register reads 17.6 ps of hold there, 9.0 ps with the fast corner alone (both on the
       final parasitics, ``6_final.spef``) and 6.6 ps at sign-off, so a 5 ps target can pass a layout that misses sign-off.
     - high
     - Each corner is now judged in a session of its own, before the repair to decide it
       and after it to accept the result. A corner that misses sends the stage back to the
       routed database with the shortfall added to the repair's margins. On the release
       layout the first round met every corner (9.5 ps of hold at FF) and gave the same DEF.
     - ``make eco`` (judges' figures in its log)
   * - L2
     - ``constraints/shift.sdc`` held ``scan_en`` at 1 on the port, which reaches the clock
       gates' SE pins. Read in plain OpenSTA, 3,306 endpoints then had no timed path (the
       registers behind the gates and ten scan outputs).
     - high
     - The case now goes on the scan flops' SE pins, the gates' SE pins stay free, and
       ``scan_en`` is timed into the 176 gates with the north edge's budget against the
       packet tree (hold +79 ps at FF). Plain OpenSTA now lists only the six reset
       synchronizers' first stages as unconstrained, since their reset inputs have a maximum
       delay and, by design, no hold check (also so before).
     - an OpenSTA session on the release layout with the shift SDC; the sign-off command's
       timing checks
   * - L3
     - With ``scan_en`` open in the layout flow, each scan input got a second input delay
       against its chain's clock, which OpenROAD's reading of the constraints refuses after
       the trees are built.
     - medium
     - Each scan input gets exactly one input delay. The router built the same DEF with
       the fix.
     - a session in OpenROAD on the routed layout
   * - L4
     - The ECO stage printed its slack after repair but did not compare it with its
       targets, so a repair that stopped short still wrote its DEF.
     - low
     - The stage stops the flow when setup or hold at a judged corner is still under its
       target after three rounds of repair.
     - ``make eco``
   * - L5
     - The three scan clock trees spread over 150.6 ps at SS in shift mode, over 80 ps if
       ``scan_clk`` counts as one domain.
     - low
     - None. No chain and no timed path leaves its tree in shift mode (8,881 flop-to-flop
       scan links stay in their tree), so the spread is not a target (the specification,
       section Clocks and modes).
     - ``scripts/clock_report``
   * - L6
     - The specification called each scan clock branch its own, but all three start at the
       shared pin buffer.
     - low
     - The text says so.
     - the specification, section Clocks and modes

The testbench has four known weaknesses. The R6 path that drops the words of a cut segment
after the reset, up to the next first word, is not reached. At the minimum length of
``rst_odu_n`` the remaining words of a cut segment always fall inside the reset, so only a
shorter pulse would reach it. The directed test ``make fifo-cut`` gives such pulses and reaches
it (157 words of cut segments dropped after their resets, in its version of commit 935c0aa).
The bench does not look at the markers while ``odu_valid`` is low, which the interface
specification, section ODU words, asks to be low. The FIFO cut test reports them on a line of
its own, which ``make idle-markers`` judges, and the frozen RTL fails it: the last word's
markers stay on the pins after it is taken. The fix is ``eco/odu_idle_markers.patch``.
Planted faults found rules that no run reaches: malformed shapes other than the bench's
(``pkt_tkeep`` bits other than bit 15, control word bits other than bit 30, any ``pkt_tvalid``
gap), several register rules, and the frame and multiframe rules after a resynchronization or
on a segment with L. The directed test ``make port-rules`` and the two bench runs of ``make
bench-more``, added after the release, catch 19 such faults. Three passed everything then
(run record Own checks after release 1.1, section Faults that passed the bench and every
directed test): the sequence rules test now catches the low-pool rule's, and the ports' rules
test's latency and flow counter cases catch the payload read two cycles later and the played
counter without saturation (run record, section Latency plan and flow counters). Twenty-one faults of the sequence window's, the pool's and the flush's rules passed every run
too; the directed test ``make sequence-rules`` catches them, and it found the frozen RTL departing from
the specification after the rollback of a first packet and for a packet whose slot waits for
the flush walk, which no bench run fails on (run record, section Sequence faults and two
departures). The directed test ``make collisions`` sweeps each rule of the interface
specification, section Where requests meet, cycle by cycle; it found the frozen RTL not counting
a rollback that meets a disable's flush as flushed and letting a register read or clear move a
playout commit (run record, section Requests that meet). Five faults of the scheduler's classes
and rotation and of the room rule passed every run or moved only the FIFO cut test's figures;
the directed test ``make playout-rules`` catches them, and it found the frozen RTL picking a
resynchronized flow during its flush walk (run record, section Scheduler, frame and room
faults). Nine faults of the register map, the label lookup and the header's fields passed every
run too; the directed test ``make register-rules`` catches them (run record, section Register,
label and header faults). The bench's own end checks, a drain that times out and AIS segments
left unplaced, stand in a bench patch (run record, section Bench end checks).
The bench's reference model also counts a packet whose label only a disabled flow holds as a
disabled-flow drop, as the frozen RTL does and the interface specification does not, and its
scoreboard checks the unknown-label count (counter 6) only as
at least the model's count and the disabled-flow count (counter 7) only in its sum with
counter 6. The bench therefore passes both on the frozen RTL and with the drop-counter patch,
and only the directed test ``tests/counter_race_tb.sv`` tells the two drops apart on the
frozen design. The bench's fix goes with the RTL's, as ``eco/bench_drop_counters.patch``. It
checks both counts exactly, and it fails the ``apb`` run on the frozen RTL and passes all
twelve runs on the patched one (run record Drop-counter RTL patch).

The bench run ``mixed_rate`` does not catch the removal of class 3 alone from the scheduler
(S2), and still passes with only classes 0 to 2. The directed test
``tests/scheduler_class_tb.sv`` (``make scheduler-class``) covers it. A flow at span 15
competes with 39 flows in class 2 after a mapper stall and then streams at 40.3 Gb/s, and a
fourth case repeats the specification's catch-up example. All four cases pass on the RTL,
and all four fail with class 3 removed (79 of 95 segments of the fast flow dropped as ahead
and played as AIS), which a planted fault in the sign-off configuration repeats.
