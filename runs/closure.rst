Closure on the full lock
========================

These runs took the layout of commit 6617b60 to the release layout of commit a2a2bba. The
flow runs went to folders of their own under ``build/`` (``flow_r2`` to ``flow_r5``), and the
last one to ``build/flow``. Each was judged by ``signoff run --only slack,electrical`` and by
our clock and hold reports before the next change.

Scan clock in shift mode
------------------------

On the layout of commit 6617b60, ``scan_clk`` entered at the middle of the north edge and one
pin buffer drove all three root muxes, 87 um west to the packet mux and 193 um east to the ODU
mux. Sign-off measured the packet tree's port registers 358 ps after the ``scan_clk`` pin at
SS. Our clock report, once extended to shift mode, read 393.0 ps for the packet tree's latest
sink.

That first shift-mode report also showed about 3,300 sinks of the packet tree with no rising
arrival at all. They are the sequence unit's gated registers. The timer passes no rising edge
through the kit's clock gate while case analysis holds its SE pin at 1, and shift mode holds
``scan_en`` high. Our shift-mode reports now hold the scan flops' SE pins at 1 and leave the
gates' SE pins free, so those registers are timed. The sign-off command times them on its own
(its clock check counts 8,920 clock pins in shift mode), but ``constraints/shift.sdc`` read in
plain OpenSTA, as a chip team might, still leaves them untimed.

The fix is at the cause. ``scan_clk`` now stands at the north edge's west end, beside the
packet tree's mux, and each root mux gets a buffered branch of its own (section Clocking of
the specification). Our clock report on the release layout, at SS:

============ =================== ============ ======= ============
shift tree   before, latest sink after        skew    limit
============ =================== ============ ======= ============
packet       393.0 ps            333.1 ps     43.1 ps 350 / 80 ps
ODU          273.5 ps            344.1 ps     13.6 ps 350 / 80 ps
APB          256.0 ps            196.7 ps     3.2 ps  350 / 80 ps
============ =================== ============ ======= ============

The ODU tree keeps only 6 ps of margin. Its branch runs 276 um with six buffers, and moving
those nets to M6 and M7 changed its insertion by under 1 ps (342.0 ps against 341.2 ps), so
the branch's delay lies in its buffers, not its wires. The trees' sinks spread over 150.6 ps
at SS in shift mode, which is not a target, since no chain and no timed path leaves its tree.

Scan inputs without hold repair
-------------------------------

The first layout with the new branches (``flow_r2``) failed sign-off's hold in shift mode at FF
by 2.3 ps, from ``scan_in[5]`` into ``u_buffer.pocket_address[7]``'s scan input. The flow never
saw that path. Its constraints hold ``scan_mode`` low, which closes the gate behind each scan
input, and they timed the scan inputs against ``pclk``, whose paths into the packet tree are
crossings without a hold check. With ``scan_en`` open in the layout flow, the constraints now
open those gates by a case on their other input and time each scan input against the tree
whose chain it starts. Setup on those paths is false there, since it belongs to shift mode's
10 ns. A first try without that false path asked for 4 ns of input delay against the packet
clock and left setup 3.2 ns short, and was stopped at once. In the release layout the worst
scan input, ``scan_in[2]``, had 13.7 ps of hold at FF in shift mode in the first worst-path
report of that layout, made with the shift constraints of release 1.0. The renewed report,
with those of release 1.1, lists no scan input among its 20 worst shift-mode hold paths (run
record Worst paths of the release layout).

Output buffers and the timing models
------------------------------------

The new check of ``make handoff`` compares each timing model's port arcs with the layout's own
timing at that corner. On the layout of commit 6617b60, 28 of the 32 APB read-data outputs
were off, the worst ``apb_prdata[22]`` at 48.9 ps fast at SS. Their output buffers stood 44 to
128 um from their pins, and the model's load axis leaves the port's own wire out. The flow now
fixes every output's buffer beside its pin before global placement. On the release layout all
514 arcs agree within 0.84 ps at SS, TT and FF.

Hold after routing and the ECO stage
------------------------------------

