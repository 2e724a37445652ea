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

.PHONY: ci signoff own-checks all synth floorplan pins power scan global_place place cts global_route route finish gds spef ci-place early check-floorplan \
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
finish: $(FLOW_DIR)/6_final.def
gds: $(FLOW_DIR)/6_final.gds
spef: $(FLOW_DIR)/6_final.spef

$(FLOW_DIR)/synth.v: $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl
	mkdir -p $(FLOW_DIR)
	$(call synthesize,$@,$(FLOW_DIR)/1_synth.log)

$(FLOW_DIR)/2_1_floorplan.def: $(FLOW_DIR)/synth.v flow/load.tcl flow/floorplan.tcl flow/macros.tcl flow/scan_swap.tcl
	$(call route_stage,flow/floorplan.tcl,netlist,$(FLOW_DIR)/2_1_floorplan.log)

$(FLOW_DIR)/2_2_pins.def: $(FLOW_DIR)/2_1_floorplan.def flow/pins.tcl
	$(call route_stage,flow/pins.tcl,2_1_floorplan.def,$(FLOW_DIR)/2_2_pins.log)

$(FLOW_DIR)/2_3_power.def: $(FLOW_DIR)/2_2_pins.def flow/power.tcl
	$(call route_stage,flow/power.tcl,2_2_pins.def,$(FLOW_DIR)/2_3_power.log)

$(FLOW_DIR)/3_1_scan.def: $(FLOW_DIR)/2_3_power.def flow/scan_place.tcl flow/scan_stitch.tcl
	$(call route_stage,flow/scan_place.tcl,2_3_power.def,$(FLOW_DIR)/3_1_scan.log)

$(FLOW_DIR)/3_2_global_place.def: $(FLOW_DIR)/3_1_scan.def flow/global_place.tcl
	$(call route_stage,flow/global_place.tcl,3_1_scan.def,$(FLOW_DIR)/3_2_global_place.log)

$(FLOW_DIR)/3_3_place.def: $(FLOW_DIR)/3_2_global_place.def flow/detail_place.tcl
	$(call route_stage,flow/detail_place.tcl,3_2_global_place.def,$(FLOW_DIR)/3_3_place.log)

# Trees and repair at the slow and fast corners
$(FLOW_DIR)/4_1_cts.def: $(FLOW_DIR)/3_3_place.def flow/clock_tree.tcl flow/clock_nets.tcl
	CORNERS="slow fast" $(call route_stage,flow/clock_tree.tcl,3_3_place.def,$(FLOW_DIR)/4_1_cts.log)

$(FLOW_DIR)/5_1_global_route.def: $(FLOW_DIR)/4_1_cts.def flow/global_route.tcl flow/clock_nets.tcl
	CORNERS="slow fast" CLOCK_TREE_BUILT=1 $(call route_stage,flow/global_route.tcl,4_1_cts.def,$(FLOW_DIR)/5_1_global_route.log)

$(FLOW_DIR)/5_2_route.def: $(FLOW_DIR)/5_1_global_route.def flow/detail_route.tcl
	CORNERS="slow fast" CLOCK_TREE_BUILT=1 $(call route_stage,flow/detail_route.tcl,5_1_global_route.def,$(FLOW_DIR)/5_2_route.log)

$(FLOW_DIR)/6_final.def: $(FLOW_DIR)/5_2_route.def flow/finish.tcl
	CLOCK_TREE_BUILT=1 $(call route_stage,flow/finish.tcl,5_2_route.def,$(FLOW_DIR)/6_final.log)

# The kit ships no layout of its SRAMs, so their cells stay empty in the GDS.
STREAM_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram7_256x256 fakeram7_256x32 fakeram7_64x256 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
STREAM_GDS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.def flow/stream.py
	klayout -zz -rd def=$< -rd out=$@ -rd lyt=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  -rd lefs="$(STREAM_LEFS)" -rd gds="$(STREAM_GDS)" -rd empty='fake(ram|regfile).*' \
	  -r flow/stream.py > $(FLOW_DIR)/6_final_gds.log 2>&1

$(FLOW_DIR)/6_final.spef: $(FLOW_DIR)/6_final.def flow/extract.tcl
	RESULTS_DIR=$(abspath $(FLOW_DIR)) $(PINNED) openroad -no_splash -exit flow/extract.tcl > $(FLOW_DIR)/6_final_spef.log 2>&1

