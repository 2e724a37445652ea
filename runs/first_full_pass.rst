First full pass
===============

The first run from synthesis to GDS and through the whole sign-off command was made on the RTL
of commit e3e39c7 (44 flows) with the layout scripts as committed next. It took about 4 minutes
of layout on 8 threads and 58 minutes of sign-off.

Timing, the physical checks and the logic checks passed: setup and hold in both modes at SS, TT
and FF with extracted parasitics, clocks (insertion 330 ps, skew 35 ps, clock-pin slew 33 ps),
routing with no violation, DRC (no marker outside the rules that stock blocks also break), LVS,
equivalence with the synthesized netlist and with the RTL, crossings, bench, coverage and mutants.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  gatesim      0 of 24 items passed
           fail synth/test=latency : fails from seed1, seed2, seed3, ones: BENCH FAIL, after:
                ERROR at 20268.199 ns: flow 0: only 0 segments played, waited for 1
   FAIL  structure    5 of 6 items passed
           fail unread_input : 8 unread inputs not listed under [[allow]] ...: apb_penable, apb_pwdata[20], ...
   FAIL  electrical   12 of 13 items passed
           fail port_buffers : 1 ports meet logic with no buffer or pad between: scan_in[14]
   ERROR power        the workload test=workload fails on the final netlist
   ERROR ir           the workload test=workload fails on the final netlist
   ERROR record       runs/signoff.csv has no row for minehead_iwf

Causes and fixes:

* ``scan_in[14]`` lost its port buffer in setup repair, which removes buffers it finds on a port
  net. The flow now marks every port buffer dont_touch at the start of each stage. A run of the
  slack and electrical checks on the rebuilt layout passed both.
* The unread inputs are write-data bits that no register holds and ``apb_penable``, which the
  bridge does not need. They are listed under ``[[allow]]`` with the reason.
* Every gate-level bench run failed in the sign-off's zero-delay Verilator simulation of the
  synthesized and of the final netlist: the registers answered over APB but nothing was
  played. The same synthesized netlist passed in our event-driven simulator, the RTL passed from
  a random start, and equivalence with the RTL was proved. A probe of the generated simulation
  model showed the cause: Verilator 5.046 evaluated the netlist's AND of the 32 ``pkt_tkeep``
  bits only at time 0, because the testbench's class drives the keep bits through a virtual
  interface, so every packet looked malformed (counter 8 read 88 of 88). The testbench now
  passes ``pkt_tkeep`` through a nonblocking copy in its top module. With that alone, all 48
  gate-level runs passed on both netlists, and a run of ``bench,gatesim,power,ir`` on the same
  layout passed all four: 68.2 mW on the workload at TT and a static drop of 2.66%.
* ``runs/signoff.csv`` is written by the next whole run with ``--record``.

Not checked in the first run: the static IR drop and the power figures, which the later run
above supplied.
