MODEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR ?= $(abspath $(MODEL_DIR)/../build/model)
THREADS ?= 4
TIME_LIMIT ?= 300
RUMUR ?= rumur
CC := cc
CFLAGS := -O2 -mcx16

MODELS := link pipeline pipeline_rl10

.PHONY: all clean
.DELETE_ON_ERROR:
.SECONDARY:

all: $(MODELS:%=$(BUILD_DIR)/%.pass)

$(BUILD_DIR):
	mkdir -p $@

$(BUILD_DIR)/%.m: $(MODEL_DIR)/%.m | $(BUILD_DIR)
	cp $< $@

# Same pipeline at RL 10, where the read slot still falls before the freeze. It
# leaves out AP and a PRE with accesses in flight, which the RL 8 run covers, to
# stay well inside the time limit.
$(BUILD_DIR)/pipeline_rl10.m: $(MODEL_DIR)/pipeline.m | $(BUILD_DIR)
	sed -e 's/^  RL: 8;/  RL: 10;/' -e 's/^  PRE_IN_FLIGHT: true;/  PRE_IN_FLIGHT: false;/' \
	    -e 's/^  AUTO_PRECHARGE: true;/  AUTO_PRECHARGE: false;/' $< > $@
	grep -q '^  RL: 10;' $@
	grep -q '^  PRE_IN_FLIGHT: false;' $@
	grep -q '^  AUTO_PRECHARGE: false;' $@

$(BUILD_DIR)/%.c: $(BUILD_DIR)/%.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection off --output $@ $<

$(BUILD_DIR)/%.verifier: $(BUILD_DIR)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD_DIR)/%.pass: $(BUILD_DIR)/%.verifier
	timeout $(TIME_LIMIT) $< > $(BUILD_DIR)/$*.log 2>&1
	grep -q 'No error found' $(BUILD_DIR)/$*.log
	@echo "$*: $$(grep 'states, ' $(BUILD_DIR)/$*.log | tr -d '\t')"
	touch $@

clean:
	rm -f $(MODELS:%=$(BUILD_DIR)/%.*)
