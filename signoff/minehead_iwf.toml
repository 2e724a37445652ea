include = "signoff/minehead_iwf.limits.toml"
design = "design.json"

# The layout flow's results; another build folder with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Shift mode names each tree's copy of scan_clk, to cut the paths between trees; they are held as scan_clk.
[[timing.clock]]
name = ["scan_clk_pkt", "scan_clk_odu", "scan_clk_apb"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.1]

# Scan ports in functional mode keep the north edge's budget, as the APB ports do.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# SRAMs of the kit; two of them need models of our own
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# Scan chains are stitched after the first placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_egress.u_write.write_gray*", "u_egress.u_read.read_gray*"]
reason = "FIFO pointers cross as Gray codes through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.bus_request", "u_registers.bus_acknowledge"]
reason = "APB request and acknowledge, four-phase"

[[crossing]]
scheme = "qualified"
from = ["u_apb.bus_address*", "u_apb.bus_write", "u_apb.bus_write_data*", "u_registers.bus_read_data*", "u_registers.bus_error"]
reason = "the bridge holds the address, direction and write data from the request to the acknowledge, but its reset clears them with the request while the register file may still copy them, a departure listed in signoff/pending (held_fields) that ECO 2 mends; the register file's response has no reset and is held from the acknowledge until the next request"

[[crossing]]
scheme = "qualified"
from = ["u_egress.u_write.sideband*"]
reason = "a sideband entry is written before the write pointer that covers its segment crosses"

[[crossing]]
scheme = "reset"
from = ["rst_pkt_n", "rst_odu_n", "presetn"]
modes = ["func"]
reason = "each reset pin is asynchronous to every clock, and both its assertion and its release pass through a plain two-flop synchronizer, without asynchronous clear, in every domain that it reaches (the specification, section Resets)"

[[crossing]]
scheme = "other"
from = ["rst_pkt_n", "rst_odu_n", "presetn"]
modes = ["shift"]
reason = "in shift mode the reset synchronizers run on the scan clock and hold no functional state"

# APB inputs that no register reads
[[allow]]
what = "unread_input"
names = ["apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]"]
reason = "no register has a field in write-data bits 23:20 or 30:28 (the interface specification, section Registers)"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the bridge takes each access in its setup phase and ends it with apb_pready, which the master samples in the access phase, so the slave needs no penable"

# Faults of the project's own checks. Each build writes a damaged copy under build/faults/ and marks it
# with the checkout it was planted in (tests/cases/planted). The command checks that copy where the mark
# names its own checkout, else the flow's own file, so the clean run passes even where a trial left a
# damaged copy in the build folder that the sign-off command copies.

[[fault]]
name = "hold_chain"
build = "python3 tests/cases/hold_chain.py && python3 tests/cases/planted mark hold_chain"
command = "def=build/flow/6_final.def; if python3 tests/cases/planted check hold_chain; then def=build/faults/hold_chain/6_final.def; fi; REPORT_MODES=func scripts/hold_report $def build/flow/6_final.spef"
says = "hold_report: hold-repair cells take"
needs = ["build/flow/6_final.def", "build/flow/6_final.spef"]
release = true

[[fault]]
name = "clock_early_tap"
build = "python3 tests/cases/clock_early_tap.py && python3 tests/cases/planted mark clock_early_tap"
command = "def=build/flow/6_final.def; if python3 tests/cases/planted check clock_early_tap; then def=build/faults/clock_early_tap/6_final.def; fi; REPORT_MODES=func scripts/clock_report $def build/flow/6_final.spef"
says = "clock_report: clk_pkt skew"
needs = ["build/flow/6_final.def", "build/flow/6_final.spef"]
release = true

[[fault]]
name = "slvt_swap"
build = "python3 tests/cases/slvt_swap.py && python3 tests/cases/planted mark slvt_swap"
command = "def=build/flow/6_final.def; if python3 tests/cases/planted check slvt_swap; then def=build/faults/slvt_swap/6_final.def; fi; python3 scripts/cell_report build/flow/2_1_floorplan.def $def"
says = "FAIL  slvt_share"
needs = ["build/flow/2_1_floorplan.def", "build/flow/6_final.def"]

[[fault]]
name = "core_cut"
build = "python3 tests/cases/core_cut.py && python3 tests/cases/planted mark core_cut"
command = "def=build/flow/2_1_floorplan.def; if python3 tests/cases/planted check core_cut; then def=build/faults/core_cut/2_1_floorplan.def; fi; python3 scripts/cell_report $def build/flow/6_final.def"
says = "FAIL  start_utilization"
needs = ["build/flow/2_1_floorplan.def", "build/flow/6_final.def"]

