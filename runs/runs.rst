Runs
====

One row per run that decided something. Slack is the worst at the slow corner (SS) in the
functional mode unless a column says otherwise; hold is the worst over every mode and corner
timed. "ideal" marks slack with ideal clocks before the clock tree. Figures from the sign-off
command are marked (s); the others come from the flow's own stage reports.

================== ======= ================ ======= ===== ======== ======== ===== ============ ============ ===============================
run                RTL     stage reached    WNS ps  TNS   hold ps  overflow DRC   cells        area um2     record
================== ======= ================ ======= ===== ======== ======== ===== ============ ============ ===============================
trial 64 flows     125aa70 global route     +17     0     +12      0        --    63,558       not recorded Trial sizing
trial 48 flows     125aa70 global route     +14     0     --       0        --    52,455       not recorded Trial sizing
first full pass    e3e39c7 GDS, sign-off    +57 (s) 0 (s) +4 (s)   0        0 (s) 52,013 (s)   7,349 (s)    First full pass
final layout       e3e39c7 GDS, PASS        +34 (s) 0 (s) +1.7 (s) 0        0 (s) 49,570 (s)   7,215 (s)    Sign-off of the first full pass
flow_r2            e3e39c7 GDS, timing      +82 (s) 0 (s) -2.3 (s) 0        0     49,797       not recorded Closure on the full lock
flow_r3            e3e39c7 GDS, timing      +43 (s) 0 (s) +2.8 (s) 0        0     49,770       not recorded Closure on the full lock
flow_r5            e3e39c7 GDS, timing      +41 (s) 0 (s) -2.0 (s) 0        0     49,652       not recorded Closure on the full lock
release            e3e39c7 GDS, PASS        +41 (s) 0 (s) +6.6 (s) 0        0 (s) 50,882 (s)   7,316 (s)    Release 1.0
release 1.1        e3e39c7 GDS, PASS        +41 (s) 0 (s) +6.6 (s) 0        0 (s) 50,882 (s)   7,316 (s)    Release 1.1
release ed91054    e3e39c7 GDS, FAIL        +41 (s) 0 (s) +6.6 (s) 0        0 (s) 50,882 (s)   7,316 (s)    Own checks after release 1.1
release 8d29c5f    e3e39c7 GDS, PASS        +41 (s) 0 (s) +6.6 (s) 0        0 (s) 50,882 (s)   7,316 (s)    Own checks after release 1.1
release b01f66e    e3e39c7 GDS, PASS        +41 (s) 0 (s) +6.6 (s) 0        0 (s) 50,882 (s)   7,316 (s)    Own checks after release 1.1
release 2c855a8    e3e39c7 GDS, PASS        +41 (s) 0 (s) +6.6 (s) 0        0 (s) 50,882 (s)   7,316 (s)    Own checks after release 1.1
release e1454cb    e3e39c7 GDS, PASS        +41 (s) 0 (s) +6.6 (s) 0        0 (s) 50,882 (s)   7,316 (s)    Own checks after release 1.1
release 79290c9    e3e39c7 GDS, PASS        +41 (s) 0 (s) +6.6 (s) 0        0 (s) 50,882 (s)   7,316 (s)    Own checks after release 1.1
release a561374    e3e39c7 GDS, PASS        +41 (s) 0 (s) +6.6 (s) 0        0 (s) 50,882 (s)   7,316 (s)    Own checks after release 1.1
release 3de8489    e3e39c7 GDS, PASS        +41 (s) 0 (s) +6.6 (s) 0        0 (s) 50,882 (s)   7,316 (s)    Own checks after release 1.1
release 0537d33    e3e39c7 GDS, PASS        +41 (s) 0 (s) +6.6 (s) 0        0 (s) 50,882 (s)   7,316 (s)    Own checks after release 1.1
release 537d517    e3e39c7 GDS, PASS        +41 (s) 0 (s) +6.6 (s) 0        0 (s) 50,882 (s)   7,316 (s)    Own checks after release 1.1
release 619facd    e3e39c7 GDS, PASS        +41 (s) 0 (s) +6.6 (s) 0        0 (s) 50,882 (s)   7,316 (s)    Own checks after release 1.1
release 3daeabb    e3e39c7 GDS, PASS        +41 (s) 0 (s) +6.6 (s) 0        0 (s) 50,882 (s)   7,316 (s)    Own checks after release 1.1
release 953b187    e3e39c7 GDS, PASS        +41 (s) 0 (s) +6.6 (s) 0        0 (s) 50,882 (s)   7,316 (s)    Own checks after release 1.1
release 9aefa98    e3e39c7 GDS, PASS        +41 (s) 0 (s) +6.6 (s) 0        0 (s) 50,882 (s)   7,316 (s)    Own checks after release 1.1
counter patch      patched synthesis        --      --    --       --       --    39,356 (syn) not recorded Drop-counter RTL patch
patched RTL checks patched RTL checks, PASS --      --    --       --       --    --           --           Drop-counter RTL patch
eleven patches     patched synthesis        --      --    --       --       --    38,973 (syn) not recorded Own checks after release 1.1
ECO 1 842e069      ECO 1   GDS, PASS        +36 (s) 0 (s) +10 (s)  0        0 (s) 49,769 (s)   7,258 (s)    Own checks after release 1.1
release ad2ce9e    e3e39c7 GDS, PASS        +41 (s) 0 (s) +6.6 (s) 0        0 (s) 50,882 (s)   7,316 (s)    Own checks after release 1.1
ECO 1 ad2ce9e      ECO 1   GDS, PASS        +36 (s) 0 (s) +10 (s)  0        0 (s) 49,769 (s)   7,258 (s)    Own checks after release 1.1
release fc4d70e    e3e39c7 GDS, PASS        +41 (s) 0 (s) +6.6 (s) 0        0 (s) 50,882 (s)   7,316 (s)    Own checks after release 1.1
ECO 1 fc4d70e      ECO 1   GDS, PASS        +36 (s) 0 (s) +10 (s)  0        0 (s) 49,769 (s)   7,258 (s)    Own checks after release 1.1
release aa018c4    e3e39c7 GDS, PASS        +41 (s) 0 (s) +6.6 (s) 0        0 (s) 50,882 (s)   7,316 (s)    Own checks after release 1.1
ECO 1 aa018c4      ECO 1   GDS, PASS        +36 (s) 0 (s) +10 (s)  0        0 (s) 49,769 (s)   7,258 (s)    Own checks after release 1.1
ECO 2 673fddf      ECO 2   GDS, PASS        +34 (s) 0 (s) +5.9 (s) 0        0 (s) 49,469 (s)   7,227 (s)    ECO 2
release 5ec4adf    e3e39c7 GDS, PASS        +41 (s) 0 (s) +6.6 (s) 0        0 (s) 50,882 (s)   7,316 (s)    ECO 2
ECO 2 5ec4adf      ECO 2   GDS, PASS        +34 (s) 0 (s) +5.9 (s) 0        0 (s) 49,469 (s)   7,227 (s)    ECO 2
================== ======= ================ ======= ===== ======== ======== ===== ============ ============ ===============================

