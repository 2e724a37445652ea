Own checks after release 1.1
============================

These runs read the release layout (``6_final.def``, sha256 ``0c5d55cc...``) and change
nothing in it. They add planted faults for the worst-path report and the hand-off check, renew
the worst-path report for the shift-mode constraints of release 1.1, measure how hold between
registers depends on the slew at the clock pins, add the shift mode to the ECO stage's
judges, and make the own checks fail on bad inputs that they passed.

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


Own reports on the release layout
---------------------------------

``scripts/clock_report`` and ``scripts/hold_report`` on the release layout (``6_final.def``
sha256 ``0c5d55cc...`` with its extracted SPEF), run in the working checkout of commit
6b129f4, gave the figures of the README's tables. The rows at SS and the SRAM clock pins::

    mode   clock         corner  sinks   SRAMs  earliest ps insertion ps    skew ps
    func   clk_pkt       SS       8358      11        261.7        304.9       43.2
    func   clk_odu       SS        483       2        155.8        169.5       13.7
    func   pclk          SS         81       0        163.1        166.3        3.2
    shift  scan_clk_pkt  SS       8358      11        290.0        333.1       43.1
    shift  scan_clk_odu  SS        483       2        330.5        344.1       13.6
    shift  scan_clk_apb  SS         81       0        193.5        196.7        3.2
    SRAM clock pins at SS:
      u_buffer.g_payload[2].u_bank.u_macro/clk         clk_pkt     286.6 ps, leads its registers by  -11.8 ps
      u_buffer.g_payload[0].u_bank.u_macro/clk         clk_pkt     278.6 ps, leads its registers by   -4.5 ps
    PASS  clock_report: skew within 80.0 ps and insertion delay within 350.0 ps at SS in func and shift mode

Every SRAM clock pin comes 4.5 to 11.8 ps after its registers (the two lines above are the
extremes of the thirteen). With the hold report of commit e1454cb (next section)::

    mode   corner  worst hold ps   misses  worst endpoint
    func   SS               32.1        0  u_receiver.input_data[253]$_DFF_P_/D
    func   TT               15.1        0  u_receiver.input_data[253]$_DFF_P_/D
    func   FF                8.2        0  u_receiver.input_data[241]$_DFF_P_/D
    shift  SS               35.2        0  u_egress.u_read.skid_second[26]$_DFFE_PP_/SI
    shift  TT               20.8        0  u_egress.u_read.out_word[80]$_DFFE_PP_/SI
    shift  FF               12.6        0  u_buffer.g_payload[3].u_bank.u_macro/wd_in[48]
    hold-repair cells: 6241, 385.3 um2 of 7315.7 um2 standard cells (5.3%, limit 10%)
    PASS  hold_report: hold met in func and shift mode at SS, TT and FF, hold-repair cells within the budget

The report before that commit counted 6,235 cells and 385.0 um2. The six more are delay cells
that the setup repair placed under its own names.

Own checks that passed bad inputs
---------------------------------

The project's own checks were read for ways to pass a bad input, and the suspect ones were run
on damaged copies of their inputs in a scratch folder. Six passed where they must fail. Commits
c8a9b69 (the four-state check) and e1454cb (the others) fix each, and each now fails on the
copy that passed before:

================== ========================================== ===============================================
check              damaged input, passed before               now
================== ========================================== ===============================================
hold report        the repair's ``hold*`` buffers renamed:    delay cells count whatever their name; the
                   ``0 cells, 0.0 um2``, PASS                 fault ``hold_chain`` now names its 5,485 delay
                                                              cells ``delay_chain_*`` and reads 11,726 cells,
                                                              945.1 um2, ``12.0%``, FAIL
hand-off check     empty netlist, GDS and SPEF, no SDC, no    every view present and not empty, GDSII, SPEF
                   pin order: ``check: 0 failures``           and netlist headers, each mode's clocks in its
                                                              SDC, each of the 557 signal ports listed once:
                                                              ``check: 9 failures``
four-state reset   ``odu_flow`` and ``odu_sof_lane`` left out both checked: ``reset xcheck: 10 passed, 2
                   of the reset in ``egress_read.sv``:        failed``, ``odu_flow is 0000000000xxxxxx at
                   ``10 passed, 0 failed``                    60.476 ns``
