# minehead-iwf: synthesis and layout through placement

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

.PHONY: all synth floorplan pins power scan global_place place ci-place early check-floorplan \
        equivalence image clean-flow

all: place

synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/2_1_floorplan.def
pins: $(FLOW_DIR)/2_2_pins.def
power: $(FLOW_DIR)/2_3_power.def
scan: $(FLOW_DIR)/3_1_scan.def
global_place: $(FLOW_DIR)/3_2_global_place.def
place: $(FLOW_DIR)/3_3_place.def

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

# CI: the flow through global placement, held to its constraints, macros and supplies. A constraint
# that matches nothing is only a warning when the SDC is read, so the log is searched for it.
ci-place: $(FLOW_DIR)/3_2_global_place.def
	FLOW_DIR=$(abspath flow) RESULTS_DIR=$(abspath $(FLOW_DIR)) THREADS=$(THREADS) STAGE_INPUT=3_2_global_place.def \
	  SDC_FILE=$(abspath $(SDC_FUNC)) openroad -exit flow/check_stage.tcl > $(FLOW_DIR)/check_stage.log 2>&1 \
	  || { grep "^check:" $(FLOW_DIR)/check_stage.log; exit 1; }
	! grep -E "STA-(0366|0367|0368|0369|0370|0371|0471)|not found" $(FLOW_DIR)/check_stage.log
	grep "^check:" $(FLOW_DIR)/check_stage.log
	python3 scripts/check_floorplan $(FLOW_DIR)/3_2_global_place.def

early: $(FLOW_DIR)/3_3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_3_place.def

check-floorplan: $(FLOW_DIR)/3_3_place.def
	python3 scripts/check_floorplan $(FLOW_DIR)/3_3_place.def

# The last netlist of the CI flow against the RTL
$(FLOW_DIR)/3_2_global_place.v: $(FLOW_DIR)/3_2_global_place.def flow/write_netlist.tcl
	NETLIST_DEF=$< NETLIST_OUT=$@ openroad -exit flow/write_netlist.tcl > $(FLOW_DIR)/write_netlist.log 2>&1

equivalence: $(FLOW_DIR)/3_2_global_place.v
	$(call prove_equivalence,$(FLOW_DIR)/3_2_global_place.v)

image: $(FLOW_DIR)/3_3_place.def
	FLOW_HOME=$(FLOW_HOME) RESULTS_DIR=$(abspath $(FLOW_DIR)) QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/image.tcl > $(FLOW_DIR)/image.log 2>&1

clean-flow:
	rm -rf $(FLOW_DIR)/*.def $(FLOW_DIR)/*.log $(FLOW_DIR)/synth.v $(FLOW_DIR)/stages