# CI: the flow through global placement, held to its constraints, macros and supplies. A constraint
# that matches nothing is only a warning when the SDC is read, so the log is searched for it.
ci-place: $(FLOW_DIR)/3_2_global_place.def
	FLOW_DIR=$(abspath flow) RESULTS_DIR=$(abspath $(FLOW_DIR)) THREADS=$(THREADS) STAGE_INPUT=3_2_global_place.def \
	  SDC_FILE=$(abspath $(SDC_FUNC)) openroad -exit flow/check_stage.tcl > $(FLOW_DIR)/check_stage.log 2>&1 \
	  || { grep "^check:" $(FLOW_DIR)/check_stage.log; exit 1; }
	! grep -E "STA-(0366|0367|0368|0369|0370|0371|0471)|not found" $(FLOW_DIR)/check_stage.log
	grep "^check:" $(FLOW_DIR)/check_stage.log
	python3 scripts/check_floorplan $(FLOW_DIR)/3_2_global_place.def

# Sign-off of the final layout: the project's own checks, then the sign-off command. Every check runs,
# and the target fails if any of them failed.
own-checks: $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.spef
	status=0; \
	python3 scripts/cell_report $(FLOW_DIR)/2_1_floorplan.def $(FLOW_DIR)/6_final.def || status=1; \
	scripts/clock_report $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.spef || status=1; \
	scripts/hold_report $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.spef || status=1; \
	exit $$status

signoff: $(FLOW_DIR)/synth.v $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/6_final.spef
	status=0; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) bench-assert || status=1; \
	signoff run $(SIGNOFF_CONFIG) || status=1; \
	exit $$status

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
$(FLOW_DIR)/3_2_global_place.v: $(FLOW_DIR)/3_2_global_place.def flow/write_netlist.tcl
	NETLIST_DEF=$< NETLIST_OUT=$@ openroad -exit flow/write_netlist.tcl > $(FLOW_DIR)/write_netlist.log 2>&1

equivalence: $(FLOW_DIR)/3_2_global_place.v
	$(call prove_equivalence,$(FLOW_DIR)/3_2_global_place.v)

image: $(FLOW_DIR)/6_final.def
	IMAGE_DEF=$(abspath $<) IMAGE_PNG=$(abspath $(FLOW_DIR))/final.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/image.tcl > $(FLOW_DIR)/image.log 2>&1

clean-flow:
	rm -rf $(FLOW_DIR)/*.def $(FLOW_DIR)/*.log $(FLOW_DIR)/synth.v $(FLOW_DIR)/stages

# Hand-off views for chip integration: abstract, timing models a corner each, pin order and copies of the layout
HANDOFF_DIR ?= build/handoff
HANDOFF_CORES ?= 12-14
HANDOFF_RUN = RESULTS_DIR=$(abspath $(FLOW_DIR)) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) THREADS=3 \
  SDC_FILE=$(abspath $(HANDOFF_DIR))/func_views.sdc taskset -c $(HANDOFF_CORES) openroad -no_splash -exit flow/handoff.tcl

.PHONY: handoff
handoff: $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/6_final.spef \
  $(SDC_FUNC) $(SDC_SHIFT) flow/handoff.tcl
	mkdir -p $(HANDOFF_DIR)
	grep -v '^ *set_driving_cell' $(SDC_FUNC) > $(HANDOFF_DIR)/func_views.sdc
	for step in abstract SS TT FF check; do \
	  HANDOFF_STEP=$$step $(HANDOFF_RUN) > $(HANDOFF_DIR)/handoff_$$step.log 2>&1 || { tail -20 $(HANDOFF_DIR)/handoff_$$step.log; exit 1; }; \
	done
	grep "^check:" $(HANDOFF_DIR)/handoff_check.log
	cp $(FLOW_DIR)/6_final.v $(HANDOFF_DIR)/minehead_iwf.v
	cp $(FLOW_DIR)/6_final.gds $(HANDOFF_DIR)/minehead_iwf.gds
	cp $(FLOW_DIR)/6_final.spef $(HANDOFF_DIR)/minehead_iwf.spef
	cp $(SDC_FUNC) $(HANDOFF_DIR)/minehead_iwf_func.sdc
	cp $(SDC_SHIFT) $(HANDOFF_DIR)/minehead_iwf_shift.sdc
