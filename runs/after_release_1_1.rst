Own checks after release 1.1
============================

These runs read the release layout (``6_final.def``, sha256 ``0c5d55cc...``) and change
nothing in it. They add planted faults for the worst-path report and the hand-off check, renew
the worst-path report for the shift-mode constraints of release 1.1, measure how hold between
registers depends on the slew at the clock pins, and add the shift mode to the ECO stage's
judges.

Worst-path report seen to fail
------------------------------

``scripts/worst_paths`` had no planted fault. ``tests/cases/def_cut.py`` writes a copy of the
routed DEF that ends halfway through its nets, as a write cut short would leave it, and the
report must then fail in every session::

    FAIL  worst_paths: the func setup at SS session failed: [ERROR ODB-0421] DEF parser returns an error!
    FAIL  worst_paths: the func hold at FF session failed: [ERROR ODB-0421] DEF parser returns an error!
    FAIL  worst_paths: the shift setup at SS session failed: [ERROR ODB-0421] DEF parser returns an error!
    FAIL  worst_paths: the shift hold at FF session failed: [ERROR ODB-0421] DEF parser returns an error!
    worst_paths: 4 failures

It stands in the sign-off configuration as the fault ``def_cut``, marked for release runs,
since the clean report takes about 6 minutes. The sign-off command's ``faults`` check was run
once with a copy of the configuration in which the fault was not marked for releases, and it
caught it with the others (``PASS faults 7 of 7 items passed, 383 s``). The same check on
the configuration itself, after the scheduler fault's patch moved to ``tests/cases/``, gave
``PASS faults 6 of 6 items passed, 40 s``. Neither run is a release run, so the two faults
that were already marked for releases did not run.

That first check passed only because the working build folder already held
``build/faults/def_cut`` from a trial, and the command writes its tables there. The release
run of commit ed91054 in a fresh clone (54 minutes, the same layout byte for byte) ran the
clean report in a copy without that folder, which failed at its last step::

    ERROR faults       8 of 9 items passed, 513 s
            error def_cut: the command fails without the fault: (file "scripts/worst_paths" line 217)
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL minehead_iwf (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels

Every other check of that run passed, and every recorded figure equalled the record. The
fault's command now makes its folder first. With the folder removed from the working build,
the copy of the configuration gave ``PASS faults 7 of 7 items passed, 426 s``.

Hand-off check seen to fail
---------------------------

The check that ends ``make handoff`` compares each timing model's port arcs with the routed
layout's own port timing at that corner, and it had no planted fault. ``make handoff-check``
now runs that check alone on a views folder, and ``tests/cases/model_timing.py`` writes a copy
of ``build/handoff`` in which the SS model's setup of ``apb_psel`` to ``pclk`` is 60 ps shorter
than the layout's, a model that would promise the chip slack the block doesn't have. The check
then fails on that arc alone::

    check: FAIL timing SS: input apb_psel from pclk, model 333.3 ps, layout 393.3 ps
    check: timing SS 511 ports, 514 arcs compared, worst difference -60.00 ps at input apb_psel (pclk), 1 arcs off by more than 5 ps or 3%
    check: 1 failures

It stands in the sign-off configuration as the fault ``model_timing``. The check takes 4
seconds, so it runs in every whole sign-off run, not only at releases. The first trial of the
``faults`` check failed with ``the command fails without the fault``, because the working
build folder still held the planted copy from a trial, as with the worst-path fault above.
With that folder removed it gave ``PASS faults 7 of 7 items passed, 48 s`` (the three faults
marked for releases did not run).

Worst paths with the shift constraints of release 1.1
-----------------------------------------------------

The shift-mode constraints of release 1.1 hold ``scan_en`` at 1 on the scan flops' SE pins,
so the report no longer times port paths into D pins in shift mode. The functional tables
are unchanged (run record Worst paths of the release layout).

==================== ============================= ===========================================
shift mode           constraints of release 1.0    constraints of release 1.1
==================== ============================= ===========================================
worst setup at SS    +685.0 ps, synchronizer       +685.0 ps, synchronizer
worst port setup     +5,318.7 ps, ``apb_psel``     +4,664.0 ps, ``scan_en`` into a clock gate
worst hold at FF     +11.7 ps, ``pkt_tdata[241]``  +12.7 ps, a payload bank's ``wd_in[48]``
hold classes         10 port, 9 scan, 1 SRAM       19 scan chain, 1 SRAM pin
==================== ============================= ===========================================

Hold between registers against the clock pins' slew
---------------------------------------------------

The timing models carry only port arcs, so the chip's own tree can change the block's
internal hold without the models showing it. ``make clock-pin-slew`` reads the release layout
at FF with the functional constraints less their driving cell, and sets the slew at the three
clock pins::

    slew  0 ps at the clock pins (0.1 ps read at clk_pkt_buffer531/A): hold 12.65 ps at u_buffer.g_payload[3].u_bank.u_macro/wd_in[48]
    slew 20 ps at the clock pins (20.1 ps read at clk_pkt_buffer531/A): hold 12.65 ps at u_buffer.g_payload[3].u_bank.u_macro/wd_in[48]
    slew 40 ps at the clock pins (40.1 ps read at clk_pkt_buffer531/A): hold 12.65 ps at u_buffer.g_payload[3].u_bank.u_macro/wd_in[48]
    slew 60 ps at the clock pins (60.1 ps read at clk_pkt_buffer531/A): hold 12.65 ps at u_buffer.g_payload[3].u_bank.u_macro/wd_in[48]

Every path between registers shares its tree's root, so the pin's slew reaches both ends
alike. Changes in the chip's clock arrivals by load or crosstalk are not covered. The
integration notes therefore still ask for one flat timing run of the chip at FF.

Release run of commit 8d29c5f
-----------------------------

A fresh clone of commit 8d29c5f, with its own build folder and an empty ``HOME``, ran ``make
signoff SIGNOFF_ARGS=--release`` in 55 minutes. It rebuilt ``6_final.def`` equal to release
1.1's (sha256 ``0c5d55cc...``), and the release run of the sign-off command caught all nine
planted faults, the worst-path fault among them::

    PASS  faults       9 of 9 items passed, 498 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS minehead_iwf: 31 passed; not applicable: frozen, antenna, levels

================= ==================================================================
step              result
================= ==================================================================
hand-off views    ``check: 0 failures``
own reports       cell, clock and hold reports pass, with the figures of release 1.1
scan shift        ``scan shift: 16 passed, 0 failed``
four-state reset  ``reset xcheck: 10 passed, 0 failed`` for each of 8 seeds
drop counters     ``counter race: 4 passed, 5 failed`` (open, see signoff/pending)
scheduler class   ``scheduler class: 4 passed, 0 failed``
bench assertions  12 of 12 runs pass
sign-off command  SIGNOFF PASS, 31 checks
================= ==================================================================

As in every release run so far, ``make signoff`` ended with an error only because the
drop-counter test fails on the frozen RTL. ``make eco-rtl`` is not part of ``make signoff``
and did not run here. The layout, the views and every recorded figure are those of release
1.1.


ECO stage judged in shift mode
------------------------------

The ECO stage judged only the functional mode. It now also judges the shift mode at each
corner, before the repair and after it, and the shift figures join the decision and the
shortfall. A first version ran the shift judges in the router, whose own timer added a
clock-gating check at the root clock muxes in shift mode (group ``gated clock``, the mux's
OA222 input pair of ``scan_clk`` and the functional clock)::

    _40423_/C2 (OA222x2_ASAP7_75t_L)     5230.48   21.55 -5208.93 (VIOLATED)
    judge: shift-slow setup 692.2 ps, hold -5208.9 ps

Neither plain OpenSTA nor the sign-off command makes that check, and the stage's rounds could
never meet it, so that version was stopped in its second round. The shift judges now run in
OpenROAD. On the release's routed database, in the clone of commit 8d29c5f with the new
Makefile and judge script:

========== ======================= ======================= ===========================
corner     shift hold, before      shift hold, after       sign-off, shift hold
========== ======================= ======================= ===========================
SS         +10.1 ps                +35.0 ps                +35.0 ps
TT         +8.4 ps                 +20.4 ps                +20.1 ps
FF         +2.3 ps                 +12.6 ps                +12.4 ps
========== ======================= ======================= ===========================

The functional judges read as before (hold -1.6 ps at FF before, +9.5 ps after), the repair
took one round, and ``5_3_eco.def`` came out equal to release 1.1's, byte for byte (sha256
``bbed8baa...``), so ``make gds spef`` found nothing to rerun and ``6_final.def`` stayed
``0c5d55cc...``. The stage took 6 minutes 43 seconds with the twelve judges.