With the output buffers fixed (``flow_r5``), the flow's own extraction read the worst hold after
routing as +2.3 ps, and sign-off read -2.0 ps at FF in the functional mode (``pkt_tdata[236]``
into its input register). On ``flow_r3`` the two had read +6.2 and +2.8 ps. The ECO stage now
holds hold to 5 ps on our extraction.

============================ ========= ========== ========== ====================
ECO hold target              delay     hold, ours hold,      reroute
                             cells                sign-off
============================ ========= ========== ========== ====================
none (``flow_r5``)           0         +2.3 ps    -2.0 ps    none
5 ps (release layout)        1,230     +12.6 ps   +6.6 ps    router's own repair
============================ ========= ========== ========== ====================

The repair lifts every endpoint under the target well past it. Asked for 4 and 6 ps on the same
layout it added 646 and 2,010 cells, and left 12.2 and 14.1 ps. Our session's hold reads high
mostly because the port budgets' reference pin moves when both corners are loaded: on the
release layout ``pkt_tdata[253]`` reads 17.6 ps there, 9.0 ps with the fast corner alone and
6.6 ps at sign-off. A stage that checks hold one corner a session would need a smaller target. The stage's own round of
OpenROAD commands, which stands in where the router has no repair of its own, was run once on
a copy of ``flow_r2``'s routed layout with a target of 12 ps. It added 2,278 delay cells, took
the wires off 4,597 nets and routed them again with no DRC violation, and raised hold from 6.4
to 14.5 ps in 15 s.

Mutant survivors
----------------

Two survivors of the run of commit 6617b60 change what the ports can show, and each got a
better test in the bench. The ``catchup`` run now sweeps a flow's disable over 32 offsets
against the packet that ends a resynchronization walk, reading FLOW_STATUS back to back until
an enable is taken, and the ``apb`` run makes 240 random APB3 transfers with the address, data
and direction moving while ``apb_psel`` is low. Both survive. Mutant 103
(``sequence_unit.sv:553``) drops the flushing flag for one ``clk_pkt`` cycle; the walk ends
18 or 19 cycles after it starts, and the next APB access reaches the register file 55 to 71
cycles after the walk ends, since each access takes two synchronizer round trips at 100 MHz. A
copy of the bench with ``pclk`` at 1 ns caught it. Mutant 100 (``apb_bridge.sv:78``) lets
``bus_write`` follow ``apb_pwrite`` only while the request is low, and the register file reads
it only while its synchronized request is high, after the bridge has loaded it correctly.

While writing these tests, a probe of the drop counters showed that the RTL departs from the
interface specification (README, section Release 1.0). The directed test
``tests/counter_race_tb.sv`` checks the specification's outcome for nine cases and fails five
on the frozen RTL. On a scratch copy of the RTL with a three-line change to the sequence unit,
which re-checks the flow's enable in loop cycle 1 and counts a label that no enabled flow holds
as unknown, it passed all nine, and the twelve bench runs and the reset check passed too. That
change was not made, since the RTL is frozen.

Other changes
-------------

Every stage of the flow now keys on a hash of its inputs' content (its scripts, the
constraints, the hooks and the last stage's result). After ``touch`` on every RTL, constraint
and flow file, ``make gds spef`` reran no stage. The router's own commands (the trunk's
layers, its repair on extracted wires, its wiring check) moved out of the flow scripts into
hooks in ``tools/``. Each of the project's own checks now has a planted fault in the sign-off
configuration, and a directed test of the drop counters was added, which fails on the frozen
RTL (README, section Status).

The release layout against that of commit 6617b60, both from whole sign-off runs (placed cells,
setup and hold) and from our own reports:

=============================== ============ ============
figure                          6617b60      release
=============================== ============ ============
setup, functional, SS           +34.1 ps     +41.1 ps
hold, functional, FF            +8.5 ps      +6.6 ps
hold, shift, FF                 +1.7 ps      +12.4 ps
placed cells                    49,570       50,882
hold-repair cells (own report)  4.4%         5.3%
SLVT share (own report)         3.9%         3.1%
=============================== ============ ============
