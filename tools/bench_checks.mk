# ============================================================================
# bench_checks.mk: settings edge bench, and its run on damaged RTL
# ============================================================================

.PHONY: settings-edge settings-edge-damaged

SETTINGS_EDGE_DIR ?= build/settings_edge

settings-edge:
	OUT_DIR=$(SETTINGS_EDGE_DIR) bash tests/settings_edge.sh

# The bench must fail on the RTL whose claim reads BURST_LEN after the
# decision, with window lengths that do not match the hold-off
settings-edge-damaged:
	OUT_DIR=$(SETTINGS_EDGE_DIR) bash tests/settings_edge_damaged.sh
