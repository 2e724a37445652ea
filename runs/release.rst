Release 1.0
===========

Release 1.0 is the layout that ``make gds`` builds from commit a2a2bba. Later commits change
documents and records, and two constraint and ECO-stage edits after the design review of these
changes. With those edits ``make gds`` built a byte-identical ``6_final.def`` (sha256
``0c5d55cc...``), so every figure here holds for the release commit named in the README.

Clean checkout
--------------

A fresh clone of commit a2a2bba, with its own build folder and an empty ``HOME``, ran ``make
signoff`` in 33 minutes. The flow rebuilt the same DEF as the working build folder, and every
step of the target passed except the drop-counter test:

================= ==================================================================
step              result
================= ==================================================================
flow to GDS       ``6_final.def`` equal to the working build's, byte for byte
hand-off views    ``check: 0 failures``, 514 port arcs within 0.84 ps at SS, TT, FF
own reports       cell, clock and hold reports pass (figures in the README)
scan shift        ``scan shift: 16 passed, 0 failed``
four-state reset  ``reset xcheck: 10 passed, 0 failed`` for each of 8 seeds
drop counters     ``counter race: 4 passed, 5 failed`` (open, see signoff/pending)
bench assertions  12 of 12 runs pass
sign-off command  not run: ``--release --record`` together is refused
================= ==================================================================

The sign-off command refused ``--release --record`` together::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

So the record was written by a whole run of its own in the same clone, and the release run
followed on the commit that holds the record.

Whole sign-off run with the record
----------------------------------

``signoff run signoff/minehead_iwf.toml --record`` in that clone took 35 minutes::

    SIGNOFF PASS minehead_iwf: 30 passed; not applicable: frozen, antenna, levels, record
    PASS  slack        36 of 36 items passed
    PASS  clocks       22 of 22 items passed
    PASS  faults       5 of 5 items passed
    PASS  rebuilt      4 of 4 items passed
    PASS  goals        3 of 3 items passed

Some of its items::

    slack setup/func/SS pass 0.041104 ns (at least 0)
    slack hold/func/FF pass 0.006638 ns (at least 0), pkt_tdata[253] to u_receiver.input_data[253]$_DFF_P_/D
    slack hold/shift/FF pass 0.012379 ns (at least 0)
    ir drop/VSS pass 2.6636 % (at most 3), 18.6 mV at u_egress.u_fifo_high.u_macro (243.94, 65.76)
    power total pass 68.16 mW on the run test=workload, mode func, corner TT
    mutants all pass 96.667 % (at least 85), 29 of 30 caught
    mutants control pass 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)
    goals die_area_um2 pass 40953 (at most 41000)
    rebuilt views/minehead_iwf_SS.lib pass 0 entries differ from build/handoff/minehead_iwf_SS.lib

The two faults marked for releases only (hold-repair area and an SRAM clock pin on an early tap)
did not run here. ``runs/signoff.csv`` holds this run's figures.

Against the record of commit 6617b60, the standard-cell area rose 1.4% (7,214.5 to 7,315.7
um2), with the scan clock's branches, the fixed output buffers and the ECO's 1,230 delay cells.
Setup rose from +34.1 to +41.1 ps and the worst hold from +1.7 to +6.6 ps. Power fell from
68.24 to 68.16 mW and wire length rose from 503,403 to 524,241 um.
