PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(PROJECT_ROOT)/build/flow

include $(PROJECT_ROOT)/tools/tools.mk
include $(PROJECT_ROOT)/tools/layout.mk
include $(PROJECT_ROOT)/tools/eco.mk

FLOW_DIR = $(PROJECT_ROOT)/flow
FLOW_CONFIG = $(FLOW_DIR)/config.mk
FLOW_STAMPS = $(FLOW_BUILD)/stamps
SYNTH_DIR = $(FLOW_BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/carmel_lmm.v
ORFS_RESULTS = $(FLOW_BUILD)/results/asap7/carmel_lmm/base
ORFS_REPORTS = $(FLOW_BUILD)/reports/asap7/carmel_lmm/base
ORFS_LOGS = $(FLOW_BUILD)/logs/asap7/carmel_lmm/base
PLACE_DIR = $(FLOW_BUILD)/place
PLACE_DEF = $(PLACE_DIR)/carmel_lmm.def
FINAL_DEF = $(ORFS_RESULTS)/6_final.def
KIT_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef

RTL_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell sed -e 's://.*::' -e 's:#.*::' $(PROJECT_ROOT)/rtl/files.f))
SDC_SHARED = $(PROJECT_ROOT)/constraints/carmel_lmm_common.sdc $(PROJECT_ROOT)/constraints/carmel_lmm_interfaces.sdc

# CELLS KEPT OUT OF REPAIR
# The platform's own list is replaced on the command line, so it is repeated here with the scan-less flops.
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_* DFFLQ* DHLx* DLLx* DFFASRHQN* *_ASAP7_75t_R

ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(FLOW_CONFIG) PROJECT_ROOT=$(PROJECT_ROOT) FLOW_BUILD=$(FLOW_BUILD) \
    OPENROAD_EXE=$(LAYOUT_EXE) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
    -o $(ORFS_RESULTS)/1_1_yosys_canonicalize.rtlil

# STAGE INPUTS
# A stamp is rewritten only when the content of its inputs changes, and a stage whose stamp
# is newer than its database is removed, so the stock flow restarts from the stage that changed.
# Each stage's settings stand in a file of their own, so that a change reruns that stage onward.
STAMP_INPUTS_synth = $(RTL_FILES) $(PROJECT_ROOT)/rtl/files.f $(PROJECT_ROOT)/constraints/carmel_lmm_func.sdc \
    $(SDC_SHARED) $(TOOLS_DIR)/synth.tcl
STAMP_INPUTS_1_synth = $(PROJECT_ROOT)/constraints/carmel_lmm_flow.sdc $(SDC_SHARED) $(FLOW_CONFIG) \
    $(TOOLS_DIR)/tools.mk
STAMP_INPUTS_2_1_floorplan = $(FLOW_DIR)/floorplan.mk $(FLOW_DIR)/floorplan_setup.tcl $(FLOW_DIR)/scan_swap.tcl \
    $(FLOW_DIR)/pins.tcl $(PROJECT_ROOT)/signoff/release_1.3_pins.def
STAMP_INPUTS_2_2_floorplan_macro = $(FLOW_DIR)/macro_place.tcl
STAMP_INPUTS_2_4_floorplan_pdn = $(FLOW_DIR)/pdn.tcl
STAMP_INPUTS_3_1_place_gp_skip_io = $(FLOW_DIR)/place.mk
STAMP_INPUTS_3_3_place_gp = $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/clock_sources.tcl
STAMP_INPUTS_3_4_place_resized = $(FLOW_DIR)/spares.mk $(FLOW_DIR)/spare_cells.tcl
STAMP_INPUTS_3_5_place_dp = $(FLOW_DIR)/place_repair.tcl
STAMP_INPUTS_4_1_cts = $(FLOW_DIR)/cts.mk $(FLOW_DIR)/cts_setup.tcl $(FLOW_DIR)/cts_schedule.tcl \
    $(FLOW_DIR)/clock_leaves.tcl $(FLOW_DIR)/scan_reorder.tcl $(FLOW_DIR)/route_layers.tcl $(TOOLS_DIR)/layout.mk \
    $(FLOW_DIR)/spare_scan_order.tcl
STAMP_INPUTS_5_1_grt = $(FLOW_DIR)/route.mk $(FLOW_DIR)/global_route_setup.tcl $(FLOW_DIR)/route_layers.tcl $(FLOW_DIR)/clock_route_leaves.tcl \
    $(FLOW_DIR)/clock_leaves.tcl
STAMP_INPUTS_6_1_fill = $(FLOW_DIR)/finish.mk

PLACE_STAGES = 1_synth 2_1_floorplan 2_2_floorplan_macro 2_4_floorplan_pdn 3_1_place_gp_skip_io \
    3_3_place_gp 3_4_place_resized 3_5_place_dp