Release run of commit b01f66e
-----------------------------

A fresh clone of commit b01f66e, with the shift-mode judges in the ECO stage, ran ``make
signoff SIGNOFF_ARGS=--release`` in 54 minutes with an empty ``HOME``. The flow built the whole
layout anew. The ECO stage judged twelve sessions and met every target in its first round
(shift hold after the repair +35.0, +20.4 and +12.6 ps at SS, TT and FF), and ``6_final.def``
came out equal to release 1.1's (sha256 ``0c5d55cc...``). The sign-off command passed::

    PASS  faults       9 of 9 items passed, 455 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS minehead_iwf: 31 passed; not applicable: frozen, antenna, levels

The hand-off check (``check: 0 failures``), scan shift (16 of 16), the four-state reset check
(8 seeds), the scheduler test (4 of 4), the bench with assertions (12 of 12) and the cell,
clock and hold reports passed. The drop-counter test failed as before (``counter race: 4
passed, 5 failed``), so ``make signoff`` ended with an error. CI passed on the same commit in
5 minutes 19 seconds in a fresh clone.

Release run of commit 2c855a8
-----------------------------

Commit 2c855a8 adds the bench patch for the drop counters (run record Drop-counter RTL patch),
names one thread on every OpenROAD command, and adds the hand-off check's planted fault. A
fresh clone with an empty ``HOME`` ran ``make signoff SIGNOFF_ARGS=--release`` in 54 minutes.
Every stage ran anew, and ``5_3_eco.def`` and ``6_final.def`` came out equal to release 1.1's
(sha256 ``bbed8baa...`` and ``0c5d55cc...``). The ECO stage's judges read the figures above.
The sign-off command caught all ten planted faults::

    PASS  faults       10 of 10 items passed, 451 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS minehead_iwf: 31 passed; not applicable: frozen, antenna, levels

The hand-off check (``check: 0 failures``), scan shift (16 of 16), the four-state reset check
(8 seeds), the scheduler test (4 of 4), the bench with assertions (12 of 12) and the cell,
clock and hold reports passed. The drop-counter test failed as before (``counter race: 4
passed, 5 failed``), so ``make signoff`` ended with an error. ``make eco-rtl`` is not part of
``make signoff`` and did not run here.