cell report        final DEF cut at line 110,000: ``PASS      ``declares 148028 components and lists 122053
                   slvt_share: 271 of 9918 cells``            before its end``, FAIL
floorplan check    the driver of ``scan_out[0]`` removed:     ``chain 0 does not reach scan_out[0]``, FAIL
                   ``scan chains: PASS``
ECO stage          a judge or repair session that ends with   any failing session sets the layout aside as
                   an error leaves ``5_3_eco.def``, which a   ``5_3_eco.def.failed``, as a shortfall did
                   rerun of make takes as judged
================== ========================================== ===============================================

The ECO stage's recipe was tried in two scratch clones with stub scripts: the repair copies the
routed DEF, and every judge after the repair fails. With the recipe of commit 6b129f4 the run
ended with an error and left ``5_3_eco.def`` in place, and a later make found ``No need to
remake target 'build/flow/5_3_eco.def'``. With the recipe of commit 79290c9 the run set the
layout aside as ``5_3_eco.def.failed``, and a later make found ``Must remake target
'build/flow/5_3_eco.def'``. Commit 0723f7a makes the
drop-counter and scheduler tests pass only with all 9 and 4 of their cases passed, and the
four-state check take its count from its bench, so a run that reports fewer cases fails. The
placed stage's grid test read ``% 1``, which no position can fail, and now reads the kit's
manufacturing grid. At 1,000 DEF units per um and a 0.001 um grid the two are the same test
on this kit.

Two checks had no planted fault. The placed stage's search for constraints that match
nothing (``make check-stage``, run by CI) now has ``sdc_unmatched``, an input delay on a port
the block lacks, and fails with ``[WARNING STA-0366] port 'pkt_tuser' not found.``. The
final stage now stops on routing-rule and antenna violations, and ``route_short`` draws one
net's M3 wire again in the next net of the ECO stage's DEF, which stops it with ``finish:
routing rule violations in .../6_final_drc.rpt`` in 9 seconds. The antenna part can't be
seen to fail, since the kit's technology LEF has no antenna rules. On the release's ECO
database the final stage with these checks wrote the same ``6_final.def``, byte for byte.
With both new faults, ``signoff run --only faults`` on commit e1454cb gave ``PASS faults 9 of
9 items passed, 81 s`` (the three release faults did not run).

The placed stage's check, which CI runs, must fail on an unconstrained endpoint, a constraint
that matches nothing, an illegal macro and an unconnected supply. Besides ``sdc_unmatched``
and ``macro_turned`` (the floorplan check, which CI runs on the same DEF), two more planted
faults damage copies of the placed DEF. ``clock_pin_cut`` takes one register's clock pin off
its net, and the check names the register's D and SI pins and the next register's SI pin and
ends with ``check: 3 unconstrained endpoints``. ``supply_cut`` takes the connection of every
VSS pin off the VSS net, and the check ends with ``check: 557 supply pins unconnected``. The
pins it names are port buffers' (for example ``input1/VSS``), and why the other cells' ground
pins stayed on VSS was not looked into. The faults
check with all eleven non-release faults gave ``PASS faults 11 of 11 items passed, 95 s``.

The own reports' OpenROAD sessions now end after 30 minutes, so a hang fails the report. One
hold report during this work lost its functional FF session (``child process exited
abnormally``) while ``scripts/hold_slack.tcl`` was being edited. The session alone and the
whole report, run again, passed.

CI (``.ci/run`` in a fresh clone of commit e1454cb, empty ``HOME``) passed in 5 minutes 32
seconds, beside the release run below, with the placed stage's checks and the floorplan check's
new chain-end test::

    check: constraints, macros and supplies hold
    PASS  scan chains: clk_pkt: 14 chains of 595 to 596 flops, clk_odu: 1 chains of 477 to 477 flops, pclk: 1 chains of 77 to 77 flops
    check_floorplan: all passed

