Release 1.1
===========

Release 1.1 keeps the layout of release 1.0 and changes what judges and describes it: the ECO
stage now judges each corner in a session of its own, the shift-mode constraints clock every
register in plain OpenSTA, and a directed test covers the scheduler's top urgency class. The
RTL and the layout scripts up to detailed routing are unchanged, and ``make gds`` built the
same ``6_final.def`` as before (sha256 ``0c5d55cc...``).

ECO stage, one corner a session
-------------------------------

The ECO stage decided on figures read with the slow and fast corners loaded together, where
the input ports' hold reads several ps high (design review, L1). It now runs a short timing
session for each of SS, TT and FF (``flow/eco_judge.tcl``) on the routed database, repairs
only if a corner misses its target, and judges the result again one corner a session. On the
release layout the judges read the routed database as follows, in ps (``make eco``, logs
``build/flow/5_3_eco*.log``):

============================ ============ ============ ============
reading                      SS           TT           FF
============================ ============ ============ ============
setup before the repair      +29.8        +188.6       +251.5
hold before the repair       +3.8         +9.1         -1.6
hold after the repair        +35.1        +20.4        +9.5
============================ ============ ============ ============

The session with both corners loaded read hold before the repair as +2.3 ps and after it as
+12.6 ps, against -1.6 and +9.5 ps by the judges. Both readings ask for the repair, the first
round met every corner, and the stage wrote the same DEF as in release 1.0 (1,230 delay
cells). The sign-off command read that layout's hold at +6.6 ps at FF, 2.9 ps below the judge.

The rounds were tried on a copy of the routed database. With a hold target of 25 ps the first
round fell 4.0 ps short at FF, the second 0.9 ps, and the third met it. With a setup target of
150 ps, which no repair can reach, the stage fell short after three rounds, printed ``eco: the
targets are still missed after three rounds``, set the DEF aside as ``5_3_eco.def.failed`` and
stopped make with an error.

Shift constraints in plain OpenSTA
----------------------------------

``constraints/shift.sdc`` held ``scan_en`` at 1 on the port. The case reached the clock gates'
SE pins, OpenSTA then passes no rising edge through the kit's clock gate, and a session on the
release layout at FF listed 3,306 unconstrained endpoints (the registers behind the gates and
ten scan outputs). The case now goes on the scan flops' SE pins, found by their cell name, and
the gates' SE pins stay free. The same session then lists 6 unconstrained endpoints, the first
stages of the six reset synchronizers, whose inputs are held by a maximum delay with no hold
check, as before.

A first version cut the hold check from ``scan_en`` and kept its budget from the ``scan_clk``
pin. ``signoff run --only timing`` refused both::

    FAIL  constrained  18 of 19 items passed
        fail port_hold: 1 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay): scan_en
    FAIL  sdc          22 of 23 items passed
        fail input_delay/shift: scan_en: [-0.2942, 3.706] ns against the mean clock arrival at SS (min at most 0, max at least 4)

``scan_en`` now reaches only the 176 clock gates in shift mode, all on the packet tree, so it
takes its budget from that tree like every other north-edge input and has no exception. Its
worst hold into a gate is +78.8 ps at FF, with no repair. Our shift-mode reports read the
constraints as they are. The clock figures stayed as before. ``scripts/hold_report`` no longer
times the paths from input ports to scan flops' D pins in shift mode, since ``scan_en`` is now
1 there, so its shift-mode worst hold moved to other endpoints:

===== ====== =================================== ====================================================
mode  corner release 1.0                         release 1.1
===== ====== =================================== ====================================================
shift SS     +35.2 ps, ``skid_second[26]`` SI    +35.2 ps, ``skid_second[26]`` SI
shift TT     +20.2 ps, ``input_data[253]`` D     +20.8 ps, ``out_word[80]`` SI
shift FF     +11.7 ps, ``input_data[241]`` D     +12.6 ps, payload bank 3 ``wd_in[48]``
===== ====== =================================== ====================================================

