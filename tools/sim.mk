# Simulator checks of the routed scan chains, the RTL's resets, its drop counters and its scheduler,
# also run alone (make -f tools/sim.mk)

SIMULATOR ?= poppy
SIM_THREADS ?= 4
SIM_SEED ?= 1
SIM_TIMEOUT ?= 300
FLOW_DIR ?= build/flow
KIT_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

SIM_RUN = timeout $(SIM_TIMEOUT) $(SIMULATOR) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
  --timescale 1ns/1ps

.PHONY: scan-shift xcheck counter-race packet-flood resync-burst scheduler-class fifo-cut idle-markers port-rules tlast-count bench-assert \
  bench-faults sequence-rules rollback-first walk-duplicate first-malformed unaccepted-last collisions rollback-flush \
  playout-priority flush-resync playout-rules walk-eligibility register-rules held-fields

# The RTL's clock gate is named for the LVT cell, so a one-line wrapper maps it to the kit's RVT model.
# The kit's RAM models OR each write into the old word, so a word written over unknown contents stays
# partly unknown. The two used as they come get a run-time copy that writes plainly, as the sign-off
# command corrects them too. $(1) is the folder of the copies.
define kit_copies
	mkdir -p $(1)
	printf '%s\n' 'module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);' \
	  '  ICGx1_ASAP7_75t_R u_cell (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));' 'endmodule' \
	  > $(1)/cell_names.v
	for ram in fakeram7_256x256 fakeram7_256x32; do \
	  sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $(KIT_VERILOG)/$$ram.v \
	    > $(1)/$$ram.v && grep -q 'mem\[addr_in\] <= wd_in;' $(1)/$$ram.v || exit 1; \
	done
endef

# Scan shift
SCAN_DIR ?= build/scan
SCAN_NETLIST ?= $(FLOW_DIR)/6_final.v
SCAN_RECORD ?= $(FLOW_DIR)/3_1_scan.log

# The kit models only its RVT cells. Without timing every threshold voltage has the same function, so
# the netlist's LVT and SLVT cells are renamed to their RVT twins in a copy.
scan-shift:
	@test -f $(SCAN_NETLIST) || { echo "scan-shift: no routed netlist $(SCAN_NETLIST)"; exit 1; }
	@test -f $(SCAN_RECORD) || { echo "scan-shift: no record of the chains $(SCAN_RECORD)"; exit 1; }
	mkdir -p $(SCAN_DIR)
	sed -E 's/^( *[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' $(SCAN_NETLIST) > $(SCAN_DIR)/netlist.v
	grep '^scan: chain' $(SCAN_RECORD) | awk '{ sub(",", "", $$3); printf "+chain_length_%d=%d\n", $$3, $$4 }' \
	  > $(SCAN_DIR)/chain_lengths.txt
	@test $$(wc -l < $(SCAN_DIR)/chain_lengths.txt) -eq 16 || \
	  { echo "scan-shift: $(SCAN_RECORD) records $$(wc -l < $(SCAN_DIR)/chain_lengths.txt) chains, not 16"; exit 1; }
	@flops=$$(grep -cE '^ *SDFH[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ ' $(SCAN_DIR)/netlist.v); \
	  recorded=$$(awk -F= '{ sum += $$2 } END { print sum + 0 }' $(SCAN_DIR)/chain_lengths.txt); \
	  test "$$flops" -eq "$$recorded" || \
	  { echo "scan-shift: the netlist has $$flops scan flops and the recorded chains $$recorded"; exit 1; }
	$(SIM_RUN) -f tests/scan_shift.f $(SCAN_DIR)/netlist.v --top scan_shift_tb -nospecify --seed $(SIM_SEED) \
	  $$(cat $(SCAN_DIR)/chain_lengths.txt) > $(SCAN_DIR)/scan_shift.log 2>&1 || \
	  { status=$$?; grep -v '^warning: ce_in' $(SCAN_DIR)/scan_shift.log | tail -n 40; \
	    echo "scan-shift: the simulator ended with $$status"; exit 1; }
	@sed -n '/^chain  recorded/,$$p' $(SCAN_DIR)/scan_shift.log
	@grep -q '^scan shift: 16 passed, 0 failed' $(SCAN_DIR)/scan_shift.log || \
	  { echo "scan-shift: no passing result in $(SCAN_DIR)/scan_shift.log"; exit 1; }

# Resets from X
XCHECK_DIR ?= build/xcheck
XCHECK_RTL_DIR ?= rtl
XCHECK_SEEDS ?= 1 2 3 4 5 6 7 8
XCHECK_RTL = $(patsubst rtl/%,$(XCHECK_RTL_DIR)/%,$(RTL_FILES))
# Every output the bench declares, and the bench's own checks as one more
XCHECK_CHECKS = $(shell awk '/localparam int OUTPUTS = [0-9]+;/ { print $$5 + 1 }' tests/reset_xcheck_tb.sv)

