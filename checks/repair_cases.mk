# REPAIR CASES OF REVISION 04
# Each directed case of revision 04's repairs runs alone (+case=NAME) on the present bench, built once
# with revision 03's RTL, as it stood before the repairs, and once with the present RTL. Every case
# must print its FAIL line on the first and its pass line on the second, and the runs must end as
# the case says (BENCH FAIL, BENCH PASS).
REPAIR_CASES = pending_row abort_link_reset read_after_write latency_change retry_victim pinned_access zero_parameters
REPAIR_BASE_COMMIT = 8c0e7143bfebd7d521b3a39fa8547515c436a29c
REPAIR_BUILD = $(PROJECT_ROOT)/build/repair_cases
REPAIR_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 -O1 \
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

# $(1): build folder name, $(2): FAIL or pass
define repair_runs
for name in $(REPAIR_CASES); do \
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
repair-cases: repair-cases-before repair-cases-after

repair-cases-before:
	rm -rf $(REPAIR_BUILD)/rev03_source
	mkdir -p $(REPAIR_BUILD)/rev03_source
	git -C $(PROJECT_ROOT) archive $(REPAIR_BASE_COMMIT) rtl | tar -x -C $(REPAIR_BUILD)/rev03_source
	$(call repair_bench,rev03,$(REPAIR_BUILD)/rev03_source)
	@$(call repair_runs,rev03,FAIL)

repair-cases-after:
	$(call repair_bench,present,$(PROJECT_ROOT))
	@$(call repair_runs,present,pass)
