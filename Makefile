# minehead-iwf: synthesis, layout to GDS, and sign-off

FLOW_DIR ?= build/flow
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
SIGNOFF_CONFIG := signoff/minehead_iwf.toml

# Sources in the order that design.json gives, else the package first
ifneq ($(wildcard design.json),)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES ?= rtl/minehead_pkg.sv $(filter-out rtl/minehead_pkg.sv,$(wildcard rtl/*.sv))
endif
RTL_PARAMETERS ?=
SYNTH_VT ?= L

include tools/tools.mk
include tools/sim.mk
include model/model.mk

.DEFAULT_GOAL := all

.PHONY: ci signoff own-checks all synth floorplan pins power scan global_place place cts global_route route eco finish gds spef ci-place early check-floorplan \
        equivalence image clean-flow

all: gds

synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/2_1_floorplan.def
pins: $(FLOW_DIR)/2_2_pins.def
power: $(FLOW_DIR)/2_3_power.def
scan: $(FLOW_DIR)/3_1_scan.def
global_place: $(FLOW_DIR)/3_2_global_place.def
place: $(FLOW_DIR)/3_3_place.def
cts: $(FLOW_DIR)/4_1_cts.def
global_route: $(FLOW_DIR)/5_1_global_route.def
route: $(FLOW_DIR)/5_2_route.def
eco: $(FLOW_DIR)/5_3_eco.def
finish: $(FLOW_DIR)/6_final.def
gds: $(FLOW_DIR)/6_final.gds
spef: $(FLOW_DIR)/6_final.spef

# Stages follow the content of their inputs, not their dates. Each stage's stamp holds its settings and
# a hash of its scripts, the constraints and the last stage's result, and is rewritten only when these
# change, so a fresh checkout beside a kept build folder reruns only what changed.
STAMP_DIR := $(FLOW_DIR)/stamps
STAGE_COMMON := flow/load.tcl $(SDC_FUNC) tools/tools.mk $(wildcard tools/hooks/*.tcl)
SETTINGS = threads=$(THREADS) vt=$(SYNTH_VT) parameters=$(RTL_PARAMETERS)

# Slack in ps that the ECO stage holds every corner to
ECO_SETUP_TARGET ?= 0
ECO_HOLD_TARGET ?= 5

.PHONY: FORCE
FORCE:

# $(1) stage, $(2) its input files, $(3) settings of that stage alone
define stage_stamp
$(STAMP_DIR)/$(1): $(2) FORCE
	@mkdir -p $(STAMP_DIR)
	@{ echo '$(strip $(SETTINGS) $(3))'; sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call stage_stamp,synth,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk))
$(eval $(call stage_stamp,floorplan,$(FLOW_DIR)/synth.v $(STAGE_COMMON) flow/floorplan.tcl flow/macros.tcl flow/scan_swap.tcl))
$(eval $(call stage_stamp,pins,$(FLOW_DIR)/2_1_floorplan.def $(STAGE_COMMON) flow/pins.tcl))
$(eval $(call stage_stamp,power,$(FLOW_DIR)/2_2_pins.def $(STAGE_COMMON) flow/power.tcl))
$(eval $(call stage_stamp,scan,$(FLOW_DIR)/2_3_power.def $(STAGE_COMMON) flow/scan_place.tcl flow/scan_stitch.tcl))
$(eval $(call stage_stamp,global_place,$(FLOW_DIR)/3_1_scan.def $(STAGE_COMMON) flow/global_place.tcl))
$(eval $(call stage_stamp,place,$(FLOW_DIR)/3_2_global_place.def $(STAGE_COMMON) flow/detail_place.tcl flow/report_timing.tcl))
$(eval $(call stage_stamp,cts,$(FLOW_DIR)/3_3_place.def $(STAGE_COMMON) flow/clock_tree.tcl flow/clock_nets.tcl flow/report_timing.tcl))
$(eval $(call stage_stamp,global_route,$(FLOW_DIR)/4_1_cts.def $(STAGE_COMMON) flow/global_route.tcl flow/clock_nets.tcl flow/report_timing.tcl))
$(eval $(call stage_stamp,route,$(FLOW_DIR)/5_1_global_route.def $(STAGE_COMMON) flow/detail_route.tcl flow/clock_nets.tcl flow/report_timing.tcl))
$(eval $(call stage_stamp,eco,$(FLOW_DIR)/5_2_route.def $(FLOW_DIR)/5_2_route.spef $(STAGE_COMMON) $(SDC_SHIFT) flow/eco.tcl flow/eco_judge.tcl flow/clock_nets.tcl flow/report_timing.tcl,eco_setup=$(ECO_SETUP_TARGET) eco_hold=$(ECO_HOLD_TARGET)))
$(eval $(call stage_stamp,finish,$(FLOW_DIR)/5_3_eco.def $(STAGE_COMMON) flow/finish.tcl))
$(eval $(call stage_stamp,gds,$(FLOW_DIR)/6_final.def flow/stream.py))
$(eval $(call stage_stamp,spef,$(FLOW_DIR)/6_final.def flow/extract.tcl))
$(eval $(call stage_stamp,placed_netlist,$(FLOW_DIR)/3_2_global_place.def flow/write_netlist.tcl))

$(FLOW_DIR)/synth.v: $(STAMP_DIR)/synth
	mkdir -p $(FLOW_DIR)
	$(call synthesize,$@,$(FLOW_DIR)/1_synth.log)

$(FLOW_DIR)/2_1_floorplan.def: $(STAMP_DIR)/floorplan
	$(call route_stage,flow/floorplan.tcl,netlist,$(FLOW_DIR)/2_1_floorplan.log)

$(FLOW_DIR)/2_2_pins.def: $(STAMP_DIR)/pins
	$(call route_stage,flow/pins.tcl,2_1_floorplan.def,$(FLOW_DIR)/2_2_pins.log)

$(FLOW_DIR)/2_3_power.def: $(STAMP_DIR)/power
	$(call route_stage,flow/power.tcl,2_2_pins.def,$(FLOW_DIR)/2_3_power.log)

$(FLOW_DIR)/3_1_scan.def: $(STAMP_DIR)/scan
	$(call route_stage,flow/scan_place.tcl,2_3_power.def,$(FLOW_DIR)/3_1_scan.log)

$(FLOW_DIR)/3_2_global_place.def: $(STAMP_DIR)/global_place
	$(call route_stage,flow/global_place.tcl,3_1_scan.def,$(FLOW_DIR)/3_2_global_place.log)

$(FLOW_DIR)/3_3_place.def: $(STAMP_DIR)/place
	$(call route_stage,flow/detail_place.tcl,3_2_global_place.def,$(FLOW_DIR)/3_3_place.log)

# Trees and repair at the slow and fast corners
$(FLOW_DIR)/4_1_cts.def: $(STAMP_DIR)/cts
	CORNERS="slow fast" $(call route_stage,flow/clock_tree.tcl,3_3_place.def,$(FLOW_DIR)/4_1_cts.log)

$(FLOW_DIR)/5_1_global_route.def: $(STAMP_DIR)/global_route
	CORNERS="slow fast" CLOCK_TREE_BUILT=1 $(call route_stage,flow/global_route.tcl,4_1_cts.def,$(FLOW_DIR)/5_1_global_route.log)

$(FLOW_DIR)/5_2_route.def: $(STAMP_DIR)/route
	CORNERS="slow fast" CLOCK_TREE_BUILT=1 $(call route_stage,flow/detail_route.tcl,5_1_global_route.def,$(FLOW_DIR)/5_2_route.log)

# ECO on the routed database, ahead of fill. Each corner of each mode is judged in a session of its own,
# before the repair to decide it and after it to accept the result. A result that misses a target is
# repaired again from the routed database with the shortfall added to the margins, in up to three
# rounds; a layout that still misses is removed. The repair itself reads the functional constraints,
# whose open scan_en covers the scan paths too. The shift mode is judged in OpenROAD, since the router's
# own timer adds a clock-gating check at each root clock mux in that mode, which sign-off doesn't make.
ECO_CORNERS := slow typical fast
ECO_JUDGED = $(foreach corner,$(ECO_CORNERS),$(abspath $(FLOW_DIR))/5_3_eco_$(1)_$(corner).txt \
  $(abspath $(FLOW_DIR))/5_3_eco_$(1)_shift_$(corner).txt)

# A session that fails sets the layout aside, as a shortfall does, so that a rerun never takes it as judged
ECO_STOP = { test ! -f $@ || mv $@ $@.failed; exit 1; }

# $(1) before or after, $(2) DEF, $(3) SPEF
define eco_judge
	for corner in $(ECO_CORNERS); do \
	  CORNERS=$$corner CLOCK_TREE_BUILT=1 JUDGE_SPEF=$(3) JUDGE_OUT=$(abspath $(FLOW_DIR))/5_3_eco_$(1)_$$corner.txt \
	    $(call route_stage,flow/eco_judge.tcl,$(2),$(FLOW_DIR)/5_3_eco_$(1)_$$corner.log) || $(ECO_STOP); \
	  grep '^judge:' $(FLOW_DIR)/5_3_eco_$(1)_$$corner.log; \
	  CORNERS=$$corner CLOCK_TREE_BUILT=1 JUDGE_SPEF=$(3) JUDGE_MODE=shift \
	    JUDGE_OUT=$(abspath $(FLOW_DIR))/5_3_eco_$(1)_shift_$$corner.txt FLOW_DIR=$(abspath flow) \
	    RESULTS_DIR=$(abspath $(FLOW_DIR)) THREADS=$(THREADS) STAGE_INPUT=$(2) SDC_FILE=$(abspath $(SDC_SHIFT)) \
	    openroad -no_splash -threads 1 -exit flow/eco_judge.tcl > $(FLOW_DIR)/5_3_eco_$(1)_shift_$$corner.log 2>&1 || $(ECO_STOP); \
	  grep '^judge:' $(FLOW_DIR)/5_3_eco_$(1)_shift_$$corner.log; \
	done
endef

# Shortfall of the judged corners against the targets, as "setup hold" in ps
ECO_SHORTFALL = cat $(call ECO_JUDGED,after) | awk 'NF != 3 { exit 1 } \
  { setup = max(setup, $(ECO_SETUP_TARGET) - $$2); hold = max(hold, $(ECO_HOLD_TARGET) - $$3); count++ } \
  function max(a, b) { return a > b ? a : b } END { if (count != $(words $(call ECO_JUDGED,after))) exit 1; printf "%.1f %.1f\n", setup, hold }'

$(FLOW_DIR)/5_3_eco.def: $(STAMP_DIR)/eco
	rm -f $@ $(call ECO_JUDGED,before) $(call ECO_JUDGED,after)
	$(call eco_judge,before,5_2_route.def,5_2_route.spef)
	setup_extra=0; hold_extra=0; \
	for round in 1 2 3; do \
	  JUDGE_FILES="$(call ECO_JUDGED,before)" ECO_SETUP_TARGET=$(ECO_SETUP_TARGET) ECO_HOLD_TARGET=$(ECO_HOLD_TARGET) \
	    ECO_SETUP_EXTRA=$$setup_extra ECO_HOLD_EXTRA=$$hold_extra CORNERS="slow fast" CLOCK_TREE_BUILT=1 \
	    $(call route_stage,flow/eco.tcl,5_2_route.def,$(FLOW_DIR)/5_3_eco.log) || $(ECO_STOP); \
	  $(call eco_judge,after,5_3_eco.def,5_3_eco.spef); \
	  shortfall=$$($(ECO_SHORTFALL)) || { echo "eco: the judged figures are unreadable"; $(ECO_STOP); }; \
	  echo "eco: round $$round with extra margins $$setup_extra and $$hold_extra ps, shortfall $$shortfall ps"; \
	  test "$$shortfall" = "0.0 0.0" && exit 0; \
	  setup_extra=$$(echo "$$setup_extra $$shortfall" | awk '{ print $$1 + $$2 }'); \
	  hold_extra=$$(echo "$$hold_extra $$shortfall" | awk '{ print $$1 + $$3 }'); \
	done; \
	echo "eco: the targets are still missed after three rounds"; mv $@ $@.failed; exit 1

$(FLOW_DIR)/6_final.def: $(STAMP_DIR)/finish
	CLOCK_TREE_BUILT=1 $(call route_stage,flow/finish.tcl,5_3_eco.def,$(FLOW_DIR)/6_final.log)

# The final stage's script alone, on the 5_3_eco.def in FLOW_DIR, without the stages before it
.PHONY: finish-stage
finish-stage:
	@test -f $(FLOW_DIR)/5_3_eco.def || { echo "finish-stage: no $(FLOW_DIR)/5_3_eco.def"; exit 1; }
	CLOCK_TREE_BUILT=1 $(call route_stage,flow/finish.tcl,5_3_eco.def,$(FLOW_DIR)/6_final.log) \
	  || { grep -E "^(Error|\[ERROR)" $(FLOW_DIR)/6_final.log; exit 1; }

$(FLOW_DIR)/6_final.v: $(FLOW_DIR)/6_final.def ;
$(FLOW_DIR)/5_2_route.spef: $(FLOW_DIR)/5_2_route.def ;

# The kit ships no layout of its SRAMs, so their cells stay empty in the GDS.
STREAM_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram7_256x256 fakeram7_256x32 fakeram7_64x256 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
STREAM_GDS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_DIR)/6_final.gds: $(STAMP_DIR)/gds
	klayout -zz -rd def=$(FLOW_DIR)/6_final.def -rd out=$@ -rd lyt=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  -rd lefs="$(STREAM_LEFS)" -rd gds="$(STREAM_GDS)" -rd empty='fake(ram|regfile).*' \
	  -r flow/stream.py > $(FLOW_DIR)/6_final_gds.log 2>&1

$(FLOW_DIR)/6_final.spef: $(STAMP_DIR)/spef
	RESULTS_DIR=$(abspath $(FLOW_DIR)) openroad -no_splash -threads 1 -exit flow/extract.tcl > $(FLOW_DIR)/6_final_spef.log 2>&1

# CI: the flow through global placement, held to its constraints, macros and supplies, and to the
# floorplan and scan targets
ci-place: $(FLOW_DIR)/3_2_global_place.def
	$(MAKE) check-stage
	python3 scripts/check_floorplan $(FLOW_DIR)/3_2_global_place.def

# The placed stage against CHECK_SDC. A constraint that matches nothing is only a warning when the SDC
# is read, so the log is searched for it.
CHECK_SDC ?= $(SDC_FUNC)
CHECK_LOG ?= $(FLOW_DIR)/check_stage.log
.PHONY: check-stage
check-stage:
	@test -f $(FLOW_DIR)/3_2_global_place.def || { echo "check-stage: no placed layout $(FLOW_DIR)/3_2_global_place.def"; exit 1; }
	FLOW_DIR=$(abspath flow) RESULTS_DIR=$(abspath $(FLOW_DIR)) THREADS=$(THREADS) STAGE_INPUT=3_2_global_place.def \
	  SDC_FILE=$(abspath $(CHECK_SDC)) openroad -threads 1 -exit flow/check_stage.tcl > $(CHECK_LOG) 2>&1 \
	  || { grep "^check:" $(CHECK_LOG); exit 1; }
	! grep -E "STA-(0366|0367|0368|0369|0370|0371|0471)|not found" $(CHECK_LOG)
	grep "^check:" $(CHECK_LOG)

# Sign-off of the final layout: the project's own checks, then the sign-off command. Every check runs,
# and the target fails if any of them failed.
own-checks: $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.spef
	status=0; \
	python3 scripts/cell_report $(FLOW_DIR)/2_1_floorplan.def $(FLOW_DIR)/6_final.def || status=1; \
	scripts/clock_report $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.spef > $(FLOW_DIR)/clock_report.txt 2>&1 & clock=$$!; \
	scripts/hold_report $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.spef > $(FLOW_DIR)/hold_report.txt 2>&1 & hold=$$!; \
	wait $$clock || status=1; \
	wait $$hold || status=1; \
	cat $(FLOW_DIR)/clock_report.txt $(FLOW_DIR)/hold_report.txt; \
	exit $$status

# SIGNOFF_ARGS passes options to the sign-off command, such as --record or --release. The hand-off views
# come first, since sign-off compares the committed ones with them. The project's own layout reports
# run beside the command, and their output follows its verdict. ECO 2's sign-off follows with the same
# options.
SIGNOFF_ARGS ?=
signoff: $(FLOW_DIR)/synth.v $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/6_final.spef
	status=0; \
	$(MAKE) handoff || status=1; \
	$(MAKE) own-checks > $(FLOW_DIR)/own_checks.log 2>&1 & own=$$!; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) counter-race || status=1; \
	$(MAKE) scheduler-class || status=1; \
	$(MAKE) fifo-cut || status=1; \
	$(MAKE) idle-markers || status=1; \
	$(MAKE) port-rules || status=1; \
	$(MAKE) tlast-count || status=1; \
	$(MAKE) sequence-rules || status=1; \
	$(MAKE) rollback-first || status=1; \
	$(MAKE) walk-duplicate || status=1; \
	$(MAKE) first-malformed || status=1; \
	$(MAKE) unaccepted-last || status=1; \
	$(MAKE) collisions || status=1; \
	$(MAKE) rollback-flush || status=1; \
	$(MAKE) playout-priority || status=1; \
	$(MAKE) flush-resync || status=1; \
	$(MAKE) playout-rules || status=1; \
	$(MAKE) walk-eligibility || status=1; \
	$(MAKE) register-rules || status=1; \
	$(MAKE) held-fields || status=1; \
	$(MAKE) bench-assert || status=1; \
	$(MAKE) bench-more || status=1; \
	$(MAKE) bench-faults || status=1; \
	$(MAKE) packet-flood || status=1; \
	$(MAKE) resync-burst || status=1; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	wait $$own || { echo "own-checks failed"; status=1; }; \
	cat $(FLOW_DIR)/own_checks.log; \
	$(MAKE) signoff-eco2 || status=1; \
	exit $$status

# The bench with the changes added after the release, as patches in eco/ on a copy of tb/, on the frozen
# RTL (or on BENCH_MORE_RTL_DIR): the runs frames, classes, egress_gap, model_paths and
# malformed_outcomes, the end checks of every run (a drain that times out, AIS segments that no real
# segment placed) and the counter sums at every counter check. All seventeen runs must pass as the twelve
# runs of the sign-off bench do.
BENCH_MORE_DIR ?= build/bench_more
BENCH_MORE_RTL_DIR ?= rtl
BENCH_MORE_PATCHES := eco/bench_more_runs.patch eco/bench_drain_end.patch eco/bench_egress_gap.patch \
  eco/bench_model_paths.patch eco/bench_counter_sums.patch

.PHONY: bench-more
bench-more:
	rm -rf $(BENCH_MORE_DIR)/tb
	mkdir -p $(BENCH_MORE_DIR)
	cp -r tb $(BENCH_MORE_DIR)
	for file in $(abspath $(BENCH_MORE_PATCHES)); do \
	  patch -p1 -d $(BENCH_MORE_DIR) --batch --forward --fuzz=0 --no-backup-if-mismatch -i $$file || exit 1; \
	done
	$(MAKE) bench-assert BENCH_RTL_DIR=$(BENCH_MORE_RTL_DIR) BENCH_TB_DIR=$(BENCH_MORE_DIR)/tb \
	  BENCH_DIR=$(BENCH_MORE_DIR)/runs BENCH_RUN_LIST="$(BENCH_RUNS) +test=frames +test=classes +test=egress_gap +test=model_paths +test=malformed_outcomes" \
	  BENCH_RUN_COUNT=17

# RTL and bench changes after the freeze: the patches in eco/ on copies of rtl/ and tb/, then the
# simulator's checks of the RTL on those copies, the lines of every departure of the frozen RTL included.
# A hunk whose context does not match in full stops the target. Every check runs, and the target
# fails if any of them failed.
ECO_RTL_DIR := build/eco_rtl
ECO_RTL_PATCHES := eco/counter_drops.patch eco/bench_drop_counters.patch eco/odu_idle_markers.patch \
  eco/bench_more_runs.patch eco/count_at_tlast.patch eco/rollback_first.patch eco/bench_drain_end.patch \
  eco/rollback_flush.patch eco/playout_priority.patch eco/walk_eligibility.patch eco/walk_duplicate.patch \
  eco/unaccepted_window.patch eco/flush_commit_idle.patch eco/bridge_held_fields.patch

.PHONY: eco-rtl
.PHONY: eco-copy
eco-copy:
	rm -rf $(ECO_RTL_DIR)/rtl $(ECO_RTL_DIR)/tb
	mkdir -p $(ECO_RTL_DIR)
	cp -r rtl tb $(ECO_RTL_DIR)
	for file in $(abspath $(ECO_RTL_PATCHES)); do \
	  patch -p1 -d $(ECO_RTL_DIR) --batch --forward --fuzz=0 --no-backup-if-mismatch -i $$file || exit 1; \
	done

eco-rtl: eco-copy
	status=0; \
	$(MAKE) counter-race COUNTER_RTL_DIR=$(ECO_RTL_DIR)/rtl COUNTER_DIR=$(ECO_RTL_DIR)/counter_race || status=1; \
	$(MAKE) scheduler-class SCHEDULER_RTL_DIR=$(ECO_RTL_DIR)/rtl SCHEDULER_DIR=$(ECO_RTL_DIR)/scheduler_class || status=1; \
	$(MAKE) fifo-cut FIFO_CUT_RTL_DIR=$(ECO_RTL_DIR)/rtl FIFO_CUT_DIR=$(ECO_RTL_DIR)/fifo_cut || status=1; \
	$(MAKE) idle-markers IDLE_MARKERS_RTL_DIR=$(ECO_RTL_DIR)/rtl IDLE_MARKERS_DIR=$(ECO_RTL_DIR)/idle_markers || status=1; \
	$(MAKE) port-rules PORT_RULES_RTL_DIR=$(ECO_RTL_DIR)/rtl PORT_RULES_DIR=$(ECO_RTL_DIR)/port_rules || status=1; \
	$(MAKE) tlast-count PORT_RULES_RTL_DIR=$(ECO_RTL_DIR)/rtl TLAST_COUNT_DIR=$(ECO_RTL_DIR)/tlast_count || status=1; \
	$(MAKE) held-fields PORT_RULES_RTL_DIR=$(ECO_RTL_DIR)/rtl HELD_FIELDS_DIR=$(ECO_RTL_DIR)/held_fields || status=1; \
	$(MAKE) sequence-rules SEQUENCE_RULES_RTL_DIR=$(ECO_RTL_DIR)/rtl SEQUENCE_RULES_DIR=$(ECO_RTL_DIR)/sequence_rules || status=1; \
	$(MAKE) rollback-first SEQUENCE_RULES_RTL_DIR=$(ECO_RTL_DIR)/rtl ROLLBACK_FIRST_DIR=$(ECO_RTL_DIR)/rollback_first || status=1; \
	$(MAKE) walk-duplicate SEQUENCE_RULES_RTL_DIR=$(ECO_RTL_DIR)/rtl WALK_DUPLICATE_DIR=$(ECO_RTL_DIR)/walk_duplicate || status=1; \
	$(MAKE) first-malformed SEQUENCE_RULES_RTL_DIR=$(ECO_RTL_DIR)/rtl FIRST_MALFORMED_DIR=$(ECO_RTL_DIR)/first_malformed || status=1; \
	$(MAKE) unaccepted-last SEQUENCE_RULES_RTL_DIR=$(ECO_RTL_DIR)/rtl UNACCEPTED_LAST_DIR=$(ECO_RTL_DIR)/unaccepted_last || status=1; \
	$(MAKE) collisions COLLISIONS_RTL_DIR=$(ECO_RTL_DIR)/rtl COLLISIONS_DIR=$(ECO_RTL_DIR)/collisions || status=1; \
	$(MAKE) rollback-flush COLLISIONS_RTL_DIR=$(ECO_RTL_DIR)/rtl ROLLBACK_FLUSH_DIR=$(ECO_RTL_DIR)/rollback_flush || status=1; \
	$(MAKE) playout-priority COLLISIONS_RTL_DIR=$(ECO_RTL_DIR)/rtl PLAYOUT_PRIORITY_DIR=$(ECO_RTL_DIR)/playout_priority || status=1; \
	$(MAKE) flush-resync COLLISIONS_RTL_DIR=$(ECO_RTL_DIR)/rtl FLUSH_RESYNC_DIR=$(ECO_RTL_DIR)/flush_resync || status=1; \
	$(MAKE) playout-rules PLAYOUT_RULES_RTL_DIR=$(ECO_RTL_DIR)/rtl PLAYOUT_RULES_DIR=$(ECO_RTL_DIR)/playout_rules || status=1; \
	$(MAKE) walk-eligibility PLAYOUT_RULES_RTL_DIR=$(ECO_RTL_DIR)/rtl WALK_ELIGIBILITY_DIR=$(ECO_RTL_DIR)/walk_eligibility || status=1; \
	$(MAKE) register-rules REGISTER_RULES_RTL_DIR=$(ECO_RTL_DIR)/rtl REGISTER_RULES_DIR=$(ECO_RTL_DIR)/register_rules || status=1; \
	$(MAKE) xcheck XCHECK_RTL_DIR=$(ECO_RTL_DIR)/rtl XCHECK_DIR=$(ECO_RTL_DIR)/xcheck || status=1; \
	$(MAKE) bench-assert BENCH_RTL_DIR=$(ECO_RTL_DIR)/rtl BENCH_TB_DIR=$(ECO_RTL_DIR)/tb \
	  BENCH_DIR=$(ECO_RTL_DIR)/bench_assert || status=1; \
	$(MAKE) bench-assert BENCH_RTL_DIR=$(ECO_RTL_DIR)/rtl BENCH_TB_DIR=$(ECO_RTL_DIR)/tb \
	  BENCH_DIR=$(ECO_RTL_DIR)/bench_more BENCH_RUN_LIST="+test=frames +test=classes" BENCH_RUN_COUNT=2 || status=1; \
	$(MAKE) eco-bench-added || status=1; \
	$(MAKE) playout-wait || status=1; \
	$(MAKE) packet-flood FLOOD_RTL_DIR=$(ECO_RTL_DIR)/rtl FLOOD_DIR=$(ECO_RTL_DIR)/packet_flood || status=1; \
	$(MAKE) resync-burst BURST_RTL_DIR=$(ECO_RTL_DIR)/rtl BURST_DIR=$(ECO_RTL_DIR)/resync_burst || status=1; \
	exit $$status

# Proof on the patched playout unit that a register read or clear waits at most 31 cycles for the context
# macro, under the conditions written in tests/playout_wait_props.sv, and a cover of served accesses. The
# task packets of tests/playout_wait.sby, which finds a stream of short packets that holds an access back
# for as long as it lasts, is not run here.
PLAYOUT_WAIT_DIR ?= build/playout_wait
PLAYOUT_WAIT_TASKS ?= bound cover

.PHONY: playout-wait
playout-wait:
	PLAYOUT_WAIT_DIR=$(PLAYOUT_WAIT_DIR) PLAYOUT_WAIT_PATCHES="$(ECO_RTL_PATCHES)" tests/playout_wait.sh $(PLAYOUT_WAIT_TASKS)

# The seventeen runs of make bench-more on the patched RTL, from a copy of the patched bench with the bench
# patches that it leaves out, so that the ECO's sign-off bench stays the one that ECO 1 signed off with
ECO_ADDED_DIR := $(ECO_RTL_DIR)/bench_added
ECO_ADDED_PATCHES := eco/bench_egress_gap.patch eco/bench_model_paths.patch eco/bench_counter_sums.patch

.PHONY: eco-bench-added
eco-bench-added:
	rm -rf $(ECO_ADDED_DIR)
	mkdir -p $(ECO_ADDED_DIR)
	cp -r $(ECO_RTL_DIR)/tb $(ECO_ADDED_DIR)
	for file in $(abspath $(ECO_ADDED_PATCHES)); do \
	  patch -p1 -d $(ECO_ADDED_DIR) --batch --forward --fuzz=0 --no-backup-if-mismatch -i $$file || exit 1; \
	done
	$(MAKE) bench-assert BENCH_RTL_DIR=$(ECO_RTL_DIR)/rtl BENCH_TB_DIR=$(ECO_ADDED_DIR)/tb \
	  BENCH_DIR=$(ECO_ADDED_DIR)/runs \
	  BENCH_RUN_LIST="$(BENCH_RUNS) +test=frames +test=classes +test=egress_gap +test=model_paths +test=malformed_outcomes" \
	  BENCH_RUN_COUNT=17

# Synthesis of a copy with every patch of ECO_RTL_PATCHES, beside the frozen RTL's netlist, and the setup
# slack of both netlists at SS with ideal clocks and no wires at the registers that the patches touch
# (scripts/netlist_slack.tcl). A comparison before layout, not a sign-off of the patches.
ECO_SYNTH_DIR := build/eco_synth
ECO_SLACK_PATTERNS := *decision_taken* *in_loop* *release_flushed* *g_flow*base_ready*

.PHONY: eco-synth
eco-synth: $(FLOW_DIR)/synth.v
	rm -rf $(ECO_SYNTH_DIR)/rtl $(ECO_SYNTH_DIR)/tb
	mkdir -p $(ECO_SYNTH_DIR)
	cp -r rtl tb $(ECO_SYNTH_DIR)
	for file in $(abspath $(ECO_RTL_PATCHES)); do \
	  patch -p1 -d $(ECO_SYNTH_DIR) --batch --forward --fuzz=0 --no-backup-if-mismatch -i $$file || exit 1; \
	done
	$(MAKE) synth FLOW_DIR=$(ECO_SYNTH_DIR)/flow RTL_FILES="$(patsubst rtl/%,$(ECO_SYNTH_DIR)/rtl/%,$(RTL_FILES))"
	for netlist in $(FLOW_DIR)/synth.v $(ECO_SYNTH_DIR)/flow/synth.v; do \
	  echo "netlist $$netlist"; \
	  NETLIST=$$netlist SDC=$(SDC_FUNC) PATTERNS="$(ECO_SLACK_PATTERNS)" sta -no_splash -exit scripts/netlist_slack.tcl \
	    > $(ECO_SYNTH_DIR)/slack.log 2>&1 || { cat $(ECO_SYNTH_DIR)/slack.log; exit 1; }; \
	  grep 'registers, worst\|whole netlist\|FAIL' $(ECO_SYNTH_DIR)/slack.log; \
	done

# ECO 2: every patch of ECO_RTL_PATCHES, the eleven of ECO 1 and the three after it. A functional ECO on
# the routed database would replace the input cones of a third of the logic (make eco-size), so the
# patched copy is laid out anew by the frozen scripts and constraints in a build folder of its own, and
# signoff/minehead_iwf_eco2.toml holds the new layout to the released one's ports, pins, pin order and
# outline. The released layout is built too, since that configuration compares with it. ECO 1's layout,
# sign-off configuration (signoff/minehead_iwf_eco1.toml) and views (views/eco1) are no longer built or
# checked; its make targets run at commit f97af42.
ECO2_DIR := build/eco2
ECO2_FLOW_DIR := $(ECO2_DIR)/flow
ECO2_RTL_FILES = $(patsubst rtl/%,$(ECO_RTL_DIR)/rtl/%,$(RTL_FILES))

# Every make call on the ECO's build folder names the patched copy. A call that left RTL_FILES at the
# frozen RTL would find the synthesis stage's inputs changed and lay the frozen RTL out in that folder.
ECO2_MAKE = $(MAKE) FLOW_DIR=$(ECO2_FLOW_DIR) RTL_FILES="$(ECO2_RTL_FILES)"

.PHONY: eco2-layout
eco2-layout: $(FLOW_DIR)/6_final.def eco-copy
	mkdir -p $(ECO2_DIR)
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  design["files"] = [sys.argv[1] + "/" + name for name in design["files"]]; \
	  design["bench"]["files"] = [sys.argv[1] + "/" + name for name in design["bench"]["files"]]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO_RTL_DIR) $(ECO2_DIR)/design.json
	$(ECO2_MAKE) gds spef

# The ECO's layout must come from the patched copy as it stands: each patched file's hash stands in the
# synthesis stage's record of its inputs.
.PHONY: eco2-synthesized
eco2-synthesized:
	@for file in $(ECO2_RTL_FILES); do \
	  grep -qxF "$$(sha256sum $$file)" $(ECO2_FLOW_DIR)/stamps/synth || \
	    { echo "eco2-synthesized: $(ECO2_FLOW_DIR) was not synthesized from $$file as it stands"; exit 1; }; \
	done
	@echo "eco2-synthesized: $(ECO2_FLOW_DIR) was synthesized from the patched copy"

# The ECO's sign-off: its layout, the RTL checks on the patched copy (make eco-rtl), the project's own
# layout, scan and hand-off checks on the new layout, the bench against planted egress faults on the
# patched copy, and the sign-off command with the ECO's configuration. The own layout reports run beside
# the rest, once make eco-rtl has copied the patched files again. Every check runs, and the target fails
# if any of them failed.
.PHONY: signoff-eco2
signoff-eco2: eco2-layout
	status=0; \
	$(MAKE) eco2-synthesized || status=1; \
	$(MAKE) eco-rtl || status=1; \
	$(ECO2_MAKE) own-checks > $(ECO2_DIR)/own_checks.log 2>&1 & own=$$!; \
	python3 scripts/check_floorplan $(ECO2_FLOW_DIR)/3_3_place.def || status=1; \
	$(ECO2_MAKE) scan-shift SCAN_DIR=$(ECO2_DIR)/scan || status=1; \
	$(ECO2_MAKE) handoff HANDOFF_DIR=$(ECO2_DIR)/handoff || status=1; \
	$(MAKE) bench-faults BENCH_FAULT_SOURCE=$(ECO_RTL_DIR)/rtl BENCH_FAULT_TB_DIR=$(ECO_RTL_DIR)/tb \
	  BENCH_FAULT_DIR=$(ECO2_DIR)/bench_faults || status=1; \
	signoff run signoff/minehead_iwf_eco2.toml $(SIGNOFF_ARGS) || status=1; \
	wait $$own || { echo "own-checks failed"; status=1; }; \
	cat $(ECO2_DIR)/own_checks.log; \
	$(MAKE) eco2-synthesized || status=1; \
	exit $$status

# ECO 2's checked abstract and timing models, committed beside release 1.1's, which its sign-off compares
# with the rebuilt ones
.PHONY: eco2-views
eco2-views:
	grep -qx "check: 0 failures" $(ECO2_DIR)/handoff/handoff_check.log
	mkdir -p $(VIEWS_DIR)/eco2
	cp $(ECO2_DIR)/handoff/minehead_iwf.lef $(foreach corner,SS TT FF,$(ECO2_DIR)/handoff/minehead_iwf_$(corner).lib) \
	  $(VIEWS_DIR)/eco2/

# ECO 2's layout picture for the README, scaled and cut to 64 colours
.PHONY: eco2-image
eco2-image:
	$(ECO2_MAKE) image
	convert $(ECO2_FLOW_DIR)/final.png -resize 1420x -colors 64 doc/images/eco2_layout.png

# Size of a functional ECO for each RTL patch alone and for all of them: a synthesis of each patched copy,
# the points whose next state differs from the frozen RTL's netlist (an exact count where the registers
# pair, from the equivalence checker), and the endpoints and cells that random simulation of both
# netlists finds changed (scripts/eco_cones, a lower bound). A report, not a check of the patches.
ECO_SIZE_DIR := build/eco_size
ECO_SIZE_PATCHES := $(filter-out eco/bench_%,$(ECO_RTL_PATCHES))
ECO_SIZE_VECTORS := 32768

.PHONY: eco-size
eco-size: $(FLOW_DIR)/synth.v
	$(MAKE) eco-synth
	mkdir -p $(ECO_SIZE_DIR)
	for file in $(ECO_SIZE_PATCHES) all; do \
	  name=$$(basename $$file .patch); dir=$(ECO_SIZE_DIR)/$$name; \
	  if [ $$name = all ]; then mkdir -p $$dir; netlist=$(ECO_SYNTH_DIR)/flow/synth.v; else \
	    rm -rf $$dir && mkdir -p $$dir && cp -r rtl $$dir/ && \
	    patch -p1 -d $$dir --batch --forward --fuzz=0 --no-backup-if-mismatch -i $(abspath $$file) > $$dir/patch.log || exit 1; \
	    $(MAKE) synth FLOW_DIR=$$dir/flow RTL_FILES="$$(echo $(RTL_FILES) | sed "s|rtl/|$$dir/rtl/|g")" || exit 1; \
	    netlist=$$dir/flow/synth.v; fi; \
	  $(MAKE) eco-size-one ECO_SIZE_NAME=$$name ECO_SIZE_NETLIST=$$netlist || exit 1; \
	done
	cat $(foreach name,$(basename $(notdir $(ECO_SIZE_PATCHES))) all,$(ECO_SIZE_DIR)/$(name)/line.txt) | tee $(ECO_SIZE_DIR)/table.txt

.PHONY: eco-size-one
eco-size-one:
	mkdir -p $(ECO_SIZE_DIR)/$(ECO_SIZE_NAME)
	$(call count_changed_points,$(abspath $(FLOW_DIR))/synth.v,$(abspath $(ECO_SIZE_NETLIST)),$(realpath $(ECO_SIZE_DIR)/$(ECO_SIZE_NAME))/points)
	scripts/eco_cones $(FLOW_DIR)/synth.v $(ECO_SIZE_NETLIST) $(ECO_SIZE_VECTORS) > $(ECO_SIZE_DIR)/$(ECO_SIZE_NAME)/cones.txt
	printf '%-18s %s\n' $(ECO_SIZE_NAME) "$$(cat $(ECO_SIZE_DIR)/$(ECO_SIZE_NAME)/points/points.txt) | $$(sed -n 's/^widened to every flow: //p' $(ECO_SIZE_DIR)/$(ECO_SIZE_NAME)/cones.txt)" \
	  > $(ECO_SIZE_DIR)/$(ECO_SIZE_NAME)/line.txt

# CI: the bench with coverage and mutants, the flow through global placement with its checks,
# equivalence of that netlist with the RTL, and the early sign-off run on it. Every step runs, and
# the last line counts them.
CI_STEPS := bench ci-place equivalence early-placed
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory ci-$$step; then passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci

ci-ci-place: ci-place

ci-equivalence: equivalence

ci-early-placed: $(FLOW_DIR)/3_2_global_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_2_global_place.def

early: $(FLOW_DIR)/3_3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_3_place.def

check-floorplan: $(FLOW_DIR)/3_3_place.def
	python3 scripts/check_floorplan $(FLOW_DIR)/3_3_place.def

# The last netlist of the CI flow against the RTL
$(FLOW_DIR)/3_2_global_place.v: $(STAMP_DIR)/placed_netlist
	NETLIST_DEF=$(FLOW_DIR)/3_2_global_place.def NETLIST_OUT=$@ openroad -threads 1 -exit flow/write_netlist.tcl > $(FLOW_DIR)/write_netlist.log 2>&1

equivalence: $(FLOW_DIR)/3_2_global_place.v
	$(call prove_equivalence,$(FLOW_DIR)/3_2_global_place.v)

image: $(FLOW_DIR)/6_final.def
	IMAGE_DEF=$(abspath $<) IMAGE_PNG=$(abspath $(FLOW_DIR))/final.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -threads 1 -exit flow/image.tcl > $(FLOW_DIR)/image.log 2>&1

clean-flow:
	rm -rf $(FLOW_DIR)/*.def $(FLOW_DIR)/*.log $(FLOW_DIR)/synth.v $(FLOW_DIR)/stages $(STAMP_DIR)

# Hand-off views for chip integration: abstract, timing models a corner each, pin order and copies of the layout
HANDOFF_DIR ?= build/handoff
HANDOFF_RUN = RESULTS_DIR=$(abspath $(FLOW_DIR)) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) THREADS=3 \
  SDC_FILE=$(abspath $(HANDOFF_DIR))/func_views.sdc openroad -no_splash -exit flow/handoff.tcl
HANDOFF_NOTE = Generated by make handoff from the routed layout, do not edit

# The check runs last, on the marked views, and decides the target.
.PHONY: handoff
handoff: $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/6_final.spef \
  $(SDC_FUNC) $(SDC_SHIFT) flow/handoff.tcl
	mkdir -p $(HANDOFF_DIR)
	grep -v '^ *set_driving_cell\|^ *set_load' $(SDC_FUNC) > $(HANDOFF_DIR)/func_views.sdc
	grep '^ *set_load' $(SDC_FUNC) > $(HANDOFF_DIR)/func_loads.sdc
	for step in abstract SS TT FF; do \
	  HANDOFF_STEP=$$step $(HANDOFF_RUN) > $(HANDOFF_DIR)/handoff_$$step.log 2>&1 || { tail -20 $(HANDOFF_DIR)/handoff_$$step.log; exit 1; }; \
	done
	sed -i '1i # $(HANDOFF_NOTE)' $(HANDOFF_DIR)/minehead_iwf.lef
	for corner in SS TT FF; do sed -i '1i /* $(HANDOFF_NOTE) */' $(HANDOFF_DIR)/minehead_iwf_$$corner.lib || exit 1; done
	cp $(FLOW_DIR)/6_final.v $(HANDOFF_DIR)/minehead_iwf.v
	cp $(FLOW_DIR)/6_final.gds $(HANDOFF_DIR)/minehead_iwf.gds
	cp $(FLOW_DIR)/6_final.spef $(HANDOFF_DIR)/minehead_iwf.spef
	cp $(SDC_FUNC) $(HANDOFF_DIR)/minehead_iwf_func.sdc
	cp $(SDC_SHIFT) $(HANDOFF_DIR)/minehead_iwf_shift.sdc
	$(MAKE) handoff-check

# The views' check alone, on the views in HANDOFF_DIR and the layout in FLOW_DIR
.PHONY: handoff-check
handoff-check:
	HANDOFF_STEP=check $(HANDOFF_RUN) > $(HANDOFF_DIR)/handoff_check.log 2>&1; status=$$?; \
	grep "^check:" $(HANDOFF_DIR)/handoff_check.log || tail -20 $(HANDOFF_DIR)/handoff_check.log; \
	test $$status -eq 0 && grep -qx "check: 0 failures" $(HANDOFF_DIR)/handoff_check.log

# Hold between registers at FF against the slew that the chip's trees bring to the clock pins
SLEW_DIR := build/clock_pin_slew

.PHONY: clock-pin-slew
clock-pin-slew: $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.spef
	mkdir -p $(SLEW_DIR)
	grep -v '^ *set_driving_cell' $(SDC_FUNC) > $(SLEW_DIR)/func.sdc
	REPORT_DEF=$(FLOW_DIR)/6_final.def REPORT_SPEF=$(FLOW_DIR)/6_final.spef REPORT_CORNER=FF REPORT_MODE=func \
	  REPORT_SDC=$(SLEW_DIR)/func.sdc openroad -no_splash -threads 4 -exit scripts/clock_pin_slew.tcl > $(SLEW_DIR)/clock_pin_slew.log 2>&1
	grep '^slew' $(SLEW_DIR)/clock_pin_slew.log
	test $$(grep -c '^slew' $(SLEW_DIR)/clock_pin_slew.log) -eq 4

# Committed copies of the abstract and the timing models, which sign-off compares with the rebuilt ones
VIEWS_DIR := views
.PHONY: views
views:
	grep -qx "check: 0 failures" $(HANDOFF_DIR)/handoff_check.log
	mkdir -p $(VIEWS_DIR)
	cp $(HANDOFF_DIR)/minehead_iwf.lef $(foreach corner,SS TT FF,$(HANDOFF_DIR)/minehead_iwf_$(corner).lib) $(VIEWS_DIR)/

# Pictures for the integration notes, drawn from the final layout. Labels and highlights need the GUI,
# which runs offscreen. The copies in doc/images are cut to 64 colours to stay small.
IMAGE_DEF ?= $(FLOW_DIR)/6_final.def
IMAGE_DIR ?= $(FLOW_DIR)
IMAGE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -threads 1 -exit

$(IMAGE_DIR)/integration_layout.png: $(IMAGE_DEF) flow/image_integration.tcl
	IMAGE_DEF=$(abspath $<) IMAGE_PNG=$(abspath $@) $(IMAGE_RUN) flow/image_integration.tcl > $(IMAGE_DIR)/image_integration.log 2>&1

$(IMAGE_DIR)/clock_trees.png: $(IMAGE_DEF) flow/image_clocks.tcl flow/clock_nets.tcl
	IMAGE_DEF=$(abspath $<) IMAGE_PNG=$(abspath $@) $(IMAGE_RUN) flow/image_clocks.tcl > $(IMAGE_DIR)/image_clocks.log 2>&1

.PHONY: integration-images
integration-images: $(IMAGE_DIR)/integration_layout.png $(IMAGE_DIR)/clock_trees.png
	convert $(IMAGE_DIR)/integration_layout.png -colors 64 doc/images/integration_layout.png
	convert $(IMAGE_DIR)/clock_trees.png -colors 64 doc/images/clock_trees.png