# Each seed starts the clocks at other phases
xcheck:
	$(call kit_copies,$(XCHECK_DIR))
	status=0; \
	for seed in $(XCHECK_SEEDS); do \
	  log=$(XCHECK_DIR)/reset_xcheck_$$seed.log; \
	  $(SIM_RUN) -f tests/reset_xcheck.f -v $(XCHECK_DIR)/fakeram7_256x256.v -v $(XCHECK_DIR)/fakeram7_256x32.v \
	    $(XCHECK_DIR)/cell_names.v $(XCHECK_RTL) --top reset_xcheck_tb --seed $$seed > $$log 2>&1 || \
	    { code=$$?; grep -v '^warning: ce_in' $$log | tail -n 40; \
	      echo "xcheck: seed $$seed, the simulator ended with $$code"; status=1; continue; }; \
	  grep -q '^reset xcheck: $(XCHECK_CHECKS) passed, 0 failed' $$log || \
	    { echo "xcheck: seed $$seed, no passing result in $$log"; status=1; }; \
	  echo "seed $$seed: $$(grep '^reset xcheck:' $$log)"; \
	done; \
	exit $$status

# Drop counters against a flow disable
COUNTER_DIR ?= build/counter_race
COUNTER_RTL_DIR ?= rtl
COUNTER_TIMEOUT ?= 60
COUNTER_CASES := 9
COUNTER_RTL = $(patsubst rtl/%,$(COUNTER_RTL_DIR)/%,$(RTL_FILES))

# The run passes only if the simulator ends with 0 and the one result line counts every case passed
counter-race:
	$(call kit_copies,$(COUNTER_DIR))
	@log=$(COUNTER_DIR)/counter_race.log; \
	timeout $(COUNTER_TIMEOUT) $(SIMULATOR) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	  --timescale 1ns/1ps --cache $(COUNTER_DIR)/cache -f tests/counter_race.f \
	  -v $(COUNTER_DIR)/fakeram7_256x256.v -v $(COUNTER_DIR)/fakeram7_256x32.v $(COUNTER_DIR)/cell_names.v \
	  $(COUNTER_RTL) --top counter_race_tb --seed $(SIM_SEED) > $$log 2>&1; \
	code=$$?; \
	results=$$(grep -c '^counter race: [0-9]* passed, [0-9]* failed$$' $$log); \
	if [ $$code -eq 0 ] && [ $$results -eq 1 ] && grep -q '^counter race: $(COUNTER_CASES) passed, 0 failed$$' $$log; then \
	  grep '^counter race:' $$log; \
	else \
	  grep '^FAIL \|^ERROR' $$log; \
	  [ $$results -eq 1 ] || grep -v '^warning: ce_in' $$log | tail -n 40; \
	  grep '^counter race:' $$log; \
	  [ $$code -ne 124 ] || echo "counter-race: time-out after $(COUNTER_TIMEOUT) s"; \
	  echo "counter-race: the simulator ended with $$code, $$results result lines in $$log"; \
	  exit 1; \
	fi

# Counter read and playout during a flood of two-word packets. A measurement: the run fails only if the
# simulator does not end with 0, both result lines are not there or the testbench counts an error.
FLOOD_DIR ?= build/packet_flood
FLOOD_RTL_DIR ?= rtl
FLOOD_TIMEOUT ?= 120
FLOOD_RTL = $(patsubst rtl/%,$(FLOOD_RTL_DIR)/%,$(RTL_FILES))

packet-flood:
	$(call kit_copies,$(FLOOD_DIR))
	@log=$(FLOOD_DIR)/packet_flood.log; \
	timeout $(FLOOD_TIMEOUT) $(SIMULATOR) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	  --timescale 1ns/1ps --cache $(FLOOD_DIR)/cache -f tests/packet_flood.f \
	  -v $(FLOOD_DIR)/fakeram7_256x256.v -v $(FLOOD_DIR)/fakeram7_256x32.v $(FLOOD_DIR)/cell_names.v \
	  $(FLOOD_RTL) --top packet_flood_tb --seed $(SIM_SEED) > $$log 2>&1; \
	code=$$?; \
	results=$$(grep -c '^packet flood: ' $$log); \
	grep '^packet flood: \|^ERROR' $$log; \
	if [ $$code -ne 0 ] || [ $$results -ne 2 ] || ! grep -q '^packet flood: .*, 0 errors$$' $$log; then \
	  [ $$results -eq 2 ] || grep -v '^warning: ce_in' $$log | tail -n 40; \
	  [ $$code -ne 124 ] || echo "packet-flood: time-out after $(FLOOD_TIMEOUT) s"; \
	  echo "packet-flood: the simulator ended with $$code, $$results result lines in $$log"; \
	  exit 1; \
	fi

# Counter reads against bursts of resynchronizations over every flow, the flood's testbench with +burst. A
# measurement: the run fails only if the simulator does not end with 0, the result lines are not all
# there, or the testbench counts an error (a burst that does not resynchronize every flow is one).
BURST_DIR ?= build/resync_burst
BURST_RTL_DIR ?= rtl
BURST_TIMEOUT ?= 120
BURST_TRIALS := 8
BURST_RTL = $(patsubst rtl/%,$(BURST_RTL_DIR)/%,$(RTL_FILES))

