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

# same pipeline at RL 10, where the read slot still falls before the freeze
$(BUILD_DIR)/pipeline_rl10.m: $(MODEL_DIR)/pipeline.m | $(BUILD_DIR)
	sed 's/^  RL: 8;/  RL: 10;/' $< > $@
	grep -q '^  RL: 10;' $@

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
