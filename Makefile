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
	@echo "make ci        what CI runs: lock, design, bench, flow to the last stage, early sign-off, checks"
	@echo "make signoff   every level from a clean checkout to GDS, the sign-off command and the own checks"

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

clean:
	rm -rf build/*

# CI
# Lock, design and bench on the RTL, the flow as far as it goes, early sign-off on the placed
# layout, and the floorplan and scan targets.
.PHONY: ci ci-function
ci-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

ci: ci-function check-floorplan early check-scan-shift equivalence-layout
