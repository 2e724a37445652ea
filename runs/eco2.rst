ECO 2
=====

ECO 2 takes the eleven patches of ECO 1 and three more, which mend four faults that release
1.1's frozen RTL and ECO 1 share, and lays the patched copy out anew with the frozen scripts and
constraints (the specification, section ECOs). Its sign-off configuration is
``signoff/minehead_iwf_eco2.toml``. It replaces ECO 1, whose configuration and views stay in the
tree and whose make targets run at commit f97af42.

Four faults and their checks
----------------------------

Each fault has a line of its own in a directed test (commit 4be1028), which does not decide
the test's cases. ``make eco-rtl`` and ``make signoff`` judge the lines. Each line was run on
the frozen RTL, on ECO 1's copy (the first eleven patches, as ``make eco-copy`` made it at commit
f97af42) and on ECO 2's copy (commit 673fddf):

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - line (make target)
     - frozen RTL
     - ECO 1's copy
     - ECO 2's copy
   * - ``first malformed`` (``make first-malformed``)
     - FAIL: FLOW_STATUS 00000000 after both first packets; the next packets played alone,
       no AIS, FLOW_LOST 0
     - FAIL, as on the frozen RTL
     - PASS: 010007d0 and 01000bb8; 2 played, 1 AIS, FLOW_LOST 1 for each flow
   * - ``unaccepted last`` (``make unaccepted-last``)
     - FAIL, 3 of 3 checks: counter 9 did not move for the packet after the eighth far jump
     - FAIL, 3 of 3 checks
     - PASS, 0 of 3 checks
   * - ``flush resync`` (``make flush-resync``)
     - FAIL, 13 of 26 checks: the four steps that met (decision at T + 2 to T + 5) each lost
       a segment, 252 free at the end
     - FAIL, 13 of 26 checks, as on the frozen RTL
     - PASS, 0 of 26 checks; in the four steps that met, the flush's loop cycle 2 found the
       engine busy and the flush committed 7 cycles later
   * - ``held fields`` (``make held-fields``)
     - FAIL: 16 field changes while the request could be seen (to 000 0 00000000 from 004 1
       00000400), 16 requests cleared in flight
     - FAIL, as on the frozen RTL
     - PASS: 0 changes, 16 requests cleared in flight

The tests' own cases passed on all three RTLs (``sequence rules: 43 passed``, ``collisions: 192
passed``, ``port rules: 85 passed``). The first version of the collisions test's line sent far
jumps at 40,000, which are far late from a base of 0, and expected a non-resynchronizing step
to count as ahead; it failed 3 steps on ECO 2's copy with ``c3+1`` (late), and the committed
line sends 20,000 to 20,007, which are far ahead. The first version of the port rules test's
line held ``rst_pkt_n`` for 30 ns and ``presetn`` for 25 ns; the committed line holds both for
their minimum length, 60 ns, with the same result on each RTL.

The four lines stand in ``signoff/pending`` for release 1.1, beside the eight departures that
ECO 1 fixed.

Patches
-------

* ``eco/unaccepted_window.patch``: in the sequence unit's loop cycle 2, a first packet starts its
  window whenever the pool has a segment, and the last accepted number is written only for a
  packet that is accepted. A first packet malformed at its word 1 is then left started with its
  base set and its slot empty, as a rollback leaves it, and an eighth far jump that is not
  accepted restarts the window and keeps the last accepted number.
* ``eco/flush_commit_idle.patch``: a flush in loop cycle 2 commits only while the flush engine
  is idle. Otherwise it is dropped and its request tried again, as for a meeting with a rollback
  or ready write.
* ``eco/bridge_held_fields.patch``: the APB bridge's address, direction and write data are
  loaded in a block of their own without reset, so ``presetn`` drops the request and leaves
  them as they are while the register file's synchronizer may still show it.

``make eco-size`` on commit 737c108 gave, for each RTL patch alone on the frozen RTL and for all
fourteen (points from the equivalence checker, then the endpoints and cells that random
simulation found changed, a lower bound)::

    unaccepted_window  NOT-EQUIVALENT 1364 | 1364 endpoints, 7810 of the patched netlist's 29767 combinational cells in their input cones
    flush_commit_idle  NOT-EQUIVALENT 1346 | 1344 endpoints, 8259 of the patched netlist's 29985 combinational cells in their input cones
    bridge_held_fields NOT-EQUIVALENT 38 | 38 endpoints, 81 of the patched netlist's 30388 combinational cells in their input cones
    all                INCONCLUSIVE 2213 | 2341 endpoints, 12347 of the patched netlist's 30466 combinational cells in their input cones

against 1,663 endpoints and 10,292 of 29,878 cells for ECO 1's eleven. The two sequence unit
patches reach every flow's state through the central write, so ECO 2 is laid out anew as ECO 1
was.

Layout
------

