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
	@echo "make hand-mutants  hand-written mutants of the RTL (tests/cases/mutants) against the bench runs that they need"
	@echo "make release-1.3  release 1.3 (and 1.2, its base) rebuilt and signed off from a clean clone of its release commit"
	@echo "make repair-cases  each repair case alone (revision 04, releases 3.0, 3.1 and 3.2): fails on the RTL before its repair, passes on the present RTL"
	@echo "make repair-cases-3.0  the second set alone (pinned_ways at 3 and 2 ways): fails on commit 653a457's RTL, passes on the present RTL; part of make repair-cases"
	@echo "make repair-cases-3.1  pinned_ways, pinned_reads, pinned_write_stall, pinned_drop, pinned_two_banks and pinned_held_count at 2 and 3 ways: fail at 2 ways on commit 93e7f52's RTL, pass on the present RTL; part of make repair-cases"
	@echo "make repair-cases-3.2  pinned_drop_chain at 2 and 3 ways: fails at 2 ways on commit 242518a's RTL and passes on the present RTL; part of make repair-cases"
	@echo "make known-hangs  pinned_drop_chain at 2 and 3 ways on the committed RTL, which must pass at both, and pinned_drop_chain_long, which must fail at 2 ways while signoff/pending lists drop-chain-long; part of make repair-cases"
	@echo "make release-2.1  release 2.1 (and 2.0, its base) rebuilt and signed off from a clean clone of its release commit"
	@echo "make release-3.0  release 3.0 rebuilt and signed off from a clean clone of its release commit, with that commit's flow"

# RTL
lint:
	verilator --lint-only -Wall -Wno-fatal -Irtl $$(cat rtl/files.f) rtl/models/*.sv --top-module carmel_lmm

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

# HAND-WRITTEN MUTANTS
# Each patch in tests/cases/mutants changes one line of a copy of rtl/ (with tb/ beside it), and must make
# one of the listed bench runs fail. The saturation run holds every directed case of the counters'
# saturation and the ID, the violations run those of the log's clear and of a core reset in an
# overdue stream, the workload run reads and writes the data macros, the misses run fills and evicts
# rows through both FIFOs, and the stalls run holds the cases that put accesses of pending and pinned
# rows in every entry of the host pipe's descriptor tables.
MUTANT_RUN_ARGS = --run "+test=saturation +seed=3" --run "+test=violations" --run "+test=workload" --run "+test=misses" \
    --run "+test=stalls"
MUTANT_THREADS ?= 8

.PHONY: hand-mutants
hand-mutants:
	rm -rf build/mutants/source
	mkdir -p build/mutants/source
	cp -r rtl tb build/mutants/source/
	python3 scripts/check_mutants.py --design design.json --source build/mutants/source --mutants tests/cases/mutants \
	    $(MUTANT_RUN_ARGS) --out build/mutants/runs --threads $(MUTANT_THREADS)

# MODELS
model:
	$(MAKE) -C model THREADS=$(THREADS)

-include tools/tools.mk
-include flow/flow.mk
-include checks/checks.mk
-include tools/equivalence.mk
-include flow/views.mk
-include checks/releases.mk
-include checks/repair_cases.mk

clean:
	rm -rf build/*

# CI
# Lock, design and bench on the RTL, the flow at full size through detailed routing and the ECO
# round, early sign-off on the placed layout, the floorplan and scan targets, the route checks,
# the hand-written mutants, revision 04's repair cases on the RTL before and after the repairs, and
# the last netlist (after the ECO round) proved equal to the RTL.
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

ci: ci-function hand-mutants repair-cases check-floorplan early ci-scan-shift ci-route ci-equivalence