Scheduler's top class
---------------------

The bench run ``mixed_rate`` passes with class 3 removed from the scheduler (design review,
S2). ``tests/scheduler_class_tb.sv`` stalls the mapper until a fast flow reaches span 15 and 39
slow flows at depth 1 sit in class 2, checks that state over APB, and then streams the fast
flow at 40.3 Gb/s. A fourth case plays the specification's catch-up example.

=================== ====================================== ======================================
case                RTL                                    class 3 removed
=================== ====================================== ======================================
span15_depth4       pass, 92 real, 0 AIS, 0 ahead          fail, 16 real, 79 AIS, 79 ahead
span15_depth15      pass, 81 real, 0 AIS, 0 ahead          fail, 16 real, 79 AIS, 79 ahead
span15_pairs        pass, 92 real, 0 AIS, 0 ahead          fail, 16 real, 79 AIS, 79 ahead
catchup_depth4      pass, 81 real, 17 AIS, 1 ahead         fail, 4 real, 97 AIS, 81 ahead
=================== ====================================== ======================================

The fault is planted by ``tests/cases/scheduler_class3.patch`` in the sign-off configuration.
The test takes about 3 s in the simulator.
The bench run itself is unchanged, so the coverage and mutant figures are those of release 1.0.

Whole sign-off run with the record
----------------------------------

``make signoff SIGNOFF_ARGS=--record`` on commit beffabc, with the build folder of release 1.0,
took 50 minutes. The ECO stage, whose stamp had changed, had been rerun on its own just before,
and gave the same layout, so no stage of the flow ran in the recorded run. The sign-off command
passed::

    PASS  constrained  19 of 19 items passed, 2288 s
    PASS  sdc          23 of 23 items passed, 2288 s
    PASS  faults       6 of 6 items passed, 43 s
    SIGNOFF PASS minehead_iwf: 30 passed; not applicable: frozen, antenna, levels, record

The faults marked for release runs only were left out, as in every run without ``--release``.
Every recorded figure is that of release 1.0 but the count of timed endpoints, which rose by
the 176 clock-gate SE pins that ``scan_en`` now reaches in shift mode (39,320 to 39,496). The
own checks passed with the figures of release 1.0, but for the shift-mode hold figures of the
table above, and the drop-counter test failed as before
(``counter race: 4 passed, 5 failed``), so the target ended with an error.

Release run in a clean checkout
-------------------------------

A fresh clone of commit 8c26851, with its own build folder and an empty ``HOME``, ran ``make
signoff SIGNOFF_ARGS=--release`` in 55 minutes. The flow rebuilt ``6_final.def`` equal to the
working build's, byte for byte, and the release run of the sign-off command passed with every
planted fault caught and every figure equal to the record::

    PASS  faults       8 of 8 items passed, 494 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS minehead_iwf: 31 passed; not applicable: frozen, antenna, levels

================= ==================================================================
step              result
================= ==================================================================
flow to GDS       ``6_final.def`` equal to release 1.0's (sha256 ``0c5d55cc...``)
hand-off views    ``check: 0 failures``, 514 port arcs within 0.84 ps at SS, TT, FF
own reports       cell, clock and hold reports pass, with the figures of the record run
scan shift        ``scan shift: 16 passed, 0 failed``
four-state reset  ``reset xcheck: 10 passed, 0 failed`` for each of 8 seeds
drop counters     ``counter race: 4 passed, 5 failed`` (open, see signoff/pending)
scheduler class   ``scheduler class: 4 passed, 0 failed``
bench assertions  12 of 12 runs pass
sign-off command  SIGNOFF PASS, 31 checks
================= ==================================================================

The target ended with an error because of the drop-counter test alone, so the block is still
not signed off. CI (``.ci/run`` in a fresh clone of commit beffabc, empty ``HOME``) passed in
6 minutes.