The release runs of commits ed91054, 8d29c5f, b01f66e, 2c855a8, e1454cb and 79290c9 rebuilt
the layout of release 1.1 in fresh clones. The first failed only on a planted fault's command.

Cell counts are placed standard cells, but for the two patched synthesis rows, which give the
synthesized cells of the frozen RTL with ``eco/counter_drops.patch`` applied to a copy, and
with all eleven RTL and bench patches (``make eco-synth``, against 38,732 for the frozen RTL). Area
is the standard-cell area, and "not recorded" marks a run whose record does not give it. The
core utilization was 56.6% on the first full pass and 56.3% on the final layout (s). The final
layout's row comes from the sign-off run of commit 6617b60. The last row is ``signoff run
--only lock,design,bench,coverage,mutants`` on a scratch clone of commit 62bc2ce with the RTL
and bench patches applied, which passed all five checks with no netlist or layout.

The rows from ``flow_r2`` on are layouts of the flow changes recorded in Closure on the full
lock, all from the frozen RTL. Their slack and hold come from ``signoff run --only
slack,electrical``, their DRC count from the detailed router, and their cell count from the
flow's own report after the ECO stage. Global routing left 16 to 22 gcell edges over the 10%
of each layer that it keeps back, each with free tracks, so no edge overflowed its real
capacity. The release row comes from the whole sign-off run of commit a2a2bba with ``--record``,
and the release 1.1 row from that of commit beffabc, on the same layout.

The ECO 1 row is ``make signoff-eco1 SIGNOFF_ARGS=--record`` on commit 842e069, whose RTL is the
frozen RTL with the eleven patches that ``eco/`` held then; its figures are ``minehead_iwf_eco1`` in
``runs/signoff.csv``.

The ECO 2 row is ``make signoff-eco2 SIGNOFF_ARGS=--record`` on commit 673fddf, whose RTL is the
frozen RTL with ECO 1's eleven patches and three more; its figures are ``minehead_iwf_eco2`` in
``runs/signoff.csv``.
