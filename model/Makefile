MODEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR ?= $(abspath $(MODEL_DIR)/../build/model)
THREADS ?= 4
TIME_LIMIT ?= 300
RUMUR ?= rumur
CC := cc
CFLAGS := -O2 -mcx16

MODELS := link pipeline pipeline_rl10 pipeline_wl23

.PHONY: all clean revision04-hang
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

# Same pipeline at WL 23, the lowest WL at which both writes that pin a bank's
# ways still wait for data when the freeze starts, since this host needs a PRE
# and an ACT between rows. It runs one bank with three commands in flight and
# leaves out MWR16 and AP to stay inside the time limit.
WL23_EDITS := -e 's/^  WL: 4;/  WL: 23;/' -e 's/^  LAST_AGE: 10;/  LAST_AGE: 29;/' \
              -e 's/^  IN_FLIGHT: 2;/  IN_FLIGHT: 3;/' -e 's/^  BANKS: 2;/  BANKS: 1;/' \
              -e 's/^  MASKED_WRITES: true;/  MASKED_WRITES: false;/' \
              -e 's/^  AUTO_PRECHARGE: true;/  AUTO_PRECHARGE: false;/'

$(BUILD_DIR)/pipeline_wl23.m: $(MODEL_DIR)/pipeline.m | $(BUILD_DIR)
	sed $(WL23_EDITS) $< > $@
	test $$(grep -c -e '^  WL: 23;' -e '^  LAST_AGE: 29;' -e '^  IN_FLIGHT: 3;' -e '^  BANKS: 1;' \
	        -e '^  MASKED_WRITES: false;' -e '^  AUTO_PRECHARGE: false;' $@) -eq 6

# Revision 04 at WL 23 must hang: with held sectors off the run has to stop on
# stall_req stuck high.
$(BUILD_DIR)/pipeline_wl23_rev04.m: $(BUILD_DIR)/pipeline_wl23.m
	sed -e 's/^  HELD_SECTORS: true;/  HELD_SECTORS: false;/' $< > $@
	grep -q '^  HELD_SECTORS: false;' $@

revision04-hang: $(BUILD_DIR)/pipeline_wl23_rev04.verifier
	timeout $(TIME_LIMIT) $< > $(BUILD_DIR)/pipeline_wl23_rev04.log 2>&1; test $$? -eq 1
	grep -q 'stall_req stuck high' $(BUILD_DIR)/pipeline_wl23_rev04.log
	@echo "pipeline_wl23_rev04: hang found, $$(grep 'states, ' $(BUILD_DIR)/pipeline_wl23_rev04.log | tr -d '\t')"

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
	rm -f $(MODELS:%=$(BUILD_DIR)/%.*) $(BUILD_DIR)/pipeline_wl23_rev04.*