[[fault]]
name = "macro_turned"
build = "python3 tests/cases/macro_turned.py && python3 tests/cases/planted mark macro_turned"
command = "def=build/flow/3_3_place.def; if python3 tests/cases/planted check macro_turned; then def=build/faults/macro_turned/3_3_place.def; fi; python3 scripts/check_floorplan $def"
says = "FAIL  macro orientation"
needs = ["build/flow/3_3_place.def"]

[[fault]]
name = "scan_cut"
build = "python3 tests/cases/scan_cut.py && python3 tests/cases/planted mark scan_cut"
command = "netlist=build/flow/6_final.v; if python3 tests/cases/planted check scan_cut; then netlist=build/faults/scan_cut/6_final.v; fi; make -f tools/sim.mk scan-shift SCAN_NETLIST=$netlist SCAN_DIR=build/faults/scan_cut/sim SCAN_RECORD=build/flow/3_1_scan.log"
says = "scan shift: 15 passed, 1 failed"
needs = ["build/flow/6_final.v"]

[[fault]]
name = "reset_dropped"
build = "tclsh tests/cases/reset_dropped.tcl && python3 tests/cases/planted mark reset_dropped"
command = "rtl=rtl; if python3 tests/cases/planted check reset_dropped; then rtl=build/faults/reset_dropped/rtl; fi; make -f tools/sim.mk xcheck XCHECK_RTL_DIR=$rtl XCHECK_DIR=build/faults/reset_dropped/sim"
says = "odu_valid is x"

[[fault]]
name = "def_cut"
build = "python3 tests/cases/def_cut.py && python3 tests/cases/planted mark def_cut"
command = "def=build/flow/6_final.def; if python3 tests/cases/planted check def_cut; then def=build/faults/def_cut/6_final.def; fi; mkdir -p build/faults/def_cut && scripts/worst_paths $def build/flow/6_final.spef build/faults/def_cut/worst_paths.rst"
says = "FAIL  worst_paths: the func setup at SS session failed"
needs = ["build/flow/6_final.def", "build/flow/6_final.spef"]
release = true

[[fault]]
name = "scheduler_class3"
patch = "tests/cases/scheduler_class3.patch"
command = "make -f tools/sim.mk scheduler-class SCHEDULER_DIR=build/faults/scheduler_class3/sim"
says = "scheduler class: 0 passed, 4 failed"

[[fault]]
name = "model_timing"
build = "python3 tests/cases/model_timing.py && python3 tests/cases/planted mark model_timing"
command = "dir=build/handoff; if python3 tests/cases/planted check model_timing; then dir=build/faults/model_timing/handoff; fi; make handoff-check HANDOFF_DIR=$dir"
says = "check: FAIL timing SS: input apb_psel from pclk"
needs = ["build/flow/6_final.def", "build/handoff/minehead_iwf.v", "build/handoff/minehead_iwf.gds", "build/handoff/minehead_iwf.spef"]

[[fault]]
name = "sdc_unmatched"
build = "python3 tests/cases/sdc_unmatched.py && python3 tests/cases/planted mark sdc_unmatched"
command = "sdc=constraints/func.sdc; if python3 tests/cases/planted check sdc_unmatched; then sdc=build/faults/sdc_unmatched/func.sdc; fi; mkdir -p build/faults/sdc_unmatched && make check-stage CHECK_SDC=$sdc CHECK_LOG=build/faults/sdc_unmatched/check_stage.log"
says = "port 'pkt_tuser' not found"
needs = ["build/flow/3_2_global_place.def"]

[[fault]]
name = "route_short"
build = "python3 tests/cases/route_short.py && python3 tests/cases/planted mark route_short"
command = "if python3 tests/cases/planted check route_short; then dir=build/faults/route_short; else dir=build/faults/route_short_clean; mkdir -p $dir && cp build/flow/5_3_eco.def $dir/; fi; make finish-stage FLOW_DIR=$dir"
says = "finish: routing rule violations"
needs = ["build/flow/5_3_eco.def"]

[[fault]]
name = "clock_pin_cut"
build = "python3 tests/cases/clock_pin_cut.py && python3 tests/cases/planted mark clock_pin_cut"
command = "dir=build/flow; if python3 tests/cases/planted check clock_pin_cut; then dir=build/faults/clock_pin_cut; fi; mkdir -p build/faults && make check-stage FLOW_DIR=$dir CHECK_LOG=build/faults/clock_pin_cut.log"
says = "unconstrained endpoints"
needs = ["build/flow/3_2_global_place.def"]

[[fault]]
name = "supply_cut"
build = "python3 tests/cases/supply_cut.py && python3 tests/cases/planted mark supply_cut"
command = "dir=build/flow; if python3 tests/cases/planted check supply_cut; then dir=build/faults/supply_cut; fi; mkdir -p build/faults && make check-stage FLOW_DIR=$dir CHECK_LOG=build/faults/supply_cut.log"
says = "supply pins unconnected"
needs = ["build/flow/3_2_global_place.def"]

# Faults of the directed tests and the bench's own checks, each a patch of the RTL or the bench

