# ============================================================================
# counters_sim.mk: inside test of the saturating counters in poppy
# ============================================================================

.PHONY: counters-inside counters-inside-damaged

ECO_INSIDE_DIR   ?= build/counters_inside
ECO_INSIDE_BENCH := tests/eco/tb_eco_counters.sv
ECO_INSIDE_NAMES := CNT_DETECT CNT_DROP CNT_ROTATION CNT_PACKET CNT_TRUNC
ECO_INSIDE_CASES := 40

# The bench under test is one counter unit, its clock gate wrapper and the
# gate cell's simulation model. poppy exits 0 on a bench that prints FAIL, so
# the verdict line is read, and it exits 1 on a compile error, $fatal or a
# failed assertion. A run longer than five minutes is cut off and fails.
# The shell is left with status, verdict, faults, passes and failures set.
# $(call eco_inside_run,RTL_DIR,CELL_DIR,RUN_NAME)
define eco_inside_run
mkdir -p $(ECO_INSIDE_DIR); \
log=$(ECO_INSIDE_DIR)/$(3).log; \
printf '%s\n' $(1)/bdp_clock_gate.sv $(1)/bdp_counters.sv $(2)/sg13g2_slgcp_1.sv $(ECO_INSIDE_BENCH) \
    > $(ECO_INSIDE_DIR)/$(3).f; \
timeout 300 poppy sim -f $(ECO_INSIDE_DIR)/$(3).f --top tb_eco_counters --seed 1 > $$log 2>&1; status=$$?; \
verdict=$$(grep -E '^ECO INSIDE (PASS|FAIL)' $$log | tail -n 1); \
faults=$$(grep -cE '^ERROR:|\[ProcAssertFail\]|: error: |[Ss]egmentation|[Aa]bort' $$log); \
passes=$$(grep -cE '^case [a-z_]+ CNT_[A-Z]+: pass$$' $$log); \
failures=$$(grep -E '^case [a-z_]+ CNT_[A-Z]+: FAIL' $$log | cut -d: -f1 | sed 's/^case //' | sort | paste -sd, -)
endef

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------
# Every case of every counter passes, with the simulator's own exit 0.
counters-inside: $(ECO_INSIDE_BENCH)
	@$(call eco_inside_run,rtl,tb,rtl); \
	grep -E '^(case|ECO ERROR)' $$log | grep -v ': pass$$' | head -n 20; \
	echo "RTL: exit $$status, $$faults simulator errors, $$passes of $(ECO_INSIDE_CASES) cases passed, $${verdict:-no verdict}"; \
	if [ $$status -ne 0 ] || [ $$faults -ne 0 ] || [ $$passes -ne $(ECO_INSIDE_CASES) ] || [ -n "$$failures" ] \
	        || ! grep -q '^ECO INSIDE PASS: ' <<< "$$verdict"; then \
	    tail -n 15 $$log; \
	    echo "ECO INSIDE FAIL (log $$log)"; \
	    exit 1; \
	fi; \
	echo "$$verdict"

# ----------------------------------------------------------------------------
# Counters of release 1.1, which must fail
# ----------------------------------------------------------------------------
# Release 1.1's counters (commit 41735ad) wrap, so exactly the case of events
# at all ones must fail, in each counter, with the count run on to 0000000a
# after twelve events from FFFFFFFE. Every other case passes, and the
# simulator itself reports nothing.
COUNTERS_WRAPPING := 41735ad

counters-inside-damaged: $(ECO_INSIDE_BENCH)
	@mkdir -p $(ECO_INSIDE_DIR)/wrapping
	@git show $(COUNTERS_WRAPPING):rtl/bdp_counters.sv > $(ECO_INSIDE_DIR)/wrapping/bdp_counters.sv
	@cp rtl/bdp_clock_gate.sv $(ECO_INSIDE_DIR)/wrapping/
	@$(call eco_inside_run,$(ECO_INSIDE_DIR)/wrapping,tb,wrapping); \
	expected=$$(for name in $(ECO_INSIDE_NAMES); do echo "stay $$name"; done | sort | paste -sd, -); \
	wrapped=0; \
	for name in $(ECO_INSIDE_NAMES); do \
	    grep -q "events in every cycle at all ones: $$name reads 0000000a, the case expects ffffffff" $$log \
	        && wrapped=$$((wrapped + 1)); \
	done; \
	echo "release 1.1's counters: exit $$status, $$faults simulator errors, $$passes cases passed, failed: $${failures:-none}, $$wrapped counters wrapped, $${verdict:-no verdict}"; \
	if [ $$status -ne 0 ] || [ $$faults -ne 0 ] || [ "$$failures" != "$$expected" ] \
	        || [ $$passes -ne $$(( $(ECO_INSIDE_CASES) - $(words $(ECO_INSIDE_NAMES)) )) ] \
	        || [ $$wrapped -ne $(words $(ECO_INSIDE_NAMES)) ] || ! grep -q '^ECO INSIDE FAIL: ' <<< "$$verdict"; then \
	    echo "ECO INSIDE DAMAGED FAIL: the test did not fail on release 1.1's counters for the wrap at all ones alone (log $$log)"; \
	    exit 1; \
	fi; \
	echo "ECO INSIDE DAMAGED PASS: release 1.1's counters fail the case of events at all ones in all five counters"