``make gds spef`` for the released layout and the same on the patched copy in
``build/eco2/flow`` ran side by side on commit 673fddf's inputs. The released layout rebuilt
equal to release 1.1's (``5_3_eco.def`` sha256 ``bbed8baa...``, ``6_final.def``
``0c5d55cc...``). On ECO 2's layout the ECO stage's judges read +23.7 ps of setup at SS and at
least +7.1 ps of hold (FF, both modes) before any repair, so the stage passed it on unchanged
(``eco: round 1 with extra margins 0 and 0 ps, shortfall 0.0 0.0 ps``). ECO 2's ``6_final.def``
has sha256 ``d2f7519d...``. ``make handoff`` on it gave ``check: 0 failures``, and ``make
eco2-views`` copied the abstract and timing models to ``views/eco2``; the abstract equals release
1.1's and ECO 1's.

Sign-off
--------

On commit 673fddf, ``make signoff-eco2 SIGNOFF_ARGS=--record`` took 67 minutes with the layouts
already built. Every own check passed, the lines of the twelve departures included::

    eco2-synthesized: build/eco2/flow was synthesized from the patched copy
    counter race: 9 passed, 0 failed
    idle markers: PASS, 0 of 1453 cycles with odu_valid low showed a marker, 0 of them out of any reset
    count at tlast: PASS, counter 0 read 19 while the packet waited after its word 4, 19 before the packet
    held fields: PASS, 0 field changes while the request could be seen (none), 16 requests cleared by presetn in flight (1 or more wanted)
    rollback first: PASS, FLOW_STATUS[12] 010003e8 after the rollback ...
    walk duplicate: PASS, eighth far packet 40007 of flow 13 with its old slots 0 to 13 held ...
    first malformed: PASS, first packets 2000 of flow 42 (pkt_tlast on word 1) and 3000 of flow 43 ...
    unaccepted last: PASS, 0 of 3 checks wrong: ...
    rollback flush: PASS, 0 of 18 checks failed
    playout priority: PASS, 0 of 24 checks failed
    flush resync: PASS, 0 of 26 checks failed
    walk eligibility: PASS, 0 advances of a resynchronized flow during 16 cycles of walks over its old window
    playout_wait: bound PASS
    playout_wait: cover PASS
    check_floorplan: all passed
    scan shift: 16 passed, 0 failed
    check: 0 failures
    bench faults: 48 of 48 caught
    PASS  slvt_share: 2059 of 49469 cells SLVT (4.2%, limit 35%)
    PASS  clock_report: skew within 80.0 ps and insertion delay within 350.0 ps at SS in func and shift mode
    PASS  hold_report: hold met in func and shift mode at SS, TT and FF, hold-repair cells within the budget
    PASS  frozen       4 of 4 items passed, 268 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    SIGNOFF PASS minehead_iwf_eco2: 30 passed; not applicable: antenna, levels, faults, record

with the scheduler, FIFO cut, port rules, sequence rules, collisions, playout rules and
register rules tests, the four-state reset check on 8 seeds, the 31 bench runs with assertions
(twelve, two added and seventeen with the later bench patches), and the flood and burst
measurements (1,933.5 ns for the read in the flood, 70.0 ns and 5 cycles at the context macro
at worst in the bursts, as on ECO 1) passing too. The sign-off command's figures went into
``runs/signoff.csv`` under ``minehead_iwf_eco2``:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - ECO 1
     - ECO 2
   * - setup slack at SS
     - +41.1 ps
     - +36.5 ps
     - +33.8 ps
   * - hold slack (func, FF)
     - +6.6 ps
     - +10.0 ps
     - +5.9 ps
   * - placed cells
     - 50,882
     - 49,769
     - 49,469
   * - synthesized cells
     - 38,721
     - 38,962
     - 39,550
   * - hold-repair cells
     - 385.0 um2 (5.3%)
     - 304.9 um2 (4.2%)
     - 306.1 um2 (4.2%)
   * - SLVT share
     - 3.1%
     - 4.3%
     - 4.2%
   * - ``clk_pkt`` skew and insertion at SS
     - 43.2 ps, 304.9 ps
     - 33.6 ps, 311.1 ps
     - 27.0 ps, 295.6 ps
   * - largest shift-mode insertion at SS
     - 344.1 ps (ODU)
     - 339.4 ps (packet)
     - 337.3 ps (ODU)
   * - static IR drop
     - 2.66%
     - 2.66%
     - 2.66%
   * - power on the workload run
     - 68.2 mW
     - 68.3 mW
     - 68.3 mW
   * - egress throughput and fixed latency
     - 115.21 Gb/s, 14.956 ns
     - 115.21 Gb/s, 14.956 ns
     - 115.21 Gb/s, 14.956 ns

