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
