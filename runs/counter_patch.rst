Drop-counter RTL patch
======================

The directed drop-counter test fails 5 of its 9 cases on the frozen RTL (run record Release
1.1). Its fix is an RTL change, which after the freeze belongs to an ECO, and no ECO has been
asked for. We therefore keep the fix as ``eco/counter_drops.patch`` and check it in simulation
on a copy of the RTL. The released layout, views and figures are not touched.

The patch changes three files in ten hunks (10 lines added, 15 removed):

* The label table no longer reports a match on a disabled flow. A packet whose label only a
  disabled flow holds is then an unknown label (counter 6), as the interface specification
  counts it.
* Loop cycle 1 reads the hit flow's enable again (``select_enabled``, the OR of ``select``
  and ``flow_enable``), and the decision registers take it. A packet whose flow is disabled
  after its lookup and before its decision is dropped as a disabled-flow drop (counter 7),
  and is no longer accepted and flushed. A disable later than the decision cycle still finds
  the packet accepted and flushes its segment, as the specification says.

The new term runs from the ``select`` register into the decision registers beside the
window test, and stays off the ``decision_distance`` path into ``base_accepted``, which holds
some of the layout's 20 worst setup paths (run record Worst paths of the release layout).

Checks on the patched copy
--------------------------

``make eco-rtl`` copies ``rtl/`` into ``build/eco_rtl``, applies the patch with no fuzz, and runs
the RTL checks of ``make signoff`` on the copy. It took 23 s on commit 51acd40.

================== ================================= =====================================
check              frozen RTL                        patched copy
================== ================================= =====================================
drop counters      ``counter race: 4 passed, 5       ``counter race: 9 passed, 0 failed``
                   failed``
scheduler class    ``scheduler class: 4 passed, 0    ``scheduler class: 4 passed, 0
                   failed``                          failed``
four-state reset   10 passed, 0 failed, 8 seeds      10 passed, 0 failed, 8 seeds
bench assertions   12 of 12 runs pass                12 of 12 runs pass
================== ================================= =====================================

The bench runs give the same egress rate (115.212 Gb/s) and latency on both. The bench
passes on both because its scoreboard checks counter 6 only as at least the model's count of
unknown labels, and counters 6 and 7 only as a sum. It cannot tell the two drops apart, so
the directed test is the only check of the split. A target that fails is seen once: with no
patch applied the target fails on the drop-counter test, and a patch whose hunk does not
match stops it before any check runs.

Bench patch
-----------

The bench's reference model counted a packet whose label only a disabled flow holds as a
disabled-flow drop, as the frozen RTL does, where the specification (section Packets) counts
it as an unknown label. The model predates that rule, and the loose scoreboard check above
hid the difference. ``eco/bench_drop_counters.patch`` changes the bench together with the RTL:

* the model counts every packet that matches no enabled flow as an unknown label;
* the scoreboard checks counters 6 and 7 exactly wherever the bench knows the order;
* where a resynchronization meets a disable and the packet is dropped, its lookup may fall
  before the disable (a disabled-flow drop) or after it (an unknown label), and the model
  takes the counter that moved;
* the ``apb`` run sends five packets under the label that only the disabled flow 0 still
  holds, 100 cycles after the disable, and reads the counters.

``make eco-rtl`` now copies ``tb/`` as well and runs the bench with the assertions from the
patched copy. A first version of the patch kept the model's disabled-flow drop in the
resynchronization case and failed ``catchup`` on the patched RTL (4 unknown labels where 4
disabled-flow drops were expected), which the third item fixed. Without the fourth item the
patched bench also passed on the frozen RTL, since no run sent packets under a disabled
flow's label while the counters were checked.

================== =============================================== ======================
bench              frozen RTL                                      patched RTL
================== =============================================== ======================
frozen bench       12 of 12 runs pass                              12 of 12 runs pass
patched bench      11 of 12, ``apb`` fails: ``label drops 0 and    12 of 12 runs pass
                   disabled drops 5, expected 5 unknown and 0 for
                   disabled flows``
================== =============================================== ======================

The frozen RTL's run used ``make -f tools/sim.mk bench-assert`` with ``BENCH_TB_DIR`` pointed
at the patched copy. The bench finds only the first departure. A disable in the decision
cycle is a race whose outcome the bench allows either way, so the directed test stays the
only check of the second.

Sign-off's RTL checks on the patched copies
-------------------------------------------

To see what an ECO's own sign-off would find on the RTL, a scratch clone of commit 62bc2ce
had both patches applied in place, with no ECO configuration, and ran ``signoff run --only
lock,design,bench,coverage,mutants`` with an empty ``HOME`` in 2 minutes 22 seconds. All five
checks passed::

    PASS  bench        18 of 18 items passed, 19 s
    PASS  coverage     3 of 3 items passed, 21 s
    PASS  mutants      2 of 2 items passed, 140 s

================= ============================ ============================
figure            frozen RTL (release record)  patched copies
================= ============================ ============================
lines covered     99.2%                        99.2% (1,308 of 1,318)
branches covered  98.0%                        98.0% (527 of 538)
mutants, all      29 of 30                     29 of 30
mutants, control  16 of 20                     17 of 20 (2 proved equivalent)
egress rate       115.21 Gb/s                  115.21 Gb/s
latency           14.956 ns                    14.956 ns
================= ============================ ============================

The survivors are those of the frozen RTL, two lines further down in the patched sequence
unit (``sequence_unit.sv:425``, ``:497`` and ``:555``, and ``apb_bridge.sv:78``). The frozen
RTL's survivor in ``playout_unit.sv:365`` was proved equivalent this time. This run is not a
sign-off of the patch, since the netlist, the layout and every later check were not run.

Size of the change
------------------

The flow's synthesis target, with its folder and RTL files pointed at the patched copy, gave
an estimate of the ECO's size. This is not layout timing.

===================== ============ ============ ==========================================
netlist               cells        registers    synthesis estimate at 941 ps
===================== ============ ============ ==========================================
frozen RTL            38,732       8,909        met with 19 ps to spare
patched copy          39,356       8,907        met with 6 ps to spare
===================== ============ ============ ==========================================

Synthesis restructures the whole netlist, so the cell counts differ by far more than the
change. Tracing each register's input cone in both netlists, only three registers of the
sequence unit change function: ``decision_hit`` and ``decision_disabled`` take a cone of
about 21 new cells from the 44 ``select`` and 44 ``flow_enable`` bits, and
``decision_unknown`` becomes the inverse of ``loop1_hit``. The registers ``loop1_unknown``
and ``loop1_disabled`` and about 30 cells of their logic lose every load. On the routed
database the ECO would add about 21 cells and one load on each ``select`` and
``flow_enable`` bit. The two registers are scan flops, so removing them would also mean
stitching their chains again, and leaving them in place costs nothing but area.

Not run: equivalence between the frozen and the patched netlist, the layout flow, and the
sign-off command's checks beyond the RTL on the patched copies.
