# Murphi models of the packet rules and the sequence loop (make model, outside CI)

MODEL_DIR := build/model
MODEL_THREADS ?= 4
MODEL_NAMES := packet_rules loop_pipeline

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.log)

$(MODEL_DIR)/%.c: model/%.m
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# A model that runs past five minutes fails, as does any error it reports.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%
	timeout 300 ./$< > $@.partial 2>&1 || { tail -n 40 $@.partial; exit 1; }
	grep -q "No error found" $@.partial
	mv $@.partial $@
	tail -n 4 $@

.SECONDARY: $(MODEL_NAMES:%=$(MODEL_DIR)/%.c) $(MODEL_NAMES:%=$(MODEL_DIR)/%)
