# Carmel-LMM build: RTL checks, flow, sign-off and hand-off views.
SHELL := /bin/bash
export TMPDIR := /tmp
THREADS ?= 4
CONFIG := signoff/carmel_lmm.toml

.PHONY: all lint bench model flow ci views clean help

all: ci

help:
	@echo "make lint      lint the RTL"
	@echo "make bench     testbench runs on the RTL (sign-off's bench check)"
	@echo "make model     protocol models (outside CI)"
	@echo "make ci        what CI runs: lock, design, bench, flow through the ECO round, early sign-off, checks"
	@echo "make signoff   every level from a clean checkout to GDS, the sign-off command and the own checks"
	@echo "make signoff-rev02  release 1.2 and its revision 02 ECO from a clean checkout, with the ECO's sign-off, checks and views"
	@echo "make eco-mutants  hand-written mutants of revision 02 against its saturation run"
	@echo "make release-1.3  release 1.3 (and 1.2, its base) rebuilt and signed off from a clean clone of its release commit"

# RTL
lint:
	verilator --lint-only -Wall -Wno-fatal -Irtl $$(cat rtl/files.f) rtl/models/*.sv --top-module carmel_lmm

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

# MODELS
model:
	$(MAKE) -C model THREADS=$(THREADS)

-include tools/tools.mk
-include flow/flow.mk
-include checks/checks.mk
-include tools/equivalence.mk
-include flow/views.mk
-include eco/eco.mk
-include eco/bench.mk
-include checks/releases.mk

clean:
	rm -rf build/*

# CI
# Lock, design and bench on the RTL, the flow at full size through detailed routing and the ECO
# round, early sign-off on the placed layout, the floorplan and scan targets, the route checks,
# and the last netlist (after the ECO round) proved equal to the RTL, then the same for revision 02.
# Under make -k every part runs that the flow has reached.
.PHONY: ci ci-function ci-layout ci-scan-shift ci-route ci-equivalence
ci-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

ci-layout: eco

ci-scan-shift: ci-layout
	$(MAKE) --no-print-directory check-scan-shift CHECK_LAYOUT=eco

ci-route: ci-layout
	$(MAKE) --no-print-directory check-route CHECK_LAYOUT=eco

ci-equivalence: ci-layout
	$(MAKE) --no-print-directory equivalence-layout CHECK_LAYOUT=eco

# Revision 02: bench, coverage and mutants on the patched copy, the hand-written mutants of the
# change, the layout ECO on the release database with its route checks, and its netlist proved
# equal to the patched RTL.
.PHONY: ci-rev02-function ci-rev02-layout ci-rev02-route ci-rev02-equivalence
ci-rev02-function: eco-source
	signoff run $(ECO_CONFIG) --only design,bench,coverage,mutants --out build/signoff/ci_rev02_function

ci-rev02-layout: ci-layout
	$(MAKE) --no-print-directory eco-layout

ci-rev02-route: ci-rev02-layout
	$(MAKE) --no-print-directory check-route $(ECO_CHECK_VARIABLES)

ci-rev02-equivalence: ci-rev02-layout
	$(MAKE) --no-print-directory eco-equivalence

ci: ci-function check-floorplan early ci-scan-shift ci-route ci-equivalence ci-rev02-function eco-mutants \
    ci-rev02-route ci-rev02-equivalence