LAYOUT_STAGES = $(PLACE_STAGES) 4_1_cts 5_1_grt 6_1_fill

.PHONY: FORCE
FORCE:

$(FLOW_STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(STAMP_INPUTS_$*)) | cut -d" " -f1 | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stage $* has new inputs"; fi

define copy_if_changed
cmp -s $(1) $(2) || cp $(1) $(2)
endef

define drop_stale_stages
for stage in $(1); do \
    if [ -f $(ORFS_RESULTS)/$$stage.odb ] && [ $(FLOW_STAMPS)/$$stage.sha -nt $(ORFS_RESULTS)/$$stage.odb ]; then \
        echo "redo $$stage"; rm -f $(ORFS_RESULTS)/$$stage.odb; \
    fi; \
done
endef

# SYNTHESIS
.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(FLOW_STAMPS)/synth.sha
	rm -rf $(SYNTH_DIR).new
	mkdir -p $(SYNTH_DIR).new
	$(SYNTHESIS_RUN) $(PROJECT_ROOT)/rtl/files.f $(PROJECT_ROOT)/constraints/carmel_lmm_func.sdc \
	    $(SYNTH_DIR).new 4 $(SYNTHESIS_SDC_DIR) > $(SYNTH_DIR).new/synth.log 2>&1
	rm -rf $(SYNTH_DIR)
	mv $(SYNTH_DIR).new $(SYNTH_DIR)
	cat $(SYNTH_DIR)/flavours.txt

