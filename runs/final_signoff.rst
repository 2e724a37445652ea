Sign-off of the first full pass
===============================

The whole sign-off command ran on commit 6617b60 (RTL of e3e39c7, the layout scripts, the
constraints and the testbench with its ``pkt_tkeep`` copy) against the layout that ``make gds``
builds on 8 threads. A second ``make gds`` into another folder gave the same netlist and DEF.
The run took 45 minutes and ended with SIGNOFF PASS. Its report is
``build/signoff/final/report.json``, and ``--record`` wrote ``runs/signoff.csv``.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 30 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  structure    7 of 7 items passed, 45 s
   PASS  grid         7 of 7 items passed, 51 s
   PASS  design       14 of 14 items passed, 64 s
   PASS  bench        18 of 18 items passed, 78 s
   PASS  crossings    8 of 8 items passed, 110 s
   PASS  coverage     3 of 3 items passed, 112 s
   PASS  equiv        6 of 6 items passed, 118 s
   PASS  macros       19 of 19 items passed, 118 s
   PASS  lvs          7 of 7 items passed, 244 s
   PASS  electrical   13 of 13 items passed, 280 s
   PASS  rtl          6 of 6 items passed, 283 s
   PASS  parasitics   3 of 3 items passed, 284 s
   PASS  corners      11 of 11 items passed, 285 s
   PASS  slack        36 of 36 items passed, 286 s
   PASS  power        6 of 6 items passed, 635 s
   PASS  gatesim      24 of 24 items passed, 644 s
   PASS  routing      6 of 6 items passed, 670 s
   PASS  drc          3 of 3 items passed, 714 s
   PASS  ir           2 of 2 items passed, 753 s
   PASS  mutants      2 of 2 items passed, 793 s
   PASS  constrained  19 of 19 items passed, 2680 s
   PASS  clocks       22 of 22 items passed, 2680 s
   PASS  exceptions   3 of 3 items passed, 2680 s
   PASS  sdc          23 of 23 items passed, 2680 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS minehead_iwf: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

Main figures of the run:

======================================== ===================
figure                                   value
======================================== ===================
setup slack, worst (func, SS)            +34.1 ps
hold slack, worst (shift, FF)            +1.7 ps
hold slack, func at SS, TT, FF           +27.1, +15.7, +8.5 ps
clock skew / clock-pin slew at TT        34.3 ps / 32.6 ps
placed cells / cell area                 49,570 / 7,215 um2
utilization                              56.3%
power on the workload (TT)               68.2 mW
static IR drop                           2.66%
egress / latency (bench)                 115.21 Gb/s / 14.956 ns
======================================== ===================

Before the fixes recorded in "First full pass", the same checks gave FAIL on gatesim,
structure and electrical, and power and IR drop could not run. In this run every check ran;
antenna (the kit has no antenna rules), frozen, rebuilt, levels and faults had nothing to judge.

Mutant survivors of this run, each read against the RTL and left as they are:

* ``sequence_unit.sv:423`` (decision_packet stuck at 0 in flow 0's last-accepted write)
  differs only if a decision and a rollback meet in one cycle, which the RTL keeps apart and
  asserts with ``$onehot0``.
* ``playout_unit.sv:365`` (``~payload_return_valid`` stuck at 1) is redundant, since a return
  is valid only while a read is outstanding.
* ``apb_bridge.sv:78`` (the ``access_open`` match stuck at 1) changes ``bus_write`` only while
  the request is low, and the register file reads it only when the request rises.
* ``sequence_unit.sv:553`` (flush_done_disable stuck at 1) drops the flushing flag for one
  clk_pkt cycle when a resynchronization walk ends on a flow that was disabled during it; no
  APB read can be aimed at that cycle through the bridge's synchronizer.
* ``sequence_unit.sv:495`` (``!reset`` stuck at 1 in the advance) matters only in the first
  cycle of a reset, whose write the next reset cycle overwrites.