A second read covered the testbench, the scan shift simulation, the directed tests and the
checks inside the flow scripts. Two more checks passed bad inputs, and commit 9854295 fixes
both. ``make bench-assert`` with ``BENCH_RUNS="+tests=latency +test=Latency"`` passed its first
entry, which the bench had run as its default ``workload``, and with one run listed it passed
too. It now wants all 12 runs, each plusarg naming its run and each log showing ``run NAME
ended``, and fails with ``bench-assert: 2 bench runs listed, not 12`` and ``bench-assert:
+tests=latency names no run``. ``make scan-shift`` took each chain's length from the scan
stitch record, so a netlist with one flop bypassed in chain 15 and a record edited to match
gave ``scan shift: 16 passed, 0 failed``. It now wants the recorded lengths to add up to the
scan flops of the netlist under test and fails with ``scan-shift: the netlist has 8897 scan
flops and the recorded chains 8896``. On the release layout both pass (12 of 12 runs, ``scan
shift: 16 passed, 0 failed``). Two chains swapped at ``scan_out`` already failed (691 of 1,452
bits wrong on each), and the order of flops within a chain can't be seen by shifting, which no
hand-off view depends on.

Found and left: the bench's ``wait_drained`` ends at its time-out with an error only for
segments still expected on exact flows and packet beats never taken. A partial segment that
never completes, an egress that never goes quiet, or AIS segments held for a resolving flow
that no real segment follows would end the run without an error, and the run's end checks
neither. This was found by reading the bench and was not shown with a faulty design. The power
grid script's report of via stacks it could not place (527 from M2 to M9, at the macros'
edges) is read by nothing, while the grid and IR checks of the sign-off command pass.

Left as they are: ``scripts/worst_paths`` is a report and prints PASS over violating paths,
whose slack the sign-off command judges. ``make clock-pin-slew`` compares with no limit, since
neither SDC limits the clock paths' slew. The routing stage's own antenna and rule checks
still only report, since the final stage's checks cover the final layout and a change to the
routing script would rerun its stage.

Release run of commit e1454cb
-----------------------------

A fresh clone of commit e1454cb, with the hardened own checks, ran ``make signoff
SIGNOFF_ARGS=--release`` in 55 minutes with an empty ``HOME``. Every stage ran anew, and
``5_3_eco.def`` and ``6_final.def`` came out equal to release 1.1's (sha256 ``bbed8baa...`` and
``0c5d55cc...``). The ECO stage met every target in its first round, with the judges' figures
of the shift-mode section above. The sign-off command caught the twelve planted faults of that
commit, the three release faults among them::

    PASS  faults       12 of 12 items passed, 450 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS minehead_iwf: 31 passed; not applicable: frozen, antenna, levels

The hand-off check read every view and the pin order (``check: pin order 557 ports of 557
signal ports``, ``check: 0 failures``). Scan shift (16 of 16), the four-state reset check (12 of
12 for each of 8 seeds), the scheduler test (4 of 4), the bench with assertions (12 of 12) and
the cell, clock and hold reports passed, the last with ``hold-repair cells: 6241, 385.3 um2 of
7315.7 um2 standard cells (5.3%, limit 10%)``. The drop-counter test failed as before
(``counter race: 4 passed, 5 failed``), so ``make signoff`` ended with an error. The two
faults of commit aa96ce0 (``clock_pin_cut`` and ``supply_cut``) came after this run and were
caught in the faults check above.

Release run of commit 79290c9
-----------------------------

A fresh clone of commit 79290c9, with the placed stage's two planted faults, ran ``make signoff
SIGNOFF_ARGS=--release`` in 53 minutes with an empty ``HOME``. ``5_3_eco.def`` and
``6_final.def`` came out equal to release 1.1's again (sha256 ``bbed8baa...`` and
``0c5d55cc...``), and the sign-off command caught all fourteen planted faults::

    PASS  faults       14 of 14 items passed, 448 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS minehead_iwf: 31 passed; not applicable: frozen, antenna, levels

The own checks gave the figures of the run of commit e1454cb, and the drop-counter test failed
as before, so ``make signoff`` ended with an error. CI passed on the same commit in 4 minutes 53
seconds in a fresh clone. The bench-assertion and scan shift targets of commit 9854295 came
after this run, and passed on the release layout in the working checkout (section Own checks
that passed bad inputs).


Bench against planted egress faults
-----------------------------------