resync-burst:
	$(call kit_copies,$(BURST_DIR))
	@log=$(BURST_DIR)/resync_burst.log; \
	timeout $(BURST_TIMEOUT) $(SIMULATOR) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	  --timescale 1ns/1ps --cache $(BURST_DIR)/cache -f tests/packet_flood.f \
	  -v $(BURST_DIR)/fakeram7_256x256.v -v $(BURST_DIR)/fakeram7_256x32.v $(BURST_DIR)/cell_names.v \
	  $(BURST_RTL) --top packet_flood_tb --seed $(SIM_SEED) +burst > $$log 2>&1; \
	code=$$?; \
	results=$$(grep -c '^resync burst: ' $$log); \
	grep '^resync burst: \|^ERROR' $$log; \
	if [ $$code -ne 0 ] || [ $$results -ne $$(( $(BURST_TRIALS) + 2 )) ] || ! grep -q '^resync burst: longest .*, 0 errors$$' $$log; then \
	  [ $$results -eq $$(( $(BURST_TRIALS) + 2 )) ] || grep -v '^warning: ce_in' $$log | tail -n 40; \
	  [ $$code -ne 124 ] || echo "resync-burst: time-out after $(BURST_TIMEOUT) s"; \
	  echo "resync-burst: the simulator ended with $$code, $$results result lines in $$log"; \
	  exit 1; \
	fi

# Scheduler's top class against a mapper stall
SCHEDULER_DIR ?= build/scheduler_class
SCHEDULER_RTL_DIR ?= rtl
SCHEDULER_TIMEOUT ?= 60
SCHEDULER_CASES := 4
SCHEDULER_RTL = $(patsubst rtl/%,$(SCHEDULER_RTL_DIR)/%,$(RTL_FILES))

scheduler-class:
	$(call kit_copies,$(SCHEDULER_DIR))
	@log=$(SCHEDULER_DIR)/scheduler_class.log; \
	timeout $(SCHEDULER_TIMEOUT) $(SIMULATOR) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	  --timescale 1ns/1ps --cache $(SCHEDULER_DIR)/cache -f tests/scheduler_class.f \
	  -v $(SCHEDULER_DIR)/fakeram7_256x256.v -v $(SCHEDULER_DIR)/fakeram7_256x32.v $(SCHEDULER_DIR)/cell_names.v \
	  $(SCHEDULER_RTL) --top scheduler_class_tb --seed $(SIM_SEED) > $$log 2>&1; \
	code=$$?; \
	results=$$(grep -c '^scheduler class: [0-9]* passed, [0-9]* failed$$' $$log); \
	if [ $$code -eq 0 ] && [ $$results -eq 1 ] && grep -q '^scheduler class: $(SCHEDULER_CASES) passed, 0 failed$$' $$log; then \
	  grep '^PASS \|^scheduler class:' $$log; \
	else \
	  grep '^PASS \|^FAIL \|^ERROR' $$log | head -n 40; \
	  [ $$results -eq 1 ] || grep -v '^warning: ce_in' $$log | tail -n 40; \
	  grep '^scheduler class:' $$log; \
	  [ $$code -ne 124 ] || echo "scheduler-class: time-out after $(SCHEDULER_TIMEOUT) s"; \
	  echo "scheduler-class: the simulator ended with $$code, $$results result lines in $$log"; \
	  exit 1; \
	fi

# Egress FIFO reset against a segment being written, with rst_odu_n pulses shorter than its minimum
FIFO_CUT_DIR ?= build/fifo_cut
FIFO_CUT_RTL_DIR ?= rtl
FIFO_CUT_TIMEOUT ?= 60
FIFO_CUT_CASES := 50
FIFO_CUT_RTL = $(patsubst rtl/%,$(FIFO_CUT_RTL_DIR)/%,$(RTL_FILES))

# The run passes only if the simulator ends with 0 and the one result line counts every case passed
fifo-cut:
	$(call kit_copies,$(FIFO_CUT_DIR))
	@log=$(FIFO_CUT_DIR)/fifo_cut.log; \
	timeout $(FIFO_CUT_TIMEOUT) $(SIMULATOR) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	  --timescale 1ns/1ps --cache $(FIFO_CUT_DIR)/cache -f tests/fifo_cut.f \
	  -v $(FIFO_CUT_DIR)/fakeram7_256x256.v -v $(FIFO_CUT_DIR)/fakeram7_256x32.v $(FIFO_CUT_DIR)/cell_names.v \
	  $(FIFO_CUT_RTL) --top fifo_cut_tb --seed $(SIM_SEED) > $$log 2>&1; \
	code=$$?; \
	results=$$(grep -c '^fifo cut: [0-9]* passed, [0-9]* failed$$' $$log); \
	if [ $$code -eq 0 ] && [ $$results -eq 1 ] && grep -q '^fifo cut: $(FIFO_CUT_CASES) passed, 0 failed$$' $$log; then \
	  grep '^PASS reach\|^PASS end\|^fifo cut:' $$log; \
	else \
	  grep '^PASS \|^FAIL \|^ERROR' $$log | head -n 40; \
	  [ $$results -eq 1 ] || grep -v '^warning: ce_in' $$log | tail -n 40; \
	  grep '^fifo cut:' $$log; \
	  [ $$code -ne 124 ] || echo "fifo-cut: time-out after $(FIFO_CUT_TIMEOUT) s"; \
	  echo "fifo-cut: the simulator ended with $$code, $$results result lines in $$log"; \
	  exit 1; \
	fi

# The FIFO cut test's line on the markers while odu_valid is low, from a run of its own. It passes only
# if the simulator ends with 0 after all the cut cases passed and the one such line says PASS.
IDLE_MARKERS_DIR ?= build/idle_markers
IDLE_MARKERS_RTL_DIR ?= rtl
IDLE_MARKERS_RTL = $(patsubst rtl/%,$(IDLE_MARKERS_RTL_DIR)/%,$(RTL_FILES))

