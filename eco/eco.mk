PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# REVISION 02 SOURCES
# The RTL and bench of release 1.2 stay as they are. Revision 02 is their copy in the build folder
# with the patches of eco/ applied, and eco/design.json names that copy.
ECO_DIR = $(PROJECT_ROOT)/eco
ECO_BUILD = $(PROJECT_ROOT)/build/eco
ECO_SOURCE = $(ECO_BUILD)/source
ECO_PATCHES = $(wildcard $(ECO_DIR)/rtl.patch $(ECO_DIR)/bench.patch)
ECO_CONFIG = signoff/carmel_lmm-rev02.toml
ECO_BASE_FILES = $(wildcard $(PROJECT_ROOT)/rtl/*.sv $(PROJECT_ROOT)/rtl/files.f $(PROJECT_ROOT)/tb/*.sv)

.PHONY: eco-source eco-bench
eco-source: $(ECO_SOURCE)/patched

$(ECO_SOURCE)/patched: $(ECO_PATCHES) $(ECO_BASE_FILES)
	rm -rf $(ECO_SOURCE).new
	mkdir -p $(ECO_SOURCE).new
	cp -r $(PROJECT_ROOT)/rtl $(PROJECT_ROOT)/tb $(ECO_SOURCE).new/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SOURCE).new -p1 --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	rm -rf $(ECO_SOURCE)
	mv $(ECO_SOURCE).new $(ECO_SOURCE)
	touch $@

eco-bench: eco-source
	cd $(PROJECT_ROOT) && signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/rev02_bench

# SYNTHESIS OF REVISION 02
# The patched RTL is synthesized with the release's script and SDC. The netlist is the reference of
# the equivalence proofs and of sign-off's equivalence check; it is not laid out.
ECO_SYNTH_DIR = $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/carmel_lmm.v

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): $(ECO_SOURCE)/patched $(PROJECT_ROOT)/constraints/carmel_lmm_func.sdc $(SDC_SHARED) $(TOOLS_DIR)/synth.tcl
	rm -rf $(ECO_SYNTH_DIR).new
	mkdir -p $(ECO_SYNTH_DIR).new
	$(SYNTHESIS_RUN) $(ECO_SOURCE)/rtl/files.f $(PROJECT_ROOT)/constraints/carmel_lmm_func.sdc \
	    $(ECO_SYNTH_DIR).new 4 $(SYNTHESIS_SDC_DIR) > $(ECO_SYNTH_DIR).new/synth.log 2>&1
	rm -rf $(ECO_SYNTH_DIR)
	mv $(ECO_SYNTH_DIR).new $(ECO_SYNTH_DIR)

# LAYOUT ECO
# eco/layout.tcl changes the routed database of release 1.2 (after its ECO round) as a flow variant
# of its own. The stock final step then writes its DEF, netlist and parasitics and streams its GDS.
REV02_RESULTS = $(FLOW_BUILD)/results/asap7/carmel_lmm/rev02
STAMP_INPUTS_rev02 = $(ECO_DIR)/layout.tcl $(FLOW_DIR)/finish.mk $(TOOLS_DIR)/layout.mk

.PHONY: eco-layout
eco-layout: eco $(FLOW_STAMPS)/rev02.sha
	if [ ! -f $(REV02_RESULTS)/6_1_fill.odb ] || [ $(FLOW_STAMPS)/rev02.sha -nt $(REV02_RESULTS)/6_1_fill.odb ] \
	    || [ $(ECO_RESULTS)/6_final.odb -nt $(REV02_RESULTS)/6_1_fill.odb ]; then \
	    rm -f $(REV02_RESULTS)/6_1_fill.odb && mkdir -p $(REV02_RESULTS) && \
	    ODB_FILE=$(ECO_RESULTS)/6_final.odb \
	        $(ORFS_MAKE) FLOW_VARIANT=rev02 run RUN_SCRIPT=$(ECO_DIR)/layout.tcl RUN_LOG_NAME_STEM=6_0_eco && \
	    test -f $(REV02_RESULTS)/6_1_fill.odb && \
	    cp $(ECO_RESULTS)/6_1_fill.sdc $(REV02_RESULTS)/6_1_fill.sdc && \
	    $(ORFS_MAKE) FLOW_VARIANT=rev02 do-6_report do-gds; \
	fi

# CHECKS OF REVISION 02
# The own checks of make signoff, on the revision 02 layout with its RTL copy and synthesis, each in
# build folders of its own beside the release's.
ECO_CHECK_VARIABLES = CHECK_LAYOUT=rev02 ROUTE_VARIANT=rev02 RTL_ROOT=$(ECO_SOURCE) \
    CHECK_SYNTH_NETLIST=$(ECO_SYNTH_NETLIST) CHECKS_BUILD=$(PROJECT_ROOT)/build/checks_rev02 \
    CLOCK_RESULTS=$(REV02_RESULTS) CLOCK_CHECK_DIR=$(FLOW_BUILD)/clock_checks_rev02

.PHONY: eco-equivalence eco-own-checks
eco-equivalence: eco-synth
	$(MAKE) --no-print-directory equivalence-layout $(ECO_CHECK_VARIABLES) \
	    EQUIVALENCE_STAGES=$(ECO_SYNTH_DIR)/stages EQUIVALENCE_BUILD=$(PROJECT_ROOT)/build/equivalence_rev02

eco-own-checks: eco-source eco-synth
	$(MAKE) --no-print-directory own-checks $(ECO_CHECK_VARIABLES)

# HAND-OFF VIEWS OF REVISION 02
# Written and read back as for the release, then held against release 1.2's abstract and timing
# models: the abstract must keep its size, pins and layers, and the arcs that moved are listed.
REV02_VIEWS_DIR = $(PROJECT_ROOT)/build/views_rev02
RELEASE_VIEWS_DIR = $(PROJECT_ROOT)/build/views

.PHONY: eco-views
eco-views:
	$(MAKE) --no-print-directory views VIEWS_DIR=$(REV02_VIEWS_DIR) VIEWS_RESULTS=$(REV02_RESULTS)
	$(MAKE) --no-print-directory $(RELEASE_VIEWS_DIR)/carmel_lmm.lef $(RELEASE_VIEWS_DIR)/carmel_lmm_SS.lib \
	    $(RELEASE_VIEWS_DIR)/carmel_lmm_FF.lib
	python3 $(PROJECT_ROOT)/scripts/compare_views.py --before-name "release 1.2" --after-name "revision 02" \
	    --before-lef $(RELEASE_VIEWS_DIR)/carmel_lmm.lef --after-lef $(REV02_VIEWS_DIR)/carmel_lmm.lef \
	    --before-lib SS=$(RELEASE_VIEWS_DIR)/carmel_lmm_SS.lib FF=$(RELEASE_VIEWS_DIR)/carmel_lmm_FF.lib \
	    --after-lib SS=$(REV02_VIEWS_DIR)/carmel_lmm_SS.lib FF=$(REV02_VIEWS_DIR)/carmel_lmm_FF.lib \
	    --report $(REV02_VIEWS_DIR)/compare_release_1.2.txt

# SIGN-OFF OF REVISION 02
# From a clean checkout: release 1.2 through its ECO round, the revision 02 sources, synthesis and
# layout ECO, the sign-off command on the revision 02 configuration, the own checks on its layout,
# the equivalence proof of its netlist, and its views against release 1.2's. Every part runs, and the
# target fails if any fails. The exit codes go through files so that make -n never starts the
# sign-off command.
ECO_SIGNOFF_STATUS = $(PROJECT_ROOT)/build/signoff_rev02_status
ECO_SIGNOFF_PARTS = command own_checks equivalence views

.PHONY: signoff-rev02
signoff-rev02:
	@git -C $(PROJECT_ROOT) diff --quiet HEAD || { echo "make signoff-rev02 needs a clean checkout"; exit 1; }
	rm -rf $(FLOW_BUILD) $(ECO_BUILD) $(ECO_SIGNOFF_STATUS) $(PROJECT_ROOT)/build/checks_rev02 \
	    $(PROJECT_ROOT)/build/equivalence_rev02 $(RELEASE_VIEWS_DIR) $(REV02_VIEWS_DIR)
	mkdir -p $(ECO_SIGNOFF_STATUS)
	git -C $(PROJECT_ROOT) rev-parse --short HEAD > $(ECO_SIGNOFF_STATUS)/commit
	date -u +%s > $(ECO_SIGNOFF_STATUS)/start
	$(MAKE) --no-print-directory eco-layout eco-source eco-synth
	cd $(PROJECT_ROOT) && signoff run $(ECO_CONFIG); echo $$? > $(ECO_SIGNOFF_STATUS)/command
	$(MAKE) --no-print-directory eco-own-checks; echo $$? > $(ECO_SIGNOFF_STATUS)/own_checks
	$(MAKE) --no-print-directory eco-equivalence; echo $$? > $(ECO_SIGNOFF_STATUS)/equivalence
	$(MAKE) --no-print-directory eco-views; echo $$? > $(ECO_SIGNOFF_STATUS)/views
	@echo "make signoff-rev02 on $$(cat $(ECO_SIGNOFF_STATUS)/commit): $$(( ($$(date -u +%s) - $$(cat $(ECO_SIGNOFF_STATUS)/start)) / 60 )) minutes"
	@for part in $(ECO_SIGNOFF_PARTS); do \
	    test "$$(cat $(ECO_SIGNOFF_STATUS)/$$part 2>/dev/null)" = 0 || { echo "make signoff-rev02: $$part failed"; exit 1; }; \
	done; echo "make signoff-rev02: sign-off command, own checks, equivalence and views passed"

# PICTURES OF THE REVISION 02 LAYOUT
.PHONY: eco-image
eco-image:
	mkdir -p $(FLOW_BUILD)/final_image_rev02
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(REV02_RESULTS)/6_final.def IMAGE_FILE=$(FLOW_BUILD)/final_image_rev02/carmel_lmm.png \
	    ROUTED_IMAGE_FILE=$(FLOW_BUILD)/final_image_rev02/carmel_lmm_routed.png openroad -no_init -exit $(FLOW_DIR)/layout_image.tcl