The bench's drain wait was read as weak (section Own checks that passed bad inputs), so ``make
bench-faults`` runs the bench against egress faults planted at a run's end. It builds a copy of
the RTL with ``tests/cases/egress_faults.py``, whose egress output can be stopped for good or
made to play AIS segments of the last word's flow for good after a given word. Each of the
twelve runs goes once without a fault, which must pass and gives the words it played, and once
for each of four faults counted back from its last word: the last segment cut after 4 of its 8
words, the last segment never played, the last ten never played, and AIS for good after the last
word. On commit ab32f48 in the working checkout, in 2 minutes 35 seconds::

    reorder       stall  at word   6932 of   6936 caught: ERROR at 197327.300 ns: counter 12 (segments played) is 867, 866 were seen at the egress
    catchup       stall  at word  16580 of  16584 caught: ERROR at 76767.721 ns: flow 43: 1 expected segments never played, the first is number 14837 (AIS)
    apb           babble at word    496 of    496 caught: ERROR at 47003.447 ns: flow 5 number 160: AIS content differs (got af334e16...
    bench faults: 48 of 48 caught

The first error of a stall is a segment still expected on an exact flow in nine runs, the
latency run's wait for its next segment, the played counter in the reordering run, whose flows
are not exact, and the relabelled flow's span in the APB run. Endless AIS fails as a segment
where none is due in ten runs, and as AIS content that differs in the reordering and APB runs. The catch-up run's stalls end by the bench's watchdog at 400 us, after
repeated drain time-outs, with ``BENCH FAIL``.

The target was seen to fail on two weakened copies of the bench in a scratch folder: with the
played counter's check taken out, the reordering run's three stalls passed (``bench faults: 45 of
48 caught``, exit 2), and with an error count that never rises, only the catch-up run's four
faults failed, through the watchdog (``4 of 48``).

So the drain wait's weakness does not let these faults through. One case was not reached: after
an egress reset the bench's model keeps the AIS segments of a flow finding its place until a real
segment places them, and the run's end does not check that none is left. A trial with a copy of
the bench that printed them at the end of each run's final checks found none left in the two
reset runs, the catch-up run and the reordering run; no planted fault was made to leave some.

The power grid script's report of via stacks it could not place was read once: all 527 are M2
to M9 stacks under the four M9 straps that pass 1.21 to 1.44 um from a macro's edge (x = 28.96,
75.90, 112.02 and 126.64 um), at the rails of the rows along those macros' sides. Those rails
reach M9 through the stacks under the neighbouring straps, 7.2 um away: a session in a scratch
folder with ``check_power_grid`` on ``6_final.def`` found every shape of VDD and VSS connected,
which the sign-off command's grid check also requires, and the IR figure (2.66%) comes from this
grid.

Egress FIFO cut test
--------------------

The design review's fix R6 drops the rest of a segment cut by an egress FIFO reset up to the
next segment's first word, counts the cut once (counter 14) and restarts the output on a
segment's first word. At the minimum length of ``rst_odu_n`` the rest of a cut segment always
falls inside the reset, so the bench never reached the drop after the reset. The directed test
``tests/fifo_cut_tb.sv`` (``make fifo-cut``) gives ``rst_odu_n`` pulses of 3, 4 and 5
``clk_pkt`` cycles, timed to reach the write side at word 2 to 8 of a segment, with two flows
taking turns and ``odu_ready`` low one cycle in five. It follows each segment on the write side
by its own count of words: a segment with a dropped word must have met a reset and have no later
word written, and counts as a cut, which counter 14 must match. Every segment written whole must
leave the east pins whole and in order, with its data, flow, AIS flag and frame markers, unless a
FIFO reset lost it, and the pool must be whole at the end. Nine burst cases send packets back to
back: the flows fall behind, their packets are dropped as ahead of the window (counter 4 rose
from 436 to 1013 and counter 1 stayed at 738 over the burst cases in an instrumented copy), and
the playout fills in AIS segments back to back, which a first pulse and then the case's pulse
cut. On commit 6ab81b1 in the working checkout::

    PASS word_2_length_3: 1 cut, 3 of their words after the reset, 0 first words in the reset after a cut, 18 segments played after it
    PASS burst_word_6_length_3: 4 cut, 7 of their words after the reset, 2 first words in the reset after a cut, 20 segments played after it
    PASS reach: 56 words of cut segments arrived after their resets
    PASS reach_real: 6 segments of packets had words after their resets, of 18 cut segments of packets
    PASS reach_back_to_back: 8 first words came in a reset right after a cut segment
    PASS reach_skid: 13 of 40 read-side resets met words in the skid buffer
    PASS end: 256 free segments, 1127 of 1216 segments written whole played (453 of them AIS), 0 more from before a reset
    fifo cut: 35 passed, 0 failed