ECO 2's worst setup path runs from the sequence unit's decision register to a flow's
``base_ready`` (``u_sequence.decision_distance[12]`` to ``u_sequence.g_flow[33].u_flow.base_ready``),
and its worst hold is at the input port ``pkt_tvalid`` at FF (+5.9 ps). In
the functional mode at SS the other trees have 162.9 ps (``clk_odu``) and 173.5 ps (``pclk``) of
insertion, with 7.9 and 2.1 ps of skew. The LVS trace found 0 shorts and 0 of 51,542 nets open,
the DRC deck 0 violations on 87 of the die's 435 windows, and under ``[frozen]`` the ports, pins,
pin order and outline did not change (5,470 cells added, 6,883 removed, 43,739 moved). Coverage
was 99.25% of lines and 97.81% of branches, and 29 of 30 mutants and 17 of 20 control mutants
were caught. The four survivors are the frozen RTL's at the patched files' lines
(``sequence_unit.sv:434``, ``:507`` and ``:569``, ``playout_unit.sv:368``), each read in the
record Sign-off of the first full pass. The bridge's survivor of the frozen RTL and ECO 1,
``apb_bridge.sv:78``, was not among them.

Bridge faults that still pass
-----------------------------

Two planted faults of the APB bridge passed every check before ECO 2 (run record Own checks
after release 1.1, section Reset, crossing and mode faults): the bridge leaving ``presetn`` in its
idle state, and a lost request ignored by the register file. Each was planted again in a scratch
copy of ECO 2's patched RTL and run with the ports' rules test of commit 4be1028, whose line
``held fields`` cuts 16 requests in flight with ``presetn``. Both still pass (``port rules: 85
passed, 0 failed``, ``held fields: PASS``): the sweep's requests are cut while the register file
waits in its idle state for the context clear, so none of them reaches the lost-request path,
and after each cut the master starts no access until the bridge has left its reset.

Release run of commit 5ec4adf
-----------------------------

In a fresh clone of commit 5ec4adf with an empty ``HOME``, ``make signoff SIGNOFF_ARGS=--release``
took 154 minutes. It rebuilt release 1.1's layout (``5_3_eco.def`` sha256 ``bbed8baa...``,
``6_final.def`` ``0c5d55cc...``) and ECO 2's (``5_3_eco.def`` ``479f85af...``, ``6_final.def``
``d2f7519d...``) equal to the record run's. The sign-off command gave::

    PASS  faults       31 of 31 items passed, 724 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS minehead_iwf: 30 passed; not applicable: lock, frozen, antenna, levels
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  frozen       4 of 4 items passed, 240 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS minehead_iwf_eco2: 30 passed; not applicable: lock, antenna, levels, faults

The lock check is not applicable in a clone that has no lock folder beside it; ``signoff lock``
in the working checkout gave LOCK PASS. Every own check passed on ECO 2. On release 1.1 exactly
the twelve lines of ``signoff/pending`` failed (counter-race, idle-markers, tlast-count,
rollback-first, walk-duplicate, rollback-flush, playout-priority, walk-eligibility,
first-malformed, unaccepted-last, flush-resync, held-fields), so ``make signoff`` ended with an
error. CI (``.ci/run`` in a fresh clone of the same commit, empty ``HOME``) passed in 8 minutes 12
seconds beside it.

The release run's mutant check on ECO 2 set aside mutant 94 (``playout_unit.sv:368``), which had
survived the record run, and drew mutant 111 in its place: ``sequence_flow.sv:209`` with
``unready_slot_next == base_slot_next`` stuck at 0 in flow 41's ``base_ready``, so that a base
whose write is still in flight counts as ready. It survived (29 of 30 and 17 of 20 caught, as in
the record run). In a scratch copy of ECO 2's RTL with that change in flow 41 alone it also passed
every directed test (sequence rules 43, collisions 192, port rules 85, playout rules 13, register
rules 49, counter race 9, scheduler class 4, FIFO cut 50). The collisions test's case M (commit
fe2c14b) gives every flow in turn 20 packets back to back at depth 1 and checks each segment at
the east pins. It fails on that copy (flow 41 played none of its 20 segments; ``collisions: 191
passed, 2 failed``) and passes on the frozen RTL, on ECO 1's copy and on ECO 2's copy (``collisions:
193 passed, 0 failed``). The planted fault ``recheck_unstarted`` of the sign-off configuration now
reads ``collisions: 191 passed, 2 failed``. No release run has been made of commit fe2c14b; the
sign-off command's bench, which decides the mutants, does not run the directed tests, so mutant 111
would still survive there.

``signoff run signoff/minehead_iwf.toml --only faults`` on commit fe2c14b in the working checkout,
without ``--release``, caught 27 of its 28 faults, ``recheck_unstarted`` with ``collisions: 191
passed, 2 failed``. ``model_timing`` ended in an error, since its clean run found no hand-off
views in that checkout's build folder (``make handoff`` had run only in the release clone); the
fault itself was not changed.