idle-markers:
	$(call kit_copies,$(IDLE_MARKERS_DIR))
	@log=$(IDLE_MARKERS_DIR)/fifo_cut.log; \
	timeout $(FIFO_CUT_TIMEOUT) $(SIMULATOR) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	  --timescale 1ns/1ps --cache $(IDLE_MARKERS_DIR)/cache -f tests/fifo_cut.f \
	  -v $(IDLE_MARKERS_DIR)/fakeram7_256x256.v -v $(IDLE_MARKERS_DIR)/fakeram7_256x32.v $(IDLE_MARKERS_DIR)/cell_names.v \
	  $(IDLE_MARKERS_RTL) --top fifo_cut_tb --seed $(SIM_SEED) > $$log 2>&1; \
	code=$$?; \
	lines=$$(grep -c '^idle markers: ' $$log); \
	grep '^idle markers: \|^fifo cut:' $$log; \
	if [ $$code -eq 0 ] && [ $$lines -eq 1 ] && grep -q '^idle markers: PASS, ' $$log; then \
	  true; \
	else \
	  [ $$code -ne 124 ] || echo "idle-markers: time-out after $(FIFO_CUT_TIMEOUT) s"; \
	  echo "idle-markers: failed; the simulator ended with $$code, $$lines idle marker lines in $$log"; \
	  exit 1; \
	fi

# Directed test of the west and north ports' rules. port-rules passes only if the simulator ends with 0
# and the one result line counts every case passed; tlast-count and held-fields run it in folders of their
# own and each judges only its line: when counter 0 takes a packet without pkt_tlast on word 4, and
# whether the bridge's held fields change while the register file can see the request.
PORT_RULES_DIR ?= build/port_rules
PORT_RULES_RTL_DIR ?= rtl
PORT_RULES_TIMEOUT ?= 60
PORT_RULES_CASES := 85
PORT_RULES_RTL = $(patsubst rtl/%,$(PORT_RULES_RTL_DIR)/%,$(RTL_FILES))
TLAST_COUNT_DIR ?= build/tlast_count
HELD_FIELDS_DIR ?= build/held_fields

define port_rules_run
	$(call kit_copies,$(1))
	timeout $(PORT_RULES_TIMEOUT) $(SIMULATOR) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	  --timescale 1ns/1ps --cache $(1)/cache -f tests/port_rules.f \
	  -v $(1)/fakeram7_256x256.v -v $(1)/fakeram7_256x32.v $(1)/cell_names.v \
	  $(PORT_RULES_RTL) --top port_rules_tb --seed $(SIM_SEED) > $(1)/port_rules.log 2>&1; \
	echo $$? > $(1)/port_rules.code
endef

port-rules:
	@$(call port_rules_run,$(PORT_RULES_DIR))
	@log=$(PORT_RULES_DIR)/port_rules.log; code=$$(cat $(PORT_RULES_DIR)/port_rules.code); \
	results=$$(grep -c '^port rules: [0-9]* passed, [0-9]* failed$$' $$log); \
	if [ $$code -eq 0 ] && [ $$results -eq 1 ] && grep -q '^port rules: $(PORT_RULES_CASES) passed, 0 failed$$' $$log; then \
	  grep '^port rules:' $$log; \
	else \
	  grep '^FAIL \|^ERROR' $$log | head -n 40; \
	  [ $$results -eq 1 ] || grep -v '^warning: ce_in' $$log | tail -n 40; \
	  grep '^port rules:' $$log; \
	  [ $$code -ne 124 ] || echo "port-rules: time-out after $(PORT_RULES_TIMEOUT) s"; \
	  echo "port-rules: the simulator ended with $$code, $$results result lines in $$log"; \
	  exit 1; \
	fi

tlast-count:
	@$(call port_rules_run,$(TLAST_COUNT_DIR))
	@log=$(TLAST_COUNT_DIR)/port_rules.log; code=$$(cat $(TLAST_COUNT_DIR)/port_rules.code); \
	lines=$$(grep -c '^count at tlast: ' $$log); \
	grep '^count at tlast: \|^port rules:' $$log; \
	if [ $$code -eq 0 ] && [ $$lines -eq 1 ] && grep -q '^count at tlast: PASS, ' $$log; then \
	  true; \
	else \
	  [ $$code -ne 124 ] || echo "tlast-count: time-out after $(PORT_RULES_TIMEOUT) s"; \
	  echo "tlast-count: failed; the simulator ended with $$code, $$lines count lines in $$log"; \
	  exit 1; \
	fi

held-fields:
	@$(call port_rules_run,$(HELD_FIELDS_DIR))
	@log=$(HELD_FIELDS_DIR)/port_rules.log; code=$$(cat $(HELD_FIELDS_DIR)/port_rules.code); \
	lines=$$(grep -c '^held fields: ' $$log); \
	grep '^held fields: \|^port rules:' $$log; \
	if [ $$code -eq 0 ] && [ $$lines -eq 1 ] && grep -q '^held fields: PASS, ' $$log; then \
	  true; \
	else \
	  [ $$code -ne 124 ] || echo "held-fields: time-out after $(PORT_RULES_TIMEOUT) s"; \
	  echo "held-fields: failed; the simulator ended with $$code, $$lines such lines in $$log"; \
	  exit 1; \
	fi