So 15 of the 30 cases reach the drop after the reset: six slow cases, with segments of packets,
and all nine burst cases, with AIS segments. The ``word_8`` cases of the slow phase cut nothing
and check that nothing is counted. No segment has a frame start, since the test's payload holds
no frame alignment, so the frame markers are compared only as absent.

Eight faults of the egress in scratch copies of the RTL failed it:

====================================================================  ====================
fault                                                                 result
====================================================================  ====================
``word_keep`` without ``~segment_cut``: the rest of a cut segment     16 passed, 19 failed
written after the reset (the R6 fault)
``segment_dropped <= 1'b0``: no cut counted                           8 passed, 27 failed
``cut_now`` without ``~segment_cut``: a cut counted in every cycle    12 passed, 23 failed
of the reset
``segment_dropped <= cut_now & ~segment_cut``: a segment whose        29 passed, 6 failed
first word comes in the reset right after a cut one is not counted
the first segment after each reset dropped and counted                4 passed, 31 failed
the read side discards the first 8 words after each reset             4 passed, 31 failed
the first segment after each read-side reset marked AIS, with its     4 passed, 31 failed
data inverted and flow 63
the sideband entry of the first segment after each reset not          15 passed, 20 failed
written
====================================================================  ====================

The test's first version (commit 8ba62c9) had only the 21 cases with segments apart and passed
the fourth fault; the burst cases were added for it (commit 8a7b0f0). That version judged the
east pins only by framing and by packet order, took the cuts to expect from the write side
without asking that each met a reset, and did not look at AIS segments' contents or at the
sideband's flow, so it passed the last four faults with 33 of 33; a second read of the test
found them, and the current version (commit eea38e9) compares the east pins with the segments
written. Its first error on each: ``segment of flow 5 with 0 of its 8 words written and no reset
while it came``, ``1 written segments missing at the east pins before one of flow 9``, ``played
flow 63 AIS ...; next written flow 5 real ...`` and ``word 0 of a segment of flow 5 is not word
0 of its packet 5033``.

The test's first version also ran pulses of 2 cycles (1.9 ns); two of its seven cases failed
with words of earlier packets inside later segments. With the current test and the length loop
starting at 2, four of the ten 1.9 ns cases fail, with a segment played twice (``flow 5: packet
131 played after packet 131``) and stale words. At that length the FIFO's two sides do not reset
together, so the read side runs against a write pointer that has not yet come back to 0. A pulse
that short is outside the interface specification's minimum of 20 ns, and the integration
notes, section Resets, say that glitches must keep to it. The sign-off command's coverage figures
come from the bench and do not count this test, and ``make eco-rtl`` runs it on the copy with
the drop-counter patches too.

Release runs of commits a561374 and 3de8489
-------------------------------------------

Fresh clones of commit a561374 (the last commit of the section Release run of commit 79290c9)
and of commit 3de8489 (with ``make bench-faults`` and ``make fifo-cut`` in ``make signoff``)
ran ``make signoff SIGNOFF_ARGS=--release`` with an empty ``HOME``, in 57 and 60 minutes.
Both rebuilt ``5_3_eco.def`` and ``6_final.def`` equal to release 1.1's (sha256
``bbed8baa...`` and ``0c5d55cc...``), and both gave::

    PASS  faults       14 of 14 items passed, 451 s     (a561374; 475 s on 3de8489)
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS minehead_iwf: 31 passed; not applicable: frozen, antenna, levels

