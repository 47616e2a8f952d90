# REPAIR CASES OF REVISION 04
# Each directed case of revision 04's repairs runs alone (+case=NAME) on the present bench, built once
# with revision 03's RTL, as it stood before the repairs, and once with the present RTL. Every case
# must print its FAIL line on the first and its pass line on the second, and the runs must end as
# the case says (BENCH FAIL, BENCH PASS).
REPAIR_CASES = pending_row abort_link_reset read_after_write latency_change retry_victim pinned_access zero_parameters
REPAIR_BASE_COMMIT = 8c0e7143bfebd7d521b3a39fa8547515c436a29c
REPAIR_BUILD = $(PROJECT_ROOT)/build/repair_cases
REPAIR_JOBS ?= 4
REPAIR_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $(REPAIR_JOBS) -O1 \
    --top-module carmel_lmm_tb -o bench

# $(1): build folder name, $(2): root of the RTL tree
define repair_bench
rm -rf $(REPAIR_BUILD)/$(1)
mkdir -p $(REPAIR_BUILD)/$(1)
cd $(2) && $(REPAIR_VERILATOR) --Mdir $(REPAIR_BUILD)/$(1)/obj -I$(PROJECT_ROOT)/tb -I$(2)/rtl \
    $(2)/rtl/models/*.sv $$(sed -e 's://.*::' -e 's:#.*::' -e '/^ *+/d' -e 's:^:$(2)/:' $(2)/rtl/files.f) \
    $(PROJECT_ROOT)/tb/lmm_ref_model.sv $(PROJECT_ROOT)/tb/carmel_lmm_tb.sv > $(REPAIR_BUILD)/$(1)/build.log 2>&1 \
    || { tail -20 $(REPAIR_BUILD)/$(1)/build.log; exit 1; }
endef

# $(1): build folder name, $(2): FAIL or pass, $(3): the cases
define repair_runs
for name in $(3); do \
    log=$(REPAIR_BUILD)/$(1)/$$name.log; \
    ( cd $(PROJECT_ROOT) && timeout 300 $(REPAIR_BUILD)/$(1)/obj/bench +verilator+seed+1 +case=$$name +period_ns=0.8333 ) > $$log 2>&1; \
    line=$$(grep "^CASE $$name: " $$log); \
    last=$$(grep "^BENCH " $$log | tail -1); \
    echo "$(1): $${line:-no CASE line for $$name}; $${last:-no BENCH line}"; \
    case "$(2)" in \
      FAIL) echo "$$line" | grep -q ": FAIL, " && echo "$$last" | grep -q "^BENCH FAIL" || failed=1 ;; \
      pass) echo "$$line" | grep -q ": pass$$" && test "$$last" = "BENCH PASS" || failed=1 ;; \
    esac; \
done; \
test -z "$$failed" || { echo "repair cases: some case did not end as expected on the $(1) RTL"; exit 1; }
endef

.PHONY: repair-cases repair-cases-before repair-cases-after
repair-cases: repair-cases-before repair-cases-after repair-cases-3.0-before repair-cases-3.0-after \
    repair-cases-3.1-before repair-cases-3.1-after repair-cases-3.2-before repair-cases-3.2-after known-hangs

repair-cases-before:
	rm -rf $(REPAIR_BUILD)/rev03_source
	mkdir -p $(REPAIR_BUILD)/rev03_source
	git -C $(PROJECT_ROOT) archive $(REPAIR_BASE_COMMIT) rtl | tar -x -C $(REPAIR_BUILD)/rev03_source
	$(call repair_bench,rev03,$(REPAIR_BUILD)/rev03_source)
	@$(call repair_runs,rev03,FAIL,$(REPAIR_CASES))

repair-cases-after:
	$(call repair_bench,present,$(PROJECT_ROOT))
	@$(call repair_runs,present,pass,$(REPAIR_CASES))

# REPAIR CASES OF RELEASE 3.0
# Three later cases run alone in the same way on the RTL of release 3.0 (commit 653a457), where each
# must fail, and on the present RTL, where each must pass. pinned_ways hangs only when writes can
# pin every way of a bank, which needs at most 3 ways, so it runs on builds with 3 and with 2 ways
# per bank, made from copies of the RTL with the package's WAYS changed. The standard build runs it
# at 4 ways in the misses run. Since revision 05 the present RTL must pass it at 2 ways as at 3.
RELEASE_3_0_CASES = read_beside_write act_in_stall_window
RELEASE_3_0_WAYS_CASES = pinned_ways
RELEASE_3_0_COMMIT = 653a4577df55ce56ec417cb4fb0f1f1318247b69

# $(1): folder of the copy, $(2): root of the RTL tree, $(3): ways per bank
define repair_ways_source
rm -rf $(REPAIR_BUILD)/$(1)
mkdir -p $(REPAIR_BUILD)/$(1)
cp -r $(2)/rtl $(REPAIR_BUILD)/$(1)/
sed -i 's/^\(  parameter int WAYS = \)[0-9]*;/\1$(3);/' $(REPAIR_BUILD)/$(1)/rtl/lmm_pkg.sv
grep -q '^  parameter int WAYS = $(3);' $(REPAIR_BUILD)/$(1)/rtl/lmm_pkg.sv || { echo "repair cases: WAYS not set to $(3) in $(1)"; exit 1; }
endef

# $(1): build folder prefix, $(2): root of the RTL tree, $(3): FAIL or pass, $(4): FAIL or pass at 2 ways
define release_3_0_cases
$(call repair_ways_source,$(1)_ways3_source,$(2),3)
$(call repair_ways_source,$(1)_ways2_source,$(2),2)
$(call repair_bench,$(1),$(2))
$(call repair_bench,$(1)_ways3,$(REPAIR_BUILD)/$(1)_ways3_source)
$(call repair_bench,$(1)_ways2,$(REPAIR_BUILD)/$(1)_ways2_source)
@status=0; \
( $(call repair_runs,$(1),$(3),$(RELEASE_3_0_CASES)) ) || status=1; \
( $(call repair_runs,$(1)_ways3,$(3),$(RELEASE_3_0_WAYS_CASES)) ) || status=1; \
( $(call repair_runs,$(1)_ways2,$(4),$(RELEASE_3_0_WAYS_CASES)) ) || status=1; \
exit $$status
endef

.PHONY: repair-cases-3.0 repair-cases-3.0-before repair-cases-3.0-after
repair-cases-3.0: repair-cases-3.0-before repair-cases-3.0-after

repair-cases-3.0-before:
	rm -rf $(REPAIR_BUILD)/release_3.0_source
	mkdir -p $(REPAIR_BUILD)/release_3.0_source
	git -C $(PROJECT_ROOT) archive $(RELEASE_3_0_COMMIT) rtl | tar -x -C $(REPAIR_BUILD)/release_3.0_source
	$(call release_3_0_cases,release_3.0,$(REPAIR_BUILD)/release_3.0_source,FAIL,FAIL)

repair-cases-3.0-after:
	$(call release_3_0_cases,present_3.0,$(PROJECT_ROOT),pass,pass)

# REPAIR CASES OF RELEASE 3.1
# Revision 05 mends the hang of a stalled miss behind two pinned ways, which only a build with 2
# ways per bank can show. pinned_ways, pinned_reads, pinned_write_stall, pinned_drop,
# pinned_two_banks and pinned_held_count run alone on builds with 2 and 3 ways per bank, once from
# the RTL of commit 93e7f52 (revision 04) and once from the present RTL. At 2 ways each must fail
# on revision 04 and pass on the present RTL. At 3 ways each must pass on both, so that the
# failure is the hang and not the case.
RELEASE_3_1_WAYS_CASES = pinned_ways pinned_reads pinned_write_stall pinned_drop pinned_two_banks \
    pinned_held_count
RELEASE_3_1_BASE_COMMIT = 93e7f523c3d41f423e02a8124e67e21ff6de41cc

# $(1): build folder prefix, $(2): root of the RTL tree, $(3): FAIL or pass at 2 ways
define release_3_1_cases
$(call repair_ways_source,$(1)_ways3_source,$(2),3)
$(call repair_ways_source,$(1)_ways2_source,$(2),2)
$(call repair_bench,$(1)_ways3,$(REPAIR_BUILD)/$(1)_ways3_source)
$(call repair_bench,$(1)_ways2,$(REPAIR_BUILD)/$(1)_ways2_source)
@status=0; \
( $(call repair_runs,$(1)_ways3,pass,$(RELEASE_3_1_WAYS_CASES)) ) || status=1; \
( $(call repair_runs,$(1)_ways2,$(3),$(RELEASE_3_1_WAYS_CASES)) ) || status=1; \
exit $$status
endef

.PHONY: repair-cases-3.1 repair-cases-3.1-before repair-cases-3.1-after
repair-cases-3.1: repair-cases-3.1-before repair-cases-3.1-after

repair-cases-3.1-before:
	rm -rf $(REPAIR_BUILD)/rev04_3.1_source
	mkdir -p $(REPAIR_BUILD)/rev04_3.1_source
	git -C $(PROJECT_ROOT) archive $(RELEASE_3_1_BASE_COMMIT) rtl | tar -x -C $(REPAIR_BUILD)/rev04_3.1_source
	$(call release_3_1_cases,rev04_3.1,$(REPAIR_BUILD)/rev04_3.1_source,FAIL)

repair-cases-3.1-after:
	$(call release_3_1_cases,present_3.1,$(PROJECT_ROOT),pass)

# REPAIR CASES OF RELEASE 3.2
# Revision 06 mends the hang at 2 ways in which the rows of one bank, each dropped with written held
# sectors while the next row waits there, keep all six held sectors. pinned_drop_chain (four phases)
# runs alone on builds with 2 and 3 ways per bank, once from the RTL of commit 242518a (revision 05)
# and once from the present RTL. At 2 ways it must fail on revision 05 and pass on the present RTL.
# At 3 ways it must pass on both.
RELEASE_3_2_WAYS_CASES = pinned_drop_chain
RELEASE_3_2_BASE_COMMIT = 242518ad99ec11e135a774c53d4979867906651a

# $(1): build folder prefix, $(2): root of the RTL tree, $(3): FAIL or pass at 2 ways
define release_3_2_cases
$(call repair_ways_source,$(1)_ways3_source,$(2),3)
$(call repair_ways_source,$(1)_ways2_source,$(2),2)
$(call repair_bench,$(1)_ways3,$(REPAIR_BUILD)/$(1)_ways3_source)
$(call repair_bench,$(1)_ways2,$(REPAIR_BUILD)/$(1)_ways2_source)
@status=0; \
( $(call repair_runs,$(1)_ways3,pass,$(RELEASE_3_2_WAYS_CASES)) ) || status=1; \
( $(call repair_runs,$(1)_ways2,$(3),$(RELEASE_3_2_WAYS_CASES)) ) || status=1; \
exit $$status
endef

.PHONY: repair-cases-3.2 repair-cases-3.2-before repair-cases-3.2-after
repair-cases-3.2: repair-cases-3.2-before repair-cases-3.2-after

repair-cases-3.2-before:
	rm -rf $(REPAIR_BUILD)/rev05_3.2_source
	mkdir -p $(REPAIR_BUILD)/rev05_3.2_source
	git -C $(PROJECT_ROOT) archive $(RELEASE_3_2_BASE_COMMIT) rtl | tar -x -C $(REPAIR_BUILD)/rev05_3.2_source
	$(call release_3_2_cases,rev05_3.2,$(REPAIR_BUILD)/rev05_3.2_source,FAIL)

repair-cases-3.2-after:
	$(call release_3_2_cases,present_3.2,$(PROJECT_ROOT),pass)

# KNOWN HANGS AND LISTED MISSES
# pinned_drop_chain, which the twelve bench runs leave out, runs alone on builds of the committed RTL
# with 3 and 2 ways per bank and must pass at both. pinned_drop_chain_long (six phases) must pass at
# 3 ways. At 2 ways it must fail for as long as signoff/pending lists drop-chain-long, and pass once
# that row is gone: its reference model and phase checks expect rows A and B to hit in every phase,
# which the dropped rows' ways of revision 06 do not keep.
KNOWN_HANGS_CASES = pinned_drop_chain
LISTED_MISS_CASES = pinned_drop_chain_long
LISTED_MISS_KEY = drop-chain-long
KNOWN_HANGS_COMMIT ?= HEAD
KNOWN_HANGS_PENDING ?= $(PROJECT_ROOT)/signoff/pending

.PHONY: known-hangs
known-hangs:
	rm -rf $(REPAIR_BUILD)/known_hangs_source
	mkdir -p $(REPAIR_BUILD)/known_hangs_source
	git -C $(PROJECT_ROOT) archive $(KNOWN_HANGS_COMMIT) rtl | tar -x -C $(REPAIR_BUILD)/known_hangs_source
	$(call repair_ways_source,known_hangs_ways3_source,$(REPAIR_BUILD)/known_hangs_source,3)
	$(call repair_ways_source,known_hangs_ways2_source,$(REPAIR_BUILD)/known_hangs_source,2)
	$(call repair_bench,known_hangs_ways3,$(REPAIR_BUILD)/known_hangs_ways3_source)
	$(call repair_bench,known_hangs_ways2,$(REPAIR_BUILD)/known_hangs_ways2_source)
	@test -f $(KNOWN_HANGS_PENDING) || { echo "known hangs: no pending list at $(KNOWN_HANGS_PENDING)"; exit 1; }; \
	if awk -v key=$(LISTED_MISS_KEY) '$$1 == key { found = 1 } END { exit !found }' $(KNOWN_HANGS_PENDING); then \
	    expected=FAIL; \
	    echo "known hangs: $(KNOWN_HANGS_PENDING) lists $(LISTED_MISS_KEY), so $(LISTED_MISS_CASES) must fail at 2 ways"; \
	else \
	    expected=pass; \
	    echo "known hangs: $(KNOWN_HANGS_PENDING) does not list $(LISTED_MISS_KEY), so $(LISTED_MISS_CASES) must pass at 2 ways"; \
	fi; \
	status=0; \
	( $(call repair_runs,known_hangs_ways3,pass,$(KNOWN_HANGS_CASES) $(LISTED_MISS_CASES)) ) || status=1; \
	( $(call repair_runs,known_hangs_ways2,pass,$(KNOWN_HANGS_CASES)) ) || status=1; \
	( $(call repair_runs,known_hangs_ways2,$$expected,$(LISTED_MISS_CASES)) ) || status=1; \
	exit $$status
