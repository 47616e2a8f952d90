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