On commit 3de8489 the two new targets passed in the fresh clone (``fifo cut: 33 passed, 0
failed``, ``bench faults: 48 of 48 caught``), with the hand-off check (``check: 0
failures``), scan shift (16 of 16), the four-state reset check (12 of 12 for each of 8 seeds),
the scheduler test (4 of 4), the bench with assertions (12 of 12) and the cell, clock and hold
reports (``hold-repair cells: 6241, 385.3 um2 of 7315.7 um2 standard cells (5.3%, limit
10%)``). The drop-counter test failed as before (``counter race: 4 passed, 5 failed``), so
``make signoff`` ended with an error on both. CI passed on commit a561374 in 5 minutes 7 seconds
and on commit 3de8489 in 5 minutes 7 seconds, each in a fresh clone beside the release run.

Release run of commit 0537d33
-----------------------------

A fresh clone of commit 0537d33, with the FIFO cut test in its current form, ran ``make signoff
SIGNOFF_ARGS=--release`` with an empty ``HOME`` in 61 minutes. It rebuilt ``5_3_eco.def`` and
``6_final.def`` equal to release 1.1's (sha256 ``bbed8baa...`` and ``0c5d55cc...``) and gave::

    fifo cut: 35 passed, 0 failed
    bench faults: 48 of 48 caught
    PASS  faults       14 of 14 items passed, 468 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS minehead_iwf: 31 passed; not applicable: frozen, antenna, levels

The hand-off check (``check: 0 failures``), scan shift (16 of 16), the four-state reset check
(12 of 12 for each of 8 seeds), the scheduler test (4 of 4), the bench with assertions (12 of
12) and the cell, clock and hold reports passed with the figures above, and the drop-counter test failed as before (``counter race: 4
passed, 5 failed``), so ``make signoff`` ended with an error. CI passed on the same commit in 5
minutes 13 seconds in a fresh clone beside it.

FIFO cut test with frame starts and cut segments of packets in bursts
---------------------------------------------------------------------

The test's version of commit 6ab81b1 had no frame alignment in its payload, so the east pins'
frame markers were compared only as absent, and its nine burst cases cut AIS segments only. In
the version of commit d29bac2 every third packet of a flow sets the frame-start flag P, at
offsets that vary with the packet's number. Half of them put the MFAS byte on a payload byte
that is 0 in every fourth packet, so that the flows are aligned and their segments carry frame
and multiframe starts at many words and lanes. Nine more burst cases time the second pulse
from the first segment of a packet after the first pulse rather than from the first segment of
any kind. A new reach line wants played frame and multiframe starts, and the back-to-back reach
line now also wants a first word in a reset right after a cut segment of a packet. On commit
86328ba in the working checkout (``make fifo-cut``, 5 s)::

    PASS word_2_length_3: 1 cut (1 of packets), 3 of their words after the reset, 0 first words in the reset after a cut, 18 segments played after it
    PASS burst_packet_word_7_length_3: 3 cut (3 of packets), 6 of their words after the reset, 1 first words in the reset after a cut, 21 segments played after it
    PASS reach: 100 words of cut segments arrived after their resets
    PASS reach_real: 10 segments of packets had words after their resets, of 28 cut segments of packets
    PASS reach_back_to_back: 15 first words came in a reset right after a cut segment, 5 of them after a cut segment of a packet
    PASS reach_skid: 20 of 58 read-side resets met words in the skid buffer
    PASS reach_markers: 302 segments played with a frame start (50 of them AIS), 60 with a multiframe start
    PASS end: 256 free segments, 7022 of 7199 segments written whole played (6245 of them AIS), 0 more from before a reset, at 80.2 us
    fifo cut: 45 passed, 0 failed