# Directed test of the sequence window's rules. sequence-rules passes only if the simulator ends with 0
# and the one result line counts every case passed; rollback-first, walk-duplicate, first-malformed and
# unaccepted-last run it in folders of their own and each judges only its own line.
SEQUENCE_RULES_DIR ?= build/sequence_rules
SEQUENCE_RULES_RTL_DIR ?= rtl
SEQUENCE_RULES_TIMEOUT ?= 60
SEQUENCE_RULES_CASES := 43
SEQUENCE_RULES_RTL = $(patsubst rtl/%,$(SEQUENCE_RULES_RTL_DIR)/%,$(RTL_FILES))
ROLLBACK_FIRST_DIR ?= build/rollback_first
WALK_DUPLICATE_DIR ?= build/walk_duplicate
FIRST_MALFORMED_DIR ?= build/first_malformed
UNACCEPTED_LAST_DIR ?= build/unaccepted_last

define sequence_rules_run
	$(call kit_copies,$(1))
	timeout $(SEQUENCE_RULES_TIMEOUT) $(SIMULATOR) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	  --timescale 1ns/1ps --cache $(1)/cache -f tests/sequence_rules.f \
	  -v $(1)/fakeram7_256x256.v -v $(1)/fakeram7_256x32.v $(1)/cell_names.v \
	  $(SEQUENCE_RULES_RTL) --top sequence_rules_tb --seed $(SIM_SEED) > $(1)/sequence_rules.log 2>&1; \
	echo $$? > $(1)/sequence_rules.code
endef

# $(1) folder, $(2) the line's name, $(3) the target's name: the run must end with 0 and print the line
# once, with PASS
define sequence_line_judge
	@log=$(1)/sequence_rules.log; code=$$(cat $(1)/sequence_rules.code); \
	lines=$$(grep -c '^$(2): ' $$log); \
	grep '^$(2): \|^sequence rules:' $$log; \
	if [ $$code -eq 0 ] && [ $$lines -eq 1 ] && grep -q '^$(2): PASS, ' $$log; then \
	  true; \
	else \
	  [ $$code -ne 124 ] || echo "$(3): time-out after $(SEQUENCE_RULES_TIMEOUT) s"; \
	  echo "$(3): failed; the simulator ended with $$code, $$lines such lines in $$log"; \
	  exit 1; \
	fi
endef

sequence-rules:
	@$(call sequence_rules_run,$(SEQUENCE_RULES_DIR))
	@log=$(SEQUENCE_RULES_DIR)/sequence_rules.log; code=$$(cat $(SEQUENCE_RULES_DIR)/sequence_rules.code); \
	results=$$(grep -c '^sequence rules: [0-9]* passed, [0-9]* failed$$' $$log); \
	if [ $$code -eq 0 ] && [ $$results -eq 1 ] && grep -q '^sequence rules: $(SEQUENCE_RULES_CASES) passed, 0 failed$$' $$log; then \
	  grep '^sequence rules:' $$log; \
	else \
	  grep '^FAIL \|^ERROR' $$log | head -n 40; \
	  [ $$results -eq 1 ] || grep -v '^warning: ce_in' $$log | tail -n 40; \
	  grep '^sequence rules:' $$log; \
	  [ $$code -ne 124 ] || echo "sequence-rules: time-out after $(SEQUENCE_RULES_TIMEOUT) s"; \
	  echo "sequence-rules: the simulator ended with $$code, $$results result lines in $$log"; \
	  exit 1; \
	fi

rollback-first:
	@$(call sequence_rules_run,$(ROLLBACK_FIRST_DIR))
	$(call sequence_line_judge,$(ROLLBACK_FIRST_DIR),rollback first,rollback-first)

walk-duplicate:
	@$(call sequence_rules_run,$(WALK_DUPLICATE_DIR))
	$(call sequence_line_judge,$(WALK_DUPLICATE_DIR),walk duplicate,walk-duplicate)

first-malformed:
	@$(call sequence_rules_run,$(FIRST_MALFORMED_DIR))
	$(call sequence_line_judge,$(FIRST_MALFORMED_DIR),first malformed,first-malformed)

unaccepted-last:
	@$(call sequence_rules_run,$(UNACCEPTED_LAST_DIR))
	$(call sequence_line_judge,$(UNACCEPTED_LAST_DIR),unaccepted last,unaccepted-last)

# Directed test of requests that meet. collisions passes only if the simulator ends with 0 and the one
# result line counts every case passed; rollback-flush, playout-priority and flush-resync run it in folders
# of their own and each judges only its own line.
COLLISIONS_DIR ?= build/collisions
COLLISIONS_RTL_DIR ?= rtl
COLLISIONS_TIMEOUT ?= 120
COLLISIONS_CASES := 193
COLLISIONS_RTL = $(patsubst rtl/%,$(COLLISIONS_RTL_DIR)/%,$(RTL_FILES))
ROLLBACK_FLUSH_DIR ?= build/rollback_flush
PLAYOUT_PRIORITY_DIR ?= build/playout_priority
FLUSH_RESYNC_DIR ?= build/flush_resync

define collisions_run
	$(call kit_copies,$(1))
	timeout $(COLLISIONS_TIMEOUT) $(SIMULATOR) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	  --timescale 1ns/1ps --cache $(1)/cache -f tests/collisions.f \
	  -v $(1)/fakeram7_256x256.v -v $(1)/fakeram7_256x32.v $(1)/cell_names.v \
	  $(COLLISIONS_RTL) --top collisions_tb --seed $(SIM_SEED) > $(1)/collisions.log 2>&1; \
	echo $$? > $(1)/collisions.code