# LAYOUT INPUTS
.PHONY: layout-inputs
layout-inputs: $(SYNTH_NETLIST) $(addprefix $(FLOW_STAMPS)/,$(addsuffix .sha,$(LAYOUT_STAGES)))
	mkdir -p $(ORFS_RESULTS) $(FLOW_BUILD)/hooks
	for hook in $(FLOW_DIR)/*.tcl $(TOOLS_DIR)/*.tcl; do \
	    $(call copy_if_changed,$$hook,$(FLOW_BUILD)/hooks/$$(basename $$hook)); \
	done
	$(call copy_if_changed,$(SYNTH_NETLIST),$(ORFS_RESULTS)/1_2_yosys.v)
	echo "source $(PROJECT_ROOT)/constraints/carmel_lmm_flow.sdc" > $(ORFS_RESULTS)/flow.sdc.new
	$(call copy_if_changed,$(ORFS_RESULTS)/flow.sdc.new,$(ORFS_RESULTS)/1_2_yosys.sdc)
	$(call drop_stale_stages,$(LAYOUT_STAGES))

# FLOORPLAN
.PHONY: floorplan
floorplan: layout-inputs
	$(ORFS_MAKE) floorplan

# PLACEMENT
.PHONY: place
place: layout-inputs
	$(ORFS_MAKE) place
	mkdir -p $(PLACE_DIR)
	if [ ! -f $(PLACE_DEF) ] || [ $(ORFS_RESULTS)/3_place.odb -nt $(PLACE_DEF) ]; then \
	    ODB_FILE=$(ORFS_RESULTS)/3_place.odb DEF_FILE=$(PLACE_DEF) $(LAYOUT_RUN) $(FLOW_DIR)/write_def.tcl; \
	fi

# CLOCK TREE, ROUTING, FINAL
.PHONY: cts grt route final
cts: place
	$(ORFS_MAKE) cts

grt: cts
	$(ORFS_MAKE) grt

route: cts
	$(ORFS_MAKE) route

final: route
	$(ORFS_MAKE) finish

# CHECKS, REPORTS AND PICTURES
.PHONY: check-floorplan place-report layout-image early
check-floorplan: place
	python3 $(PROJECT_ROOT)/scripts/check_floorplan.py --def $(PLACE_DEF) --config $(FLOW_CONFIG) \
	    --lef $(KIT_LEF_DIR) --netlist $(SYNTH_NETLIST) --pending $(PROJECT_ROOT)/signoff/pending \
	    --report $(PLACE_DIR)/check_floorplan.txt

place-report: place
	ODB_FILE=$(ORFS_RESULTS)/3_place.odb SDC_FILE=$(PROJECT_ROOT)/constraints/carmel_lmm_func.sdc \
	    REPORT_DIR=$(PLACE_DIR) $(LAYOUT_RUN) $(FLOW_DIR)/report_place.tcl > $(PLACE_DIR)/report_place.log 2>&1

layout-image: place
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(PLACE_DEF) IMAGE_FILE=$(abspath $(PLACE_DIR))/carmel_lmm.png \
	    openroad -no_init -exit $(FLOW_DIR)/layout_image.tcl

# The routed layout after the ECO round, with its wires.
final-image: eco
	mkdir -p $(FLOW_BUILD)/final_image
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(ECO_RESULTS)/6_final.def IMAGE_FILE=$(FLOW_BUILD)/final_image/carmel_lmm.png \
	    ROUTED_IMAGE_FILE=$(FLOW_BUILD)/final_image/carmel_lmm_routed.png openroad -no_init -exit $(FLOW_DIR)/layout_image.tcl

early: place
	signoff run $(PROJECT_ROOT)/signoff/carmel_lmm.toml --early $(PLACE_DEF) --out $(FLOW_BUILD)/early

# CLOCK CHECKS ON THE ROUTED LAYOUT
# The insertion window at every ck_core register and SRAM clock pin, the skew of the PHY port
# registers, and the table of scheduled offsets, each from the database after the ECO round, which
# sign-off reads, and its parasitics.
CLOCK_CHECK_DIR ?= $(FLOW_BUILD)/clock_checks
CLOCK_RESULTS ?= $(ECO_RESULTS)
FINAL_ODB = $(CLOCK_RESULTS)/6_final.odb
FINAL_SPEF = $(CLOCK_RESULTS)/6_final.spef
CLOCK_SESSION = ODB_FILE=$(FINAL_ODB) SPEF_FILE=$(FINAL_SPEF) SDC_FILE=$(PROJECT_ROOT)/constraints/carmel_lmm_func.sdc

define require_layout
for file in $(FINAL_ODB) $(FINAL_SPEF); do test -f $$file || { echo "$(1): missing $$file"; exit 1; }; done
endef

# The layout program writes nothing when the time-out or a signal ends it, so its log just stops.
# After a failed session the last lines of its report and log are printed, then the cause read from
# the exit status (124 is the time-out, above 128 a signal): $(call session_failed,name,log[,report]).
session_failed = session_status=$$?; tail -n 5 $(3) $(2); \
    if [ $$session_status -eq 124 ]; then \
        echo "$(1): session ended early, stopped by the time-out after $(lastword $(CHECK_TIMEOUT)) s (exit status 124)"; \
    elif [ $$session_status -gt 128 ]; then \
        echo "$(1): session ended early, killed by signal SIG$$(kill -l $$session_status) (exit status $$session_status)"; \
    else \
        echo "$(1): session ended with exit status $$session_status"; \
    fi

.PHONY: clock-checks clock-window port-skew clock-slew offset-table
# Each check runs even where another has failed, and the target fails if any did.
clock-checks:
	status=0; for check in clock-window port-skew clock-slew offset-table; do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; exit $$status

clock-window:
	@$(call require_layout,clock window)
	mkdir -p $(CLOCK_CHECK_DIR)
	rm -f $(CLOCK_CHECK_DIR)/window_SS.txt
	$(CLOCK_SESSION) CORNER=SS WINDOW_LOW=300 WINDOW_HIGH=380 WINDOW_GUARD=5 REPORT=$(CLOCK_CHECK_DIR)/window_SS.txt \
	    WINDOW_GUARD_PENDING=$$(grep -c '^window-guard ' $(PROJECT_ROOT)/signoff/pending) \
	    $(CHECK_TIMEOUT) $(CHECKS_LAYOUT_RUN) $(PROJECT_ROOT)/scripts/clock_window.tcl > $(CLOCK_CHECK_DIR)/window_SS.log 2>&1 \
	    || { $(call session_failed,clock window,$(CLOCK_CHECK_DIR)/window_SS.log,$(CLOCK_CHECK_DIR)/window_SS.txt); exit 1; }
	tail -n 3 $(CLOCK_CHECK_DIR)/window_SS.txt

port-skew:
	@$(call require_layout,port skew)
	mkdir -p $(CLOCK_CHECK_DIR)
	rm -f $(CLOCK_CHECK_DIR)/port_skew_SS.txt $(CLOCK_CHECK_DIR)/port_skew_FF.txt
	for corner in SS FF; do \
	    $(CLOCK_SESSION) CORNER=$$corner PORT_SKEW_LIMIT=41.7 REPORT=$(CLOCK_CHECK_DIR)/port_skew_$$corner.txt \
	        $(CHECK_TIMEOUT) $(CHECKS_LAYOUT_RUN) $(PROJECT_ROOT)/scripts/port_skew.tcl > $(CLOCK_CHECK_DIR)/port_skew_$$corner.log 2>&1 \
	        || { $(call session_failed,port skew $$corner,$(CLOCK_CHECK_DIR)/port_skew_$$corner.log,$(CLOCK_CHECK_DIR)/port_skew_$$corner.txt); exit 1; }; \
	    tail -n 1 $(CLOCK_CHECK_DIR)/port_skew_$$corner.txt; \
	done

# The flow SDC limits the slew on clock paths, so every pin of the trees is held to that limit at
# each corner, in each mode with the mode's own SDC.
CLOCK_SLEW_LIMIT = $(shell sed -n 's/^set_max_transition \([0-9.]*\) -clock_path.*/\1/p' $(PROJECT_ROOT)/constraints/carmel_lmm_flow.sdc)

