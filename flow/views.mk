PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(PROJECT_ROOT)/build/flow

include $(PROJECT_ROOT)/tools/views.mk

# HAND-OFF VIEWS
# The views depend on the database after the ECO round alone, so make views never reruns the flow.
VIEWS_DIR ?= $(PROJECT_ROOT)/build/views
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_RESULTS ?= $(FLOW_BUILD)/results/asap7/carmel_lmm/eco
VIEWS_ODB = $(VIEWS_RESULTS)/6_final.odb
VIEWS_SCRIPTS = $(PROJECT_ROOT)/scripts
VIEWS_CONSTRAINTS = $(wildcard $(PROJECT_ROOT)/constraints/carmel_lmm_*.sdc)
VIEWS_LIBRARIES = $(VIEWS_SCRIPTS)/views_libraries.tcl
VIEWS_CORNERS = SS FF
VIEWS_MODES = func shift

VIEW_GDS = $(VIEWS_DIR)/carmel_lmm.gds
VIEW_LEF = $(VIEWS_DIR)/carmel_lmm.lef
VIEW_NETLIST = $(VIEWS_DIR)/carmel_lmm.v
VIEW_POWER_NETLIST = $(VIEWS_DIR)/carmel_lmm_pg.v
VIEW_SPEF = $(VIEWS_DIR)/carmel_lmm.spef
VIEW_SDC = $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/carmel_lmm_$(mode).sdc)
VIEW_LIBERTY = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/carmel_lmm_$(corner).lib)
VIEW_FILES = $(VIEW_GDS) $(VIEW_LEF) $(VIEW_NETLIST) $(VIEW_POWER_NETLIST) $(VIEW_SPEF) $(VIEW_SDC) $(VIEW_LIBERTY)
VIEWS_COUNTS = $(VIEWS_WORK)/database_counts.txt

# A session fails its target when it exits non-zero or its log holds a fault line.
define views_session
$(1) > $(2) 2>&1 || { tail -n 5 $(2); echo "views: $(3) failed, see $(2)"; exit 1; }; \
if grep -E '$(VIEWS_READ_FAULTS)' $(2); then echo "views: $(3) printed the faults above, see $(2)"; exit 1; fi
endef

.PHONY: views views-read-layout views-read-timing views-read-gds
# The abstract must keep release 1.3's size and signal pins, which the chip holds.
VIEWS_FROZEN_DEF = $(PROJECT_ROOT)/signoff/release_1.3_pins.def

views: views-read-gds views-read-layout views-read-timing
	@cat $(VIEWS_WORK)/read_*.txt > $(VIEWS_DIR)/read_back.txt
	@ls -l $(VIEW_FILES)
	@echo "views: every view read back, see $(VIEWS_DIR)/read_back.txt"
	python3 $(PROJECT_ROOT)/scripts/compare_views.py --before-name "release 1.3" --after-name "this layout" \
	    --before-def $(VIEWS_FROZEN_DEF) --after-lef $(VIEW_LEF) --report $(VIEWS_DIR)/compare_release_1.3.txt \
	    > $(VIEWS_WORK)/compare.log; status=$$?; tail -n 4 $(VIEWS_WORK)/compare.log; exit $$status