[[fault]]
name = "reset_one_stage"
patch = "tests/cases/reset_one_stage.patch"
command = "make -f tools/sim.mk port-rules PORT_RULES_DIR=build/faults/reset_one_stage/sim"
says = "FAIL pkt_tready after rst_pkt_n falls"

[[fault]]
name = "pointer_on_hold"
patch = "tests/cases/pointer_on_hold.patch"
command = "make -f tools/sim.mk sequence-rules SEQUENCE_RULES_DIR=build/faults/pointer_on_hold/sim"
says = "sequence rules: 42 passed, 1 failed"

[[fault]]
name = "recheck_unstarted"
patch = "tests/cases/recheck_unstarted.patch"
command = "make -f tools/sim.mk collisions COLLISIONS_DIR=build/faults/recheck_unstarted/sim"
says = "collisions: 191 passed, 2 failed"

[[fault]]
name = "top_class_started"
patch = "tests/cases/top_class_started.patch"
command = "make -f tools/sim.mk playout-rules PLAYOUT_RULES_DIR=build/faults/top_class_started/sim"
says = "FAIL a flow of depth 1 served beside a span-15 flow"

[[fault]]
name = "config_alias"
patch = "tests/cases/config_alias.patch"
command = "make -f tools/sim.mk register-rules REGISTER_RULES_DIR=build/faults/config_alias/sim"
says = "register rules: 44 passed, 5 failed"

[[fault]]
name = "realign_unaligned"
patch = "tests/cases/realign_unaligned.patch"
command = "make -f tools/sim.mk fifo-cut FIFO_CUT_DIR=build/faults/realign_unaligned/sim"
says = "fifo cut: 49 passed, 1 failed"

[[fault]]
name = "spilled_mfas"
patch = "tests/cases/spilled_mfas.patch"
command = "make bench-more BENCH_MORE_DIR=build/faults/spilled_mfas/bench_more"
says = "AIS content differs"

[[fault]]
name = "free_count_rollback"
patch = "tests/cases/free_count_rollback.patch"
command = "make -f tools/sim.mk bench-assert BENCH_DIR=build/faults/free_count_rollback/sim"
says = "count_matches_map"

[[fault]]
name = "errors_uncounted"
patch = "tests/cases/errors_uncounted.patch"
command = "make -f tools/sim.mk bench-faults BENCH_FAULT_DIR=build/faults/errors_uncounted/sim"
says = "passed the bench"

[[fault]]
name = "room_stopped"
patch = "tests/cases/room_stopped.patch"
command = "make bench-more BENCH_MORE_DIR=build/faults/room_stopped/bench_more"
says = "the block did not drain within"

[[fault]]
name = "pending_kept"
patch = "tests/cases/pending_kept.patch"
command = "make bench-more BENCH_MORE_DIR=build/faults/pending_kept/bench_more"
says = "AIS segments at the run's end that no real segment placed"

[[fault]]
name = "ais_after_reset"
patch = "tests/cases/ais_after_reset.patch"
command = "make bench-more BENCH_MORE_DIR=build/faults/ais_after_reset/bench_more"
says = "real segment matches no packet sent to the flow"

[[fault]]
name = "remote_resync"
patch = "tests/cases/remote_resync.patch"
command = "make bench-more BENCH_MORE_DIR=build/faults/remote_resync/bench_more"
says = "counter 11 is 0, expected 1"

[[fault]]
name = "malformed_duplicate"
patch = "tests/cases/malformed_duplicate.patch"
command = "make bench-more BENCH_MORE_DIR=build/faults/malformed_duplicate/bench_more"
says = "counters 1 to 8 sum to 17, counter 0 is 16"

[[fault]]
name = "duplicate_misorder"
patch = "tests/cases/duplicate_misorder.patch"
command = "make bench-more BENCH_MORE_DIR=build/faults/duplicate_misorder/bench_more"
says = "counter 9 is 1, expected 0"

[[fault]]
name = "late_counted_ahead"
patch = "tests/cases/late_counted_ahead.patch"
command = "make bench-more BENCH_MORE_DIR=build/faults/late_counted_ahead/bench_more"
says = "counters 1 to 8 sum to 1402, counter 0 is 1389"

[[fault]]
name = "playout_wait_pending"
patch = "tests/cases/playout_wait_pending.patch"
command = "make playout-wait PLAYOUT_WAIT_DIR=build/faults/playout_wait_pending/proof PLAYOUT_WAIT_TASKS=bound"
says = "failed assertion playout_wait_props.bounded_wait"

# Hand-off views: the committed abstract and timing models equal the ones that make handoff rebuilds
[[rebuilt]]
committed = "views/minehead_iwf.lef"
built = "build/handoff/minehead_iwf.lef"

[[rebuilt]]
committed = "views/minehead_iwf_*.lib"
built = "build/handoff/minehead_iwf_*.lib"
