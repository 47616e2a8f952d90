PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_MAKEFILE := $(firstword $(MAKEFILE_LIST))

include $(PROJECT_ROOT)/tools/checks_tools.mk

FLOW_BUILD ?= $(PROJECT_ROOT)/build/flow
CHECKS_BUILD ?= $(PROJECT_ROOT)/build/checks
CHECK_TIMEOUT = timeout 900
KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef

# DESIGN UNDER CHECK
# The layout after the ECO round once the flow has written one, else the final layout, else the
# placed one. make signoff and CI ask for the ECO layout by name, so that they never fall back.
LAYOUT_RESULTS = $(FLOW_BUILD)/results/asap7/carmel_lmm/base
ECO_LAYOUT_RESULTS = $(FLOW_BUILD)/results/asap7/carmel_lmm/eco
CHECK_LAYOUT ?= $(if $(wildcard $(ECO_LAYOUT_RESULTS)/6_final.odb),eco,$(if $(wildcard $(LAYOUT_RESULTS)/6_final.odb),final,place))
LAYOUT_ODB_eco = $(ECO_LAYOUT_RESULTS)/6_final.odb
LAYOUT_DEF_eco = $(ECO_LAYOUT_RESULTS)/6_final.def
LAYOUT_ODB_final = $(LAYOUT_RESULTS)/6_final.odb
LAYOUT_DEF_final = $(LAYOUT_RESULTS)/6_final.def
LAYOUT_ODB_rev02 = $(FLOW_BUILD)/results/asap7/carmel_lmm/rev02/6_final.odb
LAYOUT_DEF_rev02 = $(FLOW_BUILD)/results/asap7/carmel_lmm/rev02/6_final.def
LAYOUT_ODB_rev03 = $(FLOW_BUILD)/results/asap7/carmel_lmm/rev03/6_final.odb
LAYOUT_DEF_rev03 = $(FLOW_BUILD)/results/asap7/carmel_lmm/rev03/6_final.def
LAYOUT_ODB_place = $(LAYOUT_RESULTS)/3_place.odb
LAYOUT_DEF_place = $(FLOW_BUILD)/place/carmel_lmm.def
LAYOUT_ODB = $(LAYOUT_ODB_$(CHECK_LAYOUT))
LAYOUT_DEF = $(LAYOUT_DEF_$(CHECK_LAYOUT))
SCAN_CHAIN_LIST = $(LAYOUT_RESULTS)/scan_chains.txt
CHECK_SYNTH_NETLIST ?= $(FLOW_BUILD)/synth/carmel_lmm.v

