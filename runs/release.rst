Release 1.0
===========

Release 1.0 is commit 05c1826. Its layout is the one that ``make gds`` builds from commit
a2a2bba: the commits between change documents and records, and two constraint and ECO-stage
lines after the design review of these changes, with which ``make gds`` built a byte-identical
``6_final.def`` (sha256 ``0c5d55cc...``).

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
did not run here. ``runs/signoff.csv`` held this run's figures until the record run of release
1.1, which changed only the count of timed endpoints (run record Release 1.1).

Against the record of commit 6617b60, the standard-cell area rose 1.4% (7,214.5 to 7,315.7
um2), with the scan clock's branches, the fixed output buffers and the ECO's 1,230 delay cells.
Setup rose from +34.1 to +41.1 ps and the worst hold from +1.7 to +6.6 ps. Power fell from
68.24 to 68.16 mW and wire length rose from 503,403 to 524,241 um.

Release run
-----------

A fresh clone of commit 05c1826, with an empty ``HOME``, ran ``make signoff
SIGNOFF_ARGS=--release`` in 64 minutes. The flow rebuilt the same ``6_final.def``. The hand-off
check, the own reports, the scan shift, the reset check and the twelve bench runs with
assertions passed, and the drop-counter test failed as before (``counter race: 4 passed, 5
failed``), so the target ended with an error. The sign-off command gave::

    PASS  faults       7 of 7 items passed, 627 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS minehead_iwf: 31 passed; not applicable: frozen, antenna, levels

The two release faults were caught too::

    faults clock_early_tap pass the command exited with 1 and printed 'clock_report: clk_pkt skew'
    faults hold_chain pass the command exited with 1 and printed 'hold_report: hold-repair cells take'

Every recorded figure equalled ``runs/signoff.csv``. The verdict leaves the block not signed
off, because the drop-counter test stands open in ``signoff/pending``.