endef

# $(1) folder, $(2) the line's name, $(3) the target's name: the run must end with 0 and print the line
# once, with PASS
define collisions_line_judge
	@log=$(1)/collisions.log; code=$$(cat $(1)/collisions.code); \
	lines=$$(grep -c '^$(2): ' $$log); \
	grep '^$(2): \|^collisions:' $$log; \
	if [ $$code -eq 0 ] && [ $$lines -eq 1 ] && grep -q '^$(2): PASS, ' $$log; then \
	  true; \
	else \
	  [ $$code -ne 124 ] || echo "$(3): time-out after $(COLLISIONS_TIMEOUT) s"; \
	  echo "$(3): failed; the simulator ended with $$code, $$lines such lines in $$log"; \
	  exit 1; \
	fi
endef

collisions:
	@$(call collisions_run,$(COLLISIONS_DIR))
	@log=$(COLLISIONS_DIR)/collisions.log; code=$$(cat $(COLLISIONS_DIR)/collisions.code); \
	results=$$(grep -c '^collisions: [0-9]* passed, [0-9]* failed$$' $$log); \
	if [ $$code -eq 0 ] && [ $$results -eq 1 ] && grep -q '^collisions: $(COLLISIONS_CASES) passed, 0 failed$$' $$log; then \
	  grep '^collisions:' $$log; \
	else \
	  grep '^FAIL \|^ERROR' $$log | head -n 40; \
	  [ $$results -eq 1 ] || grep -v '^warning: ce_in' $$log | tail -n 40; \
	  grep '^collisions:' $$log; \
	  [ $$code -ne 124 ] || echo "collisions: time-out after $(COLLISIONS_TIMEOUT) s"; \
	  echo "collisions: the simulator ended with $$code, $$results result lines in $$log"; \
	  exit 1; \
	fi

rollback-flush:
	@$(call collisions_run,$(ROLLBACK_FLUSH_DIR))
	$(call collisions_line_judge,$(ROLLBACK_FLUSH_DIR),rollback flush,rollback-flush)

playout-priority:
	@$(call collisions_run,$(PLAYOUT_PRIORITY_DIR))
	$(call collisions_line_judge,$(PLAYOUT_PRIORITY_DIR),playout priority,playout-priority)

flush-resync:
	@$(call collisions_run,$(FLUSH_RESYNC_DIR))
	$(call collisions_line_judge,$(FLUSH_RESYNC_DIR),flush resync,flush-resync)

# Directed test of the playout's scheduler, frame alignment and room rules. playout-rules passes only if
# the simulator ends with 0 and the one result line counts every case passed; walk-eligibility runs it in
# a folder of its own and judges only its line.
PLAYOUT_RULES_DIR ?= build/playout_rules
PLAYOUT_RULES_RTL_DIR ?= rtl
PLAYOUT_RULES_TIMEOUT ?= 120
PLAYOUT_RULES_CASES := 13
PLAYOUT_RULES_RTL = $(patsubst rtl/%,$(PLAYOUT_RULES_RTL_DIR)/%,$(RTL_FILES))
WALK_ELIGIBILITY_DIR ?= build/walk_eligibility

define playout_rules_run
	$(call kit_copies,$(1))
	timeout $(PLAYOUT_RULES_TIMEOUT) $(SIMULATOR) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	  --timescale 1ns/1ps --cache $(1)/cache -f tests/playout_rules.f \
	  -v $(1)/fakeram7_256x256.v -v $(1)/fakeram7_256x32.v $(1)/cell_names.v \
	  $(PLAYOUT_RULES_RTL) --top playout_rules_tb --seed $(SIM_SEED) > $(1)/playout_rules.log 2>&1; \
	echo $$? > $(1)/playout_rules.code
endef

playout-rules:
	@$(call playout_rules_run,$(PLAYOUT_RULES_DIR))
	@log=$(PLAYOUT_RULES_DIR)/playout_rules.log; code=$$(cat $(PLAYOUT_RULES_DIR)/playout_rules.code); \
	results=$$(grep -c '^playout rules: [0-9]* passed, [0-9]* failed$$' $$log); \
	if [ $$code -eq 0 ] && [ $$results -eq 1 ] && grep -q '^playout rules: $(PLAYOUT_RULES_CASES) passed, 0 failed$$' $$log; then \
	  grep '^playout rules:' $$log; \
	else \
	  grep '^FAIL \|^ERROR' $$log | head -n 40; \
	  [ $$results -eq 1 ] || grep -v '^warning: ce_in' $$log | tail -n 40; \
	  grep '^playout rules:' $$log; \
	  [ $$code -ne 124 ] || echo "playout-rules: time-out after $(PLAYOUT_RULES_TIMEOUT) s"; \
	  echo "playout-rules: the simulator ended with $$code, $$results result lines in $$log"; \
	  exit 1; \
	fi

walk-eligibility:
	@$(call playout_rules_run,$(WALK_ELIGIBILITY_DIR))
	@log=$(WALK_ELIGIBILITY_DIR)/playout_rules.log; code=$$(cat $(WALK_ELIGIBILITY_DIR)/playout_rules.code); \
	lines=$$(grep -c '^walk eligibility: ' $$log); \
	grep '^walk eligibility: \|^playout rules:' $$log; \
	if [ $$code -eq 0 ] && [ $$lines -eq 1 ] && grep -q '^walk eligibility: PASS, ' $$log; then \
	  true; \
	else \
	  [ $$code -ne 124 ] || echo "walk-eligibility: time-out after $(PLAYOUT_RULES_TIMEOUT) s"; \
	  echo "walk-eligibility: failed; the simulator ended with $$code, $$lines such lines in $$log"; \
	  exit 1; \
	fi

