PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
EQUIVALENCE_BUILD ?= $(PROJECT_ROOT)/build/equivalence

# BUDGETS
# The search stops at 13 minutes, so that with the reference a run stays within 15.
EQUIVALENCE_THREADS = 4
EQUIVALENCE_WALL_S = 780
# RTL_ROOT may name a patched copy of the sources, whose synthesis then guides the search.
RTL_ROOT ?= $(PROJECT_ROOT)
EQUIVALENCE_STAGES ?= $(SYNTH_DIR)/stages
EQUIVALENCE_RUN = timeout 900 env EQUIVALENCE_THREADS=$(EQUIVALENCE_THREADS) EQUIVALENCE_WALL_S=$(EQUIVALENCE_WALL_S) \
    RTL_ROOT=$(RTL_ROOT) $(PROJECT_ROOT)/tools/equivalence.sh

.PHONY: equivalence-synth equivalence-layout

# SYNTHESIZED NETLIST
equivalence-synth: synth
	$(EQUIVALENCE_RUN) $(SYNTH_NETLIST) $(EQUIVALENCE_BUILD)/synth $(SYNTH_DIR)/stages

# LAYOUT NETLIST
# The final database if there is one, else the placed one, both with the scan chains stitched.
# The stages of the synthesis still guide the search, since the layout keeps the register names.
equivalence-layout: checks-layout-netlist
	@echo "equivalence on the $(CHECK_LAYOUT) layout"
	$(EQUIVALENCE_RUN) $(LAYOUT_NETLIST) $(EQUIVALENCE_BUILD)/layout $(EQUIVALENCE_STAGES)
