# ============================================================================
# grant_wait.mk: exact grant waits, and the check on a bad arbiter
# ============================================================================

.PHONY: grant-wait grant-wait-damaged

GRANT_WAIT_DIR    ?= build/grant_wait
GRANT_WAIT_DAMAGE := tests/cases/grant_wait_damaged.patch

grant-wait: tests/grant_wait.sh tb/bdp_grant_monitor.sv bench-source
	SOURCE_DIR=$(BENCH_SOURCE) OUT_DIR=$(GRANT_WAIT_DIR) bash tests/grant_wait.sh

# ----------------------------------------------------------------------------
# Arbiter with its priority register one grant late, which must fail
# ----------------------------------------------------------------------------
# The bench itself passes on this arbiter, so the check must fail on the
# wait above the limit and on nothing else.
GRANT_WAIT_DAMAGED_DIR = $(GRANT_WAIT_DIR)/damaged

grant-wait-damaged: tests/grant_wait.sh tb/bdp_grant_monitor.sv $(GRANT_WAIT_DAMAGE) bench-source
	@rm -rf $(GRANT_WAIT_DAMAGED_DIR)
	@mkdir -p $(GRANT_WAIT_DAMAGED_DIR)/rtl
	cp rtl/*.sv $(GRANT_WAIT_DAMAGED_DIR)/rtl/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(GRANT_WAIT_DAMAGED_DIR) < $(GRANT_WAIT_DAMAGE)
	@RTL_DIR=$(GRANT_WAIT_DAMAGED_DIR)/rtl SOURCE_DIR=$(BENCH_SOURCE) OUT_DIR=$(GRANT_WAIT_DAMAGED_DIR) bash tests/grant_wait.sh \
	    > $(GRANT_WAIT_DAMAGED_DIR)/check.out 2>&1; status=$$?; \
	cat $(GRANT_WAIT_DAMAGED_DIR)/check.out; \
	if [ $$status -eq 1 ] && grep -q '^GRANT WAIT FAIL: wait above limit (log ' $(GRANT_WAIT_DAMAGED_DIR)/check.out; then \
	    echo "GRANT WAIT DAMAGED PASS: the late priority register failed the check on the wait above the limit alone"; \
	else \
	    echo "GRANT WAIT DAMAGED FAIL: exit status $$status, the check did not fail on the wait above the limit alone"; \
	    exit 1; \
	fi
