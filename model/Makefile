# Reorder protocol models

SHELL   := /bin/bash
BUILD   := ../build/model
MODELS  := rob_message rob_cycle
THREADS := 4
LIMIT   := 300

RUMUR   := rumur
CC      := cc
CFLAGS  := -O2 -mcx16

.PHONY: all model clean
.DELETE_ON_ERROR:
.SECONDARY:

all: model

model: $(MODELS:%=$(BUILD)/%.pass)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	@echo "model: generating $*"
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	@echo "model: compiling $*"
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# Fail on an error, a crash or a run past the limit, and keep the log either way.
$(BUILD)/%.pass: $(BUILD)/%
	@echo "model: checking $* (limit $(LIMIT) s, $(THREADS) threads)"
	@rm -f $@
	@set -o pipefail; timeout $(LIMIT) $< 2>&1 | tee $(BUILD)/$*.log | grep --line-buffered -E "thread 0: .*states explored in|cover|No error found|error\(s\) found|failed"; \
	status=$$?; \
	if [ $$status -ne 0 ]; then echo "model: $* FAILED (exit $$status)"; exit 1; fi
	@grep -q "No error found" $(BUILD)/$*.log || { echo "model: $* FAILED (no clean result)"; exit 1; }
	@grep -E "states, .* rules fired" $(BUILD)/$*.log | sed 's/^[[:space:]]*/model: $* /' | tee $@

clean:
	rm -rf $(BUILD)