# Directed test of the register map, the label lookup and the packet header's fields. register-rules
# passes only if the simulator ends with 0 and the one result line counts every case passed.
REGISTER_RULES_DIR ?= build/register_rules
REGISTER_RULES_RTL_DIR ?= rtl
REGISTER_RULES_TIMEOUT ?= 120
REGISTER_RULES_CASES := 49
REGISTER_RULES_RTL = $(patsubst rtl/%,$(REGISTER_RULES_RTL_DIR)/%,$(RTL_FILES))

register-rules:
	$(call kit_copies,$(REGISTER_RULES_DIR))
	@timeout $(REGISTER_RULES_TIMEOUT) $(SIMULATOR) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	  --timescale 1ns/1ps --cache $(REGISTER_RULES_DIR)/cache -f tests/register_rules.f \
	  -v $(REGISTER_RULES_DIR)/fakeram7_256x256.v -v $(REGISTER_RULES_DIR)/fakeram7_256x32.v \
	  $(REGISTER_RULES_DIR)/cell_names.v $(REGISTER_RULES_RTL) --top register_rules_tb --seed $(SIM_SEED) \
	  > $(REGISTER_RULES_DIR)/register_rules.log 2>&1; \
	code=$$?; log=$(REGISTER_RULES_DIR)/register_rules.log; \
	results=$$(grep -c '^register rules: [0-9]* passed, [0-9]* failed$$' $$log); \
	if [ $$code -eq 0 ] && [ $$results -eq 1 ] && grep -q '^register rules: $(REGISTER_RULES_CASES) passed, 0 failed$$' $$log; then \
	  grep '^register rules:' $$log; \
	else \
	  grep '^FAIL \|^ERROR' $$log | head -n 40; \
	  [ $$results -eq 1 ] || grep -v '^warning: ce_in' $$log | tail -n 40; \
	  grep '^register rules:' $$log; \
	  [ $$code -ne 124 ] || echo "register-rules: time-out after $(REGISTER_RULES_TIMEOUT) s"; \
	  echo "register-rules: the simulator ended with $$code, $$results result lines in $$log"; \
	  exit 1; \
	fi

# Bench with the RTL's assertions, in four states
BENCH_DIR ?= build/bench_assert
BENCH_RTL_DIR ?= rtl
BENCH_RTL = $(patsubst rtl/%,$(BENCH_RTL_DIR)/%,$(RTL_FILES))
BENCH_TIMEOUT ?= 600
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_TB_DIR ?= tb
BENCH_TB = $(patsubst tb/%,$(BENCH_TB_DIR)/%,$(BENCH_FILES))
BENCH_TOP = $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_MODELS = -v $(KIT_VERILOG)/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  -v $(KIT_VERILOG)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v -v models/fakeram7_64x256.sv \
  -v models/fakeregfile_64x64.sv -v $(BENCH_DIR)/fakeram7_256x256.v -v $(BENCH_DIR)/fakeram7_256x32.v \
  $(BENCH_DIR)/cell_names.v

# Every run of design.json's bench with its own plusarg and the sign-off clock period last. A run passes
# only if the simulator ends with 0, no assertion failed and the bench printed the run's end and its pass
# line. The bench runs a plusarg it can't read as its default run, so each must name its run.
# BENCH_RUN_LIST and BENCH_RUN_COUNT may name other runs of a patched bench copy.
BENCH_RUN_LIST ?= $(BENCH_RUNS)
BENCH_RUN_COUNT ?= 12
bench-assert:
	$(call kit_copies,$(BENCH_DIR))
	@test $(words $(BENCH_RUN_LIST)) -eq $(BENCH_RUN_COUNT) || \
	  { echo "bench-assert: $(words $(BENCH_RUN_LIST)) bench runs listed, not $(BENCH_RUN_COUNT)"; exit 1; }
	@status=0; \
	for plusarg in $(BENCH_RUN_LIST); do \
	  case $$plusarg in +test=?*) ;; *) echo "bench-assert: $$plusarg names no run"; status=1; continue;; esac; \
	  name=$${plusarg#+test=}; log=$(BENCH_DIR)/$$name.log; start=$$(date +%s.%N); \
	  timeout $(BENCH_TIMEOUT) $(SIMULATOR) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	    --timescale 1ns/1ps --cache $(BENCH_DIR)/cache $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB) \
	    --top $(BENCH_TOP) --seed $(SIM_SEED) $$plusarg +period_ns=0.941 > $$log 2>&1; \
	  code=$$?; seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  failed=$$(grep -c 'ProcAssertFail\|assertion failed' $$log); \
	  if [ $$code -eq 0 ] && [ $$failed -eq 0 ] && grep -q "^run $$name ended" $$log && grep -q '^BENCH PASS' $$log; then \
	    printf '%-13s pass %6.1f s\n' $$name $$seconds; \
	  else \
	    printf '%-13s FAIL %6.1f s (exit %s, %s assertion failures)\n' $$name $$seconds $$code $$failed; \
	    grep -v '^warning: ce_in' $$log | grep -A1 'ERROR\|ProcAssertFail\|assertion failed\|BENCH' | head -n 20; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# Planted egress faults against the bench: each of the 12 runs once on a copy of the RTL whose egress can