# RTL_ROOT may name a patched copy of the sources in the build folder.
RTL_ROOT ?= $(PROJECT_ROOT)
RTL_SOURCES = $(addprefix $(RTL_ROOT)/,$(shell sed -e 's://.*::' -e 's:#.*::' -e '/^ *+/d' $(RTL_ROOT)/rtl/files.f))
SIM_MODELS = $(wildcard $(PROJECT_ROOT)/rtl/models/*.sv)

# Fails a recipe when a file that a check reads is missing.
define require_file
test -f $(1) || { echo "$(2): missing $(1)"; exit 1; }
endef

# NETLIST AND CELL MODELS
# The layout database is written out as a netlist without taps and fill. Cell models come from
# the kit's slow Liberty files at run time, for every flavour that the netlist uses. Liberty
# gives the clock gates no function, so the sizes that the layout chose are modelled by the RTL's
# own clock gate.
LAYOUT_NETLIST = $(CHECKS_BUILD)/netlist/carmel_lmm_$(CHECK_LAYOUT).v
CLOCK_GATE_MODELS = $(CHECKS_BUILD)/netlist/clock_gates_$(CHECK_LAYOUT).v
CELL_MODELS = $(CHECKS_BUILD)/netlist/cell_models.v

.PHONY: checks-layout-netlist checks-cell-models
checks-layout-netlist:
	@$(if $(LAYOUT_ODB),,echo "CHECK_LAYOUT must be rev02, eco, final or place"; exit 1;)
	@$(call require_file,$(LAYOUT_ODB),layout netlist)
	mkdir -p $(dir $(LAYOUT_NETLIST))
	rm -f $(LAYOUT_NETLIST)
	ODB_FILE=$(LAYOUT_ODB) NETLIST_FILE=$(LAYOUT_NETLIST) $(CHECKS_LAYOUT_RUN) $(PROJECT_ROOT)/scripts/write_netlist.tcl \
	    > $(LAYOUT_NETLIST:.v=.log) 2>&1 || { tail -5 $(LAYOUT_NETLIST:.v=.log); exit 1; }
	@$(call require_file,$(LAYOUT_NETLIST),layout netlist)
	python3 $(PROJECT_ROOT)/scripts/clock_gate_models.py --netlist $(LAYOUT_NETLIST) --output $(CLOCK_GATE_MODELS)

checks-cell-models:
	mkdir -p $(dir $(CELL_MODELS))
	MODEL_FILE=$(CELL_MODELS) yosys -q -l $(CELL_MODELS:.v=.log) -c $(PROJECT_ROOT)/scripts/cell_models.tcl

# SCAN SHIFT
# Every chain of the layout netlist is traced from scan_in[k] to scan_out[k], then a pattern is
# shifted through all of them at once in shift mode.
SCAN_DIR = $(CHECKS_BUILD)/scan

.PHONY: check-scan-shift
check-scan-shift: checks-layout-netlist checks-cell-models
	@$(call require_file,$(SCAN_CHAIN_LIST),scan shift)
	rm -rf $(SCAN_DIR)
	mkdir -p $(SCAN_DIR)
	@echo "scan shift on the $(CHECK_LAYOUT) layout"
	python3 $(PROJECT_ROOT)/scripts/scan_chain_trace.py --netlist $(LAYOUT_NETLIST) --chains $(SCAN_CHAIN_LIST) \
	    --lef $(KIT_LEF) --header $(SCAN_DIR)/scan_chains.svh --report $(SCAN_DIR)/chains.txt
	cd $(SCAN_DIR) && $(CHECK_TIMEOUT) $(call FOUR_STATE_SIM,scan_shift_tb,$(SCAN_DIR),$(LAYOUT_NETLIST) $(CLOCK_GATE_MODELS) $(CELL_MODELS) \
	    $(SIM_MODELS) $(PROJECT_ROOT)/tests/scan_shift_tb.sv) > $(SCAN_DIR)/sim.log 2>&1; \
	    status=$$?; tail -22 $(SCAN_DIR)/sim.log; exit $$status
	@grep -q "^scan shift: [0-9]\+ passed, 0 failed$$" $(SCAN_DIR)/sim.log || { echo "scan shift: no passing summary in the log"; exit 1; }

# RESET X CHECK
# Four-state runs of the same harness on the RTL, the synthesized netlist and the layout netlist.
RESET_X_DIR = $(CHECKS_BUILD)/reset_x
RESET_X_RUNS = check-reset-x-rtl check-reset-x-synth check-reset-x-layout
RESET_X_SOURCES_rtl = $(RTL_SOURCES) $(SIM_MODELS)
RESET_X_SOURCES_synth = $(CHECK_SYNTH_NETLIST) $(CELL_MODELS) $(SIM_MODELS)
RESET_X_SOURCES_layout = $(LAYOUT_NETLIST) $(CLOCK_GATE_MODELS) $(CELL_MODELS) $(SIM_MODELS)

.PHONY: check-reset-x $(RESET_X_RUNS)
check-reset-x: $(RESET_X_RUNS)
check-reset-x-synth: checks-cell-models
check-reset-x-layout: checks-layout-netlist checks-cell-models

$(RESET_X_RUNS): check-reset-x-%:
	@for source in $(RESET_X_SOURCES_$*); do $(call require_file,$$source,reset X check); done
	rm -rf $(RESET_X_DIR)/$*
	mkdir -p $(RESET_X_DIR)/$*
	@echo "reset X check on the $* design"
	cd $(RESET_X_DIR)/$* && $(CHECK_TIMEOUT) $(call FOUR_STATE_SIM,reset_x_tb,$(RTL_ROOT)/rtl,$(RESET_X_SOURCES_$*) \
	    $(PROJECT_ROOT)/tests/reset_x_tb.sv) > sim.log 2>&1; status=$$?; tail -12 sim.log; exit $$status
	@grep -q "^reset X check: [0-9]\+ passed, 0 failed$$" $(RESET_X_DIR)/$*/sim.log || { echo "reset X check: no passing summary in the log"; exit 1; }

# LAYOUT FIGURES
# Hold-buffer area, SLVT share, utilization and the spare cells' count, area and reach, with a table
# for the README. SPARES_USED names the list of spare cells that a metal change has used. It stays
# empty for a layout without such a change, where every spare must still be tied off.
FIGURES_DIR = $(CHECKS_BUILD)/figures
SPARES_USED ?=

.PHONY: check-layout-figures
check-layout-figures:
	@$(if $(LAYOUT_DEF),,echo "CHECK_LAYOUT must be rev02, eco, final or place"; exit 1;)
	@$(call require_file,$(LAYOUT_DEF),layout figures)
	@$(call require_file,$(CHECK_SYNTH_NETLIST),layout figures)
	@$(if $(SPARES_USED),$(call require_file,$(SPARES_USED),layout figures))
	mkdir -p $(FIGURES_DIR)
	@echo "layout figures of the $(CHECK_LAYOUT) layout$(if $(SPARES_USED), with the spares used in $(SPARES_USED))"
	python3 $(PROJECT_ROOT)/scripts/layout_figures.py --def $(LAYOUT_DEF) --lef $(KIT_LEF) \
	    --netlist $(CHECK_SYNTH_NETLIST) --table $(FIGURES_DIR)/layout_figures.rst $(if $(SPARES_USED),--spares-used $(SPARES_USED)) \
	    > $(FIGURES_DIR)/layout_figures.txt; status=$$?; cat $(FIGURES_DIR)/layout_figures.txt; exit $$status

# SCAN ENABLE
# The shift SDC cuts every path into D of the scan flops, which holds only if SE equals scan_en
# on every scan flop and clock gate. The layout netlist is traced from each SE pin back to the
# port through buffers and inverters, with an even count of inversions.
SCAN_ENABLE_DIR = $(CHECKS_BUILD)/scan_enable
KIT_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: check-scan-enable
check-scan-enable: checks-layout-netlist
	mkdir -p $(SCAN_ENABLE_DIR)
	@echo "scan enable on the $(CHECK_LAYOUT) layout"
	python3 $(PROJECT_ROOT)/scripts/scan_enable_proof.py --netlist $(LAYOUT_NETLIST) --lef $(KIT_LEF) \
	    --liberty $(KIT_LIBERTY) --report $(SCAN_ENABLE_DIR)/scan_enable.txt

# ROUTE CHECKS
# The routed layout after the ECO round, as CI takes it: router DRC and the supply grid from the
# flow's own reports, and macros, supply pins, wires, constraints and slack from sessions on the
# database. Negative slack passes only where signoff/pending lists it.
ROUTE_DIR = $(CHECKS_BUILD)/route
ROUTE_VARIANT ?= eco
ROUTE_REPORTS = $(FLOW_BUILD)/reports/asap7/carmel_lmm/$(ROUTE_VARIANT)
ROUTE_LOGS = $(FLOW_BUILD)/logs/asap7/carmel_lmm/$(ROUTE_VARIANT)
ROUTE_ODB = $(FLOW_BUILD)/results/asap7/carmel_lmm/$(ROUTE_VARIANT)/6_final.odb
ROUTE_SPEF = $(FLOW_BUILD)/results/asap7/carmel_lmm/$(ROUTE_VARIANT)/6_final.spef
ROUTE_MODES = func shift flow
ROUTE_SLACK_MODES = func shift
# The register port ignores the two low address bits, so synthesis leaves their inputs unloaded and
# the timer lists them as unconstrained. Only these two are let through.
ROUTE_UNUSED_INPUTS = reg_addr[0] reg_addr[1]

.PHONY: check-route
check-route:
	@for file in $(ROUTE_ODB) $(ROUTE_SPEF); do $(call require_file,$$file,route checks); done
	rm -rf $(ROUTE_DIR)
	mkdir -p $(ROUTE_DIR)
	ODB_FILE=$(ROUTE_ODB) REPORT=$(ROUTE_DIR)/layout.txt $(CHECK_TIMEOUT) $(CHECKS_LAYOUT_RUN) \
	    $(PROJECT_ROOT)/scripts/route_layout.tcl > $(ROUTE_DIR)/layout.log 2>&1; echo $$? > $(ROUTE_DIR)/layout.status
	for mode in $(ROUTE_MODES); do \
	    MODE=$$mode SDC_FILE=$(PROJECT_ROOT)/constraints/carmel_lmm_$$mode.sdc CONSTRAINTS_DIR=$(PROJECT_ROOT)/constraints \
	        ODB_FILE=$(ROUTE_ODB) SPEF_FILE=$(ROUTE_SPEF) REPORT=$(ROUTE_DIR)/timing_$$mode.txt \
	        $(CHECK_TIMEOUT) $(CHECKS_LAYOUT_RUN) $(PROJECT_ROOT)/scripts/route_timing.tcl > $(ROUTE_DIR)/timing_$$mode.log 2>&1; \
	    echo $$? > $(ROUTE_DIR)/timing_$$mode.status; \
	done
	python3 $(PROJECT_ROOT)/scripts/route_checks.py --design carmel_lmm --sessions $(ROUTE_DIR) \
	    --modes $(ROUTE_MODES) --slack-modes $(ROUTE_SLACK_MODES) \
	    --drc-report $(ROUTE_REPORTS)/6_0_eco_drc.rpt --route-log $(ROUTE_LOGS)/6_0_eco.log \
	    --final-log $(ROUTE_LOGS)/6_report.log --pending $(PROJECT_ROOT)/signoff/pending \
	    --global-route-log $(FLOW_BUILD)/logs/asap7/carmel_lmm/base/5_1_grt.log \
	    --unused-inputs $(ROUTE_UNUSED_INPUTS) --report $(ROUTE_DIR)/route_checks.txt

# ALL OWN CHECKS
# Each check runs even when an earlier one fails. The clock checks come from the flow's makefile.
OWN_CHECKS = check-scan-shift check-reset-x check-layout-figures check-scan-enable check-route clock-checks

.PHONY: own-checks
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# SIGN-OFF
# Every level from a clean checkout to GDS and through the ECO round, the sign-off command on the
# whole configuration, the own checks on the layout after the ECO round, which the configuration
# reads, and the hand-off views. Every part runs, and the target fails if any fails. The exit codes go
# through files so that make -n never starts the sign-off command. The command ends with exit code 0
# also on SIGNOFF OPEN, when every failing check is listed in signoff/pending, so its part passes only
# on a SIGNOFF PASS line.
SIGNOFF_STATUS = $(PROJECT_ROOT)/build/signoff_status

.PHONY: signoff
signoff:
	@git -C $(PROJECT_ROOT) diff --quiet HEAD || { echo "make signoff needs a clean checkout"; exit 1; }
	rm -rf $(FLOW_BUILD) $(CHECKS_BUILD) $(SIGNOFF_STATUS) $(PROJECT_ROOT)/build/views
	mkdir -p $(SIGNOFF_STATUS)
	git -C $(PROJECT_ROOT) rev-parse --short HEAD > $(SIGNOFF_STATUS)/commit
	date -u +%s > $(SIGNOFF_STATUS)/start
	$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) eco
	cd $(PROJECT_ROOT) && signoff run signoff/carmel_lmm.toml 2>&1 | tee $(SIGNOFF_STATUS)/command.log; \
	    status=$${PIPESTATUS[0]}; grep -q '^SIGNOFF PASS' $(SIGNOFF_STATUS)/command.log || status=1; \
	    echo $$status > $(SIGNOFF_STATUS)/command
	$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) own-checks CHECK_LAYOUT=eco; echo $$? > $(SIGNOFF_STATUS)/own_checks
	$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) views; echo $$? > $(SIGNOFF_STATUS)/views
	@echo "make signoff on $$(cat $(SIGNOFF_STATUS)/commit): $$(( ($$(date -u +%s) - $$(cat $(SIGNOFF_STATUS)/start)) / 60 )) minutes"
	@for part in command own_checks views; do \
	    test "$$(cat $(SIGNOFF_STATUS)/$$part 2>/dev/null)" = 0 || { \
	        echo "make signoff: $$part failed$$(test $$part = command && grep -h '^SIGNOFF' $(SIGNOFF_STATUS)/command.log | sed 's/^/: /')"; \
	        exit 1; }; \
	done; echo "make signoff: SIGNOFF PASS, own checks and views passed"