The burst cases with a segment of a packet run longer (the simulated run ends at 80.2 us, of the
test's 200 us time-out), since after the first pulse the flows play long stretches of AIS before
a packet's segment comes. In the first nine burst cases the segment that starts the case was
again an AIS segment in every case. The test passed on the copy with the drop-counter patches
too (``fifo cut: 45 passed, 0 failed``).

The eight faults of the section Egress FIFO cut test fail the new version (from 5 passed, 40
failed to 33 passed, 12 failed), and six faults of the frame markers in scratch copies of the
RTL, each of which the version of commit 6ab81b1 passed with 35 of 35, fail it:

=====================================================================  ===================
fault                                                                  result
=====================================================================  ===================
the frame start shown one word late (``info_sof_word`` compared with   11 passed, 34 failed
``pending_index + 1``)
lane bit 0 of ``odu_sof_lane`` lost                                    11 passed, 34 failed
``odu_mfs`` lost for words that come out of the skid buffer            32 passed, 13 failed
``odu_sof`` lost for words that come out of the skid buffer            15 passed, 30 failed
the sideband entry written without its frame-start flag                10 passed, 35 failed
``odu_mfs`` shown on every word of a segment with a multiframe start   18 passed, 27 failed
=====================================================================  ===================

Their first errors, in the order of the table: ``played flow 9 real, ..., frame start 1 at word
3 lane 13, multiframe 0; next written flow 9 real, ..., frame start 1 at word 4 lane 13,
multiframe 0``, the same with ``lane 12``, ``... multiframe 0; next written ... multiframe 1``,
``odu_sof_lane or odu_mfs set without odu_sof at word 3``, ``played ... frame start 0 at word 0
lane 0 ...; next written ... frame start 1 at word 4 lane 13 ...`` and ``odu_sof_lane or odu_mfs
set without odu_sof at word 0``.

With the length loops set to 2 cycles (1.9 ns) in a scratch copy, 3 of the 13 cases fail
(``word_3``, ``word_7`` and ``word_8`` of the slow phase), with a segment played twice (``flow
5: packet 131 played after packet 131``) and words of an earlier segment played where a later
one was written, as in the section Egress FIFO cut test. The back-to-back reach line fails there
too, since no cut segment of a packet was followed by a first word in the reset at that length.

Egress faults that passed the FIFO cut test
-------------------------------------------

A probe planted thirteen more faults of the egress in scratch copies of the RTL and ran the
version of commit 86328ba on each. Seven passed it with 45 of 45: ``odu_valid`` not cut in the
first cycle of a read-side reset, the read side entering an ``rst_odu_n`` reset one ``clk_odu``
cycle late, the sideband entry holding only bits 3:0 of the flow (the flows were 5 and 9), a
cut counted twice when the write side's reset begins in a cycle without a word inside a
segment, the room rule without the open segment rounded up (the FIFO then takes 66 words),
the read side ignoring ``rst_pkt_n``, and the output markers without their reset. One more,
the sideband entry read again on every read issue, changes nothing at the pins, since the room
rule keeps an entry from being written again while its segment is read. The test missed them
because it never looked at the pins inside a reset, its two flows shared four of the six flow
bits, its pulses were timed for words in consecutive cycles, ``odu_ready`` was never low for
long, and it never pulses ``rst_pkt_n``.

The version of commit 935c0aa takes flows 21 and 42, which differ in every flow bit. No word
may be taken at the third rising edge of ``clk_odu`` after ``rst_odu_n`` falls or later while
it is low (the interface specification, section Resets, without the metastable cycle, which the
simulator never shows). Four gap cases let the pin fall in the cycle of a payload read refused
by a packet's write, so that the write side's reset begins two cycles later in the cycle
without a word that the retry leaves, with pulses of 3, 4, 5 and 22 cycles (22 cycles, 20.7 ns,
is the minimum length). Each case fails if its reset did not begin in such a cycle. With the
packets apart, refused reads come only after a reset has emptied the FIFO, so each gap case
first gives a 5-cycle pulse, repeated up to 20 times until a refused read follows. A stall case
holds ``odu_ready`` low ten times for 100 to 217 cycles, so that the FIFO fills with segments
of packets. It wants the FIFO to have held at least 56 words, and at every ``clk_pkt`` cycle,
once neither side has been in reset for 8 cycles, the write pointer may be at most 64 words
ahead of the read pointer. On commit 935c0aa in the working checkout::

    PASS gap_length_22: 2 cut (2 of packets), 0 of their words after the reset, 0 first words in the reset after a cut, 21 segments played after it
    PASS ready_low: the FIFO held up to 64 words, 149 segments played
    PASS reach: 157 words of cut segments arrived after their resets
    PASS reach_real: 15 segments of packets had words after their resets, of 40 cut segments of packets
    PASS reach_back_to_back: 16 first words came in a reset right after a cut segment, 5 of them after a cut segment of a packet
    PASS reach_skid: 15 of 67 read-side resets met words in the skid buffer
    PASS reach_markers: 367 segments played with a frame start (52 of them AIS), 80 with a multiframe start
    PASS end: 256 free segments, 7218 of 7394 segments written whole played (6266 of them AIS), 0 more from before a reset, at 84.2 us
    idle markers: FAIL, 471 of 1453 cycles with odu_valid low showed a marker, 406 of them out of any reset, first at 756.961 ns flow 21, sos 0, ais 0, sof 0, lane 0, mfs 0
    fifo cut: 50 passed, 0 failed

A second run gave the same result lines. Every fault of the two sections above and five of the
probe's fail the new version:

===================================================================  ====================
fault                                                                result
===================================================================  ====================
the eight faults of the section Egress FIFO cut test                 from 6 passed, 44
                                                                     failed to 37 passed,
                                                                     13 failed
the six frame-marker faults of the section above                     from 11 passed, 39
                                                                     failed to 33 passed,
                                                                     17 failed
``odu_valid`` not cut in the first cycle of a read-side reset        12 passed, 38 failed
the read side entering an ``rst_odu_n`` reset one cycle late         12 passed, 38 failed
the sideband entry holding only bits 3:0 of the flow                 5 passed, 45 failed
a cut counted twice when the reset begins in a cycle without a word  46 passed, 4 failed
the room rule without the open segment rounded up                    48 passed, 2 failed
the output markers without their reset                               50 passed, 0 failed
the read side ignoring ``rst_pkt_n``                                 50 passed, 0 failed
===================================================================  ====================

Their first errors, in the order of the table from the third row: ``odu_valid high at rising
edge 3 of clk_odu after rst_odu_n fell, and the word is taken`` for both of the first two,
``word 0 of a segment of flow 5 is not word 0 of its packet 100``, ``FAIL gap_length_22,
counter 14 moved 3 for 2 cut segments`` in all four gap cases, and ``the FIFO holds 65 words,
over its 64``. The overfilled FIFO showed no wrong word at the pins, only the occupancy check
caught it. The output markers without their reset pass the cut cases, since the markers are
judged only with ``odu_valid`` high there; their idle-marker line counts 1,453 of 1,453
cycles. The read side ignoring ``rst_pkt_n`` is outside the test, which never pulses that
pin; ``make bench-assert`` on the same copy failed its ``reset_alone`` run with ``odu_valid
high while the egress FIFO is in reset`` and passed the other eleven.

The probe also found the frozen RTL's markers set while ``odu_valid`` is low. The output
register keeps the last word's flow and markers after the word is taken, and in the first
cycle of a reset, while ``odu_valid`` is already cut. The interface specification, section
ODU words, asks for the markers low then. The test counts every ``clk_odu`` cycle with
``odu_valid`` low on its own line (above: 471 of 1,453, 406 of them outside any reset, the first
with flow 21 on the pins), which does not decide its cases, and ``make idle-markers`` judges
that line. It fails on the frozen RTL and stands in ``signoff/pending``. The fix,
``eco/odu_idle_markers.patch``, ANDs the six marker outputs with ``odu_valid``. ``make eco-rtl``
with it and the two drop-counter patches passed: ``counter race: 9 passed, 0 failed``,
``scheduler class: 4 passed, 0 failed``, ``fifo cut: 50 passed, 0 failed``, ``idle markers:
PASS, 0 of 1453 cycles with odu_valid low showed a marker``, the four-state reset check (12 of
12 for each of 8 seeds) and the twelve bench runs with assertions. The patch was not
synthesized or timed, and the sign-off command's checks were not run on it.

With the length loops set to 2 cycles (1.9 ns) in a scratch copy of this version, 4 of its 13
short-pulse cases fail (``word_3``, ``word_7`` and ``word_8`` of the slow phase and
``burst_packet_word_6``), with a packet played after a later one of its flow (``flow 21:
packet 131 played after packet 132``) and the write pointer 123 words ahead of the read
pointer, which the occupancy check reports as ``the FIFO holds 123 words, over its 64``.