# be broken by plusarg (tests/cases/egress_faults.py), to count the words it plays, then once for each
# fault, counted back from that run's last word: the last segment stops after 4 of its 8 words, the last
# segment never leaves, the last ten never leave, or AIS segments follow the last word for good. The
# clean run must pass and print its word count; each fault run must end, by itself or by the bench's
# watchdog, with the fault in effect and BENCH FAIL. A fault the bench passes, one that never took effect, a crash or a time-out fails the target.
BENCH_FAULT_DIR ?= build/bench_faults
BENCH_FAULT_SOURCE ?= rtl
BENCH_FAULT_TB_DIR ?= tb
BENCH_FAULT_RTL = $(patsubst rtl/%,$(BENCH_FAULT_DIR)/rtl/%,$(RTL_FILES))
BENCH_FAULT_TB = $(patsubst tb/%,$(BENCH_FAULT_TB_DIR)/%,$(BENCH_FILES))
BENCH_FAULTS := stall:4 stall:8 stall:80 babble:0

bench-faults: BENCH_DIR = $(BENCH_FAULT_DIR)
bench-faults:
	rm -rf $(BENCH_FAULT_DIR)/rtl
	python3 tests/cases/egress_faults.py $(BENCH_FAULT_SOURCE) $(BENCH_FAULT_DIR)/rtl
	$(call kit_copies,$(BENCH_FAULT_DIR))
	@test $(words $(BENCH_RUNS)) -eq $(BENCH_RUN_COUNT) || \
	  { echo "bench-faults: $(words $(BENCH_RUNS)) bench runs listed, not $(BENCH_RUN_COUNT)"; exit 1; }
	@status=0; planted=0; caught=0; \
	for plusarg in $(BENCH_RUNS); do \
	  case $$plusarg in +test=?*) ;; *) echo "bench-faults: $$plusarg names no run"; status=1; continue;; esac; \
	  name=$${plusarg#+test=}; log=$(BENCH_FAULT_DIR)/$$name.clean.log; \
	  timeout $(BENCH_TIMEOUT) $(SIMULATOR) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	    --timescale 1ns/1ps --cache $(BENCH_FAULT_DIR)/cache $(BENCH_MODELS) $(BENCH_FAULT_RTL) $(BENCH_FAULT_TB) \
	    --top $(BENCH_TOP) --seed $(SIM_SEED) $$plusarg +period_ns=0.941 > $$log 2>&1; \
	  code=$$?; \
	  words=$$(sed -n 's/^egress faults: \([0-9][0-9]*\) words taken, stall 0, babble 0$$/\1/p' $$log); \
	  if [ $$code -ne 0 ] || ! grep -q "^run $$name ended" $$log || ! grep -q '^BENCH PASS' $$log || \
	     [ $$(echo "$$words" | grep -c .) -ne 1 ]; then \
	    echo "bench-faults: $$name without a fault did not pass with one word count (exit $$code, see $$log)"; \
	    status=1; continue; \
	  fi; \
	  for fault in $(BENCH_FAULTS); do \
	    kind=$${fault%%:*}; back=$${fault##*:}; at=$$((words - back)); planted=$$((planted + 1)); \
	    log=$(BENCH_FAULT_DIR)/$$name.$$kind$$back.log; \
	    timeout $(BENCH_TIMEOUT) $(SIMULATOR) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	      --timescale 1ns/1ps --cache $(BENCH_FAULT_DIR)/cache $(BENCH_MODELS) $(BENCH_FAULT_RTL) $(BENCH_FAULT_TB) \
	      --top $(BENCH_TOP) --seed $(SIM_SEED) $$plusarg +period_ns=0.941 +$${kind}_at=$$at > $$log 2>&1; \
	    code=$$?; \
	    if [ $$code -ne 0 ] || ! grep -qE "^(run $$name ended|ERROR watchdog: run $$name still going)" $$log; then \
	      echo "bench-faults: $$name with $$kind at word $$at ended neither by itself nor by the bench's watchdog (exit $$code, see $$log)"; status=1; \
	    elif ! grep -q "^egress faults: .* $$kind 1" $$log; then \
	      echo "bench-faults: $$name with $$kind at word $$at: the fault never took effect"; status=1; \
	    elif grep -q '^BENCH PASS' $$log || ! grep -q '^BENCH FAIL' $$log; then \
	      echo "bench-faults: $$name with $$kind at word $$at of $$words passed the bench"; status=1; \
	    else \
	      caught=$$((caught + 1)); \
	      printf '%-13s %-6s at word %6d of %6d caught: %s\n' $$name $$kind $$at $$words \
	        "$$(grep -m1 '^ERROR' $$log | cut -c1-110)"; \
	    fi; \
	  done; \
	done; \
	echo "bench faults: $$caught of $$planted caught"; \
	[ $$planted -eq $$(( $(BENCH_RUN_COUNT) * $(words $(BENCH_FAULTS)) )) ] || \
	  { echo "bench-faults: $$planted faults planted, not $$(( $(BENCH_RUN_COUNT) * $(words $(BENCH_FAULTS)) ))"; status=1; }; \
	exit $$status
