# The team's tools and how each step calls them; the top Makefile includes this file

SYNTHESIS := gatesyn
ROUTER := laypnr
EQUIVALENCE := eqcheck
SIMULATOR := poppy

# Every step runs on a fixed thread count, so that its results repeat; no CPU list is fixed.
THREADS ?= 8

# Synthesis: $(1) netlist, $(2) log
define synthesize
	SYNTH_VT="$(SYNTH_VT)" RTL_FILES="$(abspath $(RTL_FILES))" RTL_PARAMETERS="$(RTL_PARAMETERS)" \
	SDC_FILE=$(abspath $(SDC_FUNC)) SYNTH_STAGES=$(abspath $(FLOW_DIR)/stages) \
	SYNTH_REPORT=$(abspath $(FLOW_DIR)/synth_cells.txt) SYNTH_NETLIST=$(abspath $(1)) SYNTH_THREADS=$(THREADS) \
	$(SYNTHESIS) tools/synth.tcl > $(2) 2>&1
endef

# A layout stage: $(1) script, $(2) input (netlist or a DEF in FLOW_DIR), $(3) log. The stages call
# the router's own commands only through the hooks in tools/hooks.
ROUTER_HOOKS := $(abspath tools/hooks)
define route_stage
	FLOW_DIR=$(abspath flow) RESULTS_DIR=$(abspath $(FLOW_DIR)) THREADS=$(THREADS) STAGE_INPUT=$(2) \
	HOOK_DIR=$(ROUTER_HOOKS) SDC_FILE=$(abspath $(SDC_FUNC)) $(ROUTER) -exit $(1) > $(3) 2>&1
endef

# Equivalence of a stage's netlist ($(1), Verilog) with the RTL, functional mode held by the scan
# constants. The checker refuses paths through links and inputs in its own folder, so it runs in the
# real build folder with its inputs one level below.
EQUIVALENCE_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz,\
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group))) \
  $(foreach macro,fakeram7_256x256 fakeram7_256x32 fakeram7_64x256 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
comma := ,
empty :=
space := $(empty) $(empty)

define prove_equivalence
	rm -rf $(realpath $(FLOW_DIR))/equivalence && mkdir -p $(realpath $(FLOW_DIR))/equivalence/inputs
	cd $(realpath $(FLOW_DIR))/equivalence && $(SYNTHESIS) ref --top minehead_iwf $(addprefix -G ,$(RTL_PARAMETERS)) \
	  $(addprefix --lib ,$(EQUIVALENCE_LIBS)) --remove-port scan_out \
	  -o inputs/reference.v --findings inputs/findings.txt $(abspath $(RTL_FILES)) > reference.log 2>&1
	python3 tools/netlist_for_equivalence.py $(1) $(realpath $(FLOW_DIR))/equivalence/inputs/netlist.v
	cp -r $(realpath $(FLOW_DIR))/stages $(realpath $(FLOW_DIR))/equivalence/inputs/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
	  "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
	  "verilog_design1_top: 'minehead_iwf'" \
	  "verilog_design2_top: 'minehead_iwf'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIVALENCE_LIBS)))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [clk_pkt, clk_odu, pclk]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0, scan_mode: 0, scan_clk: 0}" \
	  "hints: ['inputs/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 3600" \
	  "report_json: report.json" \
	  > $(realpath $(FLOW_DIR))/equivalence/job.yaml
	cd $(realpath $(FLOW_DIR))/equivalence && $(EQUIVALENCE) --config job.yaml > check.log 2>&1
endef

# Points whose next state differs between two netlists of the same RTL's synthesis ($(1) the frozen
# netlist, $(2) a patched one, $(3) a real folder), registers paired by name. The checker exits with 1
# on a difference, which is the expected answer here; the verdict and the count of differing points go
# to $(3)/points.txt, and a run that gives neither fails.
define count_changed_points
	rm -rf $(3) && mkdir -p $(3)/inputs
	cp $(1) $(3)/inputs/frozen.v && cp $(2) $(3)/inputs/patched.v
	cd $(3) && $(EQUIVALENCE) inputs/frozen.v inputs/patched.v --top minehead_iwf \
	  $(addprefix --lib ,$(EQUIVALENCE_LIBS)) --paired --clock clk_pkt --clock clk_odu --clock pclk \
	  --const scan_en=0 --const scan_mode=0 --const scan_clk=0 --report report.json --log check.log \
	  --threads $(THREADS) --wall 1800 > run.log 2>&1; echo $$? > exit_code
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  print(report["verdict"], report["diagnosis"]["failing_found"])' $(3)/report.json > $(3)/points.txt
endef