clock-slew:
	@$(call require_layout,clock slew)
	@test -n "$(CLOCK_SLEW_LIMIT)" || { echo "clock slew: no set_max_transition -clock_path in the flow SDC"; exit 1; }
	mkdir -p $(CLOCK_CHECK_DIR)
	rm -f $(CLOCK_CHECK_DIR)/slew_*.txt
	status=0; for mode in func shift; do for corner in SS TT FF; do \
	    ODB_FILE=$(FINAL_ODB) SPEF_FILE=$(FINAL_SPEF) SDC_FILE=$(PROJECT_ROOT)/constraints/carmel_lmm_$$mode.sdc \
	        MODE=$$mode CORNER=$$corner CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) REPORT=$(CLOCK_CHECK_DIR)/slew_$${mode}_$$corner.txt \
	        $(CHECK_TIMEOUT) $(CHECKS_LAYOUT_RUN) $(PROJECT_ROOT)/scripts/clock_slew.tcl > $(CLOCK_CHECK_DIR)/slew_$${mode}_$$corner.log 2>&1 \
	        || { $(call session_failed,clock slew $$mode $$corner,$(CLOCK_CHECK_DIR)/slew_$${mode}_$$corner.log); status=1; continue; }; \
	    tail -n 1 $(CLOCK_CHECK_DIR)/slew_$${mode}_$$corner.txt; \
	done; done; exit $$status

# The run name and commit are printed in the offset table, with the layout that it was read from.
OFFSET_RUN ?= unnamed
OFFSET_COMMIT ?= $(shell git -C $(PROJECT_ROOT) rev-parse --short HEAD)

offset-table:
	@$(call require_layout,offset table)
	mkdir -p $(CLOCK_CHECK_DIR)
	rm -f $(CLOCK_CHECK_DIR)/offsets_SS.tsv $(CLOCK_CHECK_DIR)/offsets_FF.tsv $(CLOCK_CHECK_DIR)/offsets.rst
	for corner in SS FF; do \
	    $(CLOCK_SESSION) CORNER=$$corner REPORT=$(CLOCK_CHECK_DIR)/offsets_$$corner.tsv $(CHECK_TIMEOUT) \
	        $(CHECKS_LAYOUT_RUN) $(PROJECT_ROOT)/scripts/offset_table.tcl > $(CLOCK_CHECK_DIR)/offsets_$$corner.log 2>&1 \
	        || { $(call session_failed,offset table $$corner,$(CLOCK_CHECK_DIR)/offsets_$$corner.log); exit 1; }; \
	    tail -n 1 $(CLOCK_CHECK_DIR)/offsets_$$corner.log; \
	done
	python3 $(PROJECT_ROOT)/scripts/offset_table.py --slow $(CLOCK_CHECK_DIR)/offsets_SS.tsv \
	    --fast $(CLOCK_CHECK_DIR)/offsets_FF.tsv --output $(CLOCK_CHECK_DIR)/offsets.rst \
	    --run '$(OFFSET_RUN)' --commit '$(OFFSET_COMMIT)' --layout $(FINAL_ODB:$(PROJECT_ROOT)/%=%) \
	    --parasitics $(FINAL_SPEF:$(PROJECT_ROOT)/%=%)

# ECO ON THE ROUTED LAYOUT
# A repair round on the final database for the last violations, as its own flow variant. The
# stock final step then writes its DEF, netlist and parasitics and streams its GDS.
ECO_RESULTS = $(FLOW_BUILD)/results/asap7/carmel_lmm/eco
STAMP_INPUTS_eco = $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/clock_eco.tcl $(FLOW_DIR)/clock_leaves.tcl $(FLOW_DIR)/finish.mk \
    $(TOOLS_DIR)/layout.mk $(TOOLS_DIR)/eco.mk

.PHONY: eco
eco: final $(FLOW_STAMPS)/eco.sha
	if [ ! -f $(ECO_RESULTS)/6_1_fill.odb ] || [ $(FLOW_STAMPS)/eco.sha -nt $(ECO_RESULTS)/6_1_fill.odb ] \
	    || [ $(ORFS_RESULTS)/6_final.odb -nt $(ECO_RESULTS)/6_1_fill.odb ]; then \
	    rm -f $(ECO_RESULTS)/6_1_fill.odb && mkdir -p $(ECO_RESULTS) && \
	    ODB_FILE=$(ORFS_RESULTS)/6_final.odb \
	        $(ORFS_MAKE) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco && \
	    test -f $(ECO_RESULTS)/6_1_fill.odb && \
	    cp $(ORFS_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc && \
	    $(ORFS_MAKE) FLOW_VARIANT=eco do-6_report do-gds; \
	fi