# GDS
# The flow's merged stream, with the kit's cell layouts, is the view as it stands.
$(VIEW_GDS): $(VIEWS_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# ABSTRACT, NETLISTS AND PARASITICS
$(VIEW_LEF) $(VIEW_NETLIST) $(VIEW_POWER_NETLIST) $(VIEW_SPEF) $(VIEWS_COUNTS) &: $(VIEWS_ODB) \
    $(VIEWS_SCRIPTS)/views_layout.tcl
	mkdir -p $(VIEWS_WORK)
	rm -f $(VIEW_LEF) $(VIEW_NETLIST) $(VIEW_POWER_NETLIST) $(VIEW_SPEF) $(VIEWS_COUNTS)
	@$(call views_session,ODB_FILE=$(VIEWS_ODB) LEF_FILE=$(VIEW_LEF) NETLIST_FILE=$(VIEW_NETLIST) \
	    POWER_NETLIST_FILE=$(VIEW_POWER_NETLIST) SPEF_FILE=$(VIEW_SPEF) COUNTS_FILE=$(VIEWS_COUNTS) \
	    EXTRACTION_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	    $(VIEWS_LAYOUT_RUN) $(VIEWS_SCRIPTS)/views_layout.tcl,$(VIEWS_WORK)/write_layout.log,writing the layout views)

# CONSTRAINTS BY MODE
# Each mode's SDC is read on the routed layout and written out whole, helpers and sourced files
# resolved, so that integration reads one file a mode.
$(VIEWS_DIR)/carmel_lmm_%.sdc: $(VIEWS_ODB) $(VIEW_SPEF) $(VIEWS_CONSTRAINTS) $(VIEWS_SCRIPTS)/views_sdc.tcl $(VIEWS_LIBRARIES)
	rm -f $@
	@$(call views_session,CORNER=SS ODB_FILE=$(VIEWS_ODB) SPEF_FILE=$(VIEW_SPEF) \
	    SOURCE_SDC=$(PROJECT_ROOT)/constraints/carmel_lmm_$*.sdc SDC_FILE=$@ \
	    $(VIEWS_LAYOUT_RUN) $(VIEWS_SCRIPTS)/views_sdc.tcl,$(VIEWS_WORK)/write_sdc_$*.log,writing the $* SDC)

# TIMING MODELS
# The models take the functional SDC without its board drivers, because the model writer would
# count the driver into every arc (about 25 ps). Each corner is written in a session of its own,
# because with several corners loaded the fast model takes the slow clock-to-output.
VIEWS_MODEL_SDC = $(VIEWS_WORK)/carmel_lmm_func_model.sdc

$(VIEWS_MODEL_SDC): $(VIEWS_DIR)/carmel_lmm_func.sdc
	grep -v '^set_driving_cell ' $< > $@
	@! grep -n set_driving_cell $@ || { echo "views: set_driving_cell left in $@"; exit 1; }

$(VIEWS_DIR)/carmel_lmm_%.lib: $(VIEWS_ODB) $(VIEW_SPEF) $(VIEWS_MODEL_SDC) $(VIEWS_SCRIPTS)/views_liberty.tcl $(VIEWS_LIBRARIES)
	rm -f $@
	@$(call views_session,CORNER=$* ODB_FILE=$(VIEWS_ODB) SPEF_FILE=$(VIEW_SPEF) MODEL_SDC=$(VIEWS_MODEL_SDC) \
	    LIBERTY_FILE=$@ $(VIEWS_LAYOUT_RUN) $(VIEWS_SCRIPTS)/views_liberty.tcl,$(VIEWS_WORK)/write_liberty_$*.log,writing the $* model)

# READ-BACK
# Every view must exist and hold something before a tool reads it.
define views_require
for file in $(1); do test -s $$file || { echo "views: $$file is missing or empty"; exit 1; }; done
endef

views-read-gds: $(VIEW_GDS) $(VIEW_LEF)
	@$(call views_require,$^)
	python3 $(VIEWS_SCRIPTS)/views_read_gds.py --gds $(VIEW_GDS) --lef $(VIEW_LEF) --top carmel_lmm \
	    --allow-empty 'fake.*' --report $(VIEWS_WORK)/read_gds.txt

# The abstract with the kit's LEFs, then each netlist linked on it.
views-read-layout: $(VIEW_LEF) $(VIEW_NETLIST) $(VIEW_POWER_NETLIST) $(VIEWS_COUNTS)
	@$(call views_require,$^)
	@$(call views_session,LEF_FILE=$(VIEW_LEF) NETLIST_FILE=$(VIEW_NETLIST) COUNTS_FILE=$(VIEWS_COUNTS) \
	    INSTANCE_COUNT=logic_instances SUPPLY_PORTS=0 REPORT=$(VIEWS_WORK)/read_layout.txt \
	    $(VIEWS_LAYOUT_RUN) $(VIEWS_SCRIPTS)/views_read_layout.tcl,$(VIEWS_WORK)/read_layout.log,the LEF and netlist read-back)
	@$(call views_session,LEF_FILE=$(VIEW_LEF) NETLIST_FILE=$(VIEW_POWER_NETLIST) COUNTS_FILE=$(VIEWS_COUNTS) \
	    INSTANCE_COUNT=instances SUPPLY_PORTS=1 REPORT=$(VIEWS_WORK)/read_layout_pg.txt \
	    $(VIEWS_LAYOUT_RUN) $(VIEWS_SCRIPTS)/views_read_layout.tcl,$(VIEWS_WORK)/read_layout_pg.log,the supply-pin netlist read-back)
	cat $(VIEWS_WORK)/read_layout.txt $(VIEWS_WORK)/read_layout_pg.txt

# The timer reads each corner's model, the SPEF and the functional SDC on the netlist, and the
# shift SDC at SS.
views-read-timing: $(VIEW_NETLIST) $(VIEW_SPEF) $(VIEW_SDC) $(VIEW_LIBERTY)
	@$(call views_require,$^)
	@for corner in $(VIEWS_CORNERS); do \
	    $(call views_session,CORNER=$$corner MODE=func NETLIST_FILE=$(VIEW_NETLIST) SPEF_FILE=$(VIEW_SPEF) \
	        SDC_FILE=$(VIEWS_DIR)/carmel_lmm_func.sdc LIBERTY_FILE=$(VIEWS_DIR)/carmel_lmm_$$corner.lib \
	        REPORT=$(VIEWS_WORK)/read_timing_func_$$corner.txt $(VIEWS_LAYOUT_RUN) $(VIEWS_SCRIPTS)/views_read_timing.tcl,$(VIEWS_WORK)/read_timing_func_$$corner.log,the $$corner timing read-back); \
	done
	@$(call views_session,CORNER=SS MODE=shift NETLIST_FILE=$(VIEW_NETLIST) SPEF_FILE=$(VIEW_SPEF) \
	    SDC_FILE=$(VIEWS_DIR)/carmel_lmm_shift.sdc REPORT=$(VIEWS_WORK)/read_timing_shift_SS.txt \
	    $(VIEWS_LAYOUT_RUN) $(VIEWS_SCRIPTS)/views_read_timing.tcl,$(VIEWS_WORK)/read_timing_shift_SS.log,the shift SDC read-back)
	echo "spef $$(grep -c '^\*D_NET' $(VIEW_SPEF)) nets" > $(VIEWS_WORK)/read_spef.txt
	cat $(VIEWS_WORK)/read_timing_*.txt $(VIEWS_WORK)/read_spef.txt
