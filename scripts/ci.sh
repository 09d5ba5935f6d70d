#!/usr/bin/env bash
# ============================================================================
# ci.sh: run each CI step, count passes and failures
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

step() {
    local name="$1"
    shift
    local log="build/ci/${name}.log"
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  ${name}  ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  ${name}  ($((SECONDS - start)) s), last lines of ${log}:"
        tail -n 25 "$log" | sed 's/^/      /'
    fi
}

# Function: lock, design rules, bench, coverage and mutants, on the
# patched copy of the model and bench
step bench-source make -s bench-source
step signoff-function signoff run signoff/rooibos_bdp.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff-function

# Four-state check after reset
step x-after-reset make -s xcheck

# Clock gates, with the monitor that the sign-off bench leaves out
step clock-gates make -s gate-check

# Exact grant waits in the sustained workload, failing a late priority register
step grant-wait make -s grant-wait grant-wait-damaged

# BURST_LEN taken once for a detection, failing the claim that read it later
step settings-edge make -s settings-edge settings-edge-damaged

# Flow to global placement, with its own checks
step flow-to-placement make -s ci-flow
step floorplan-targets make -s check-floorplan
step constraints-early make -s ci-early
step equivalence make -s ci-equivalence

# Antenna deck in the strict reading, failing a hidden antenna
step antenna-strict-damaged make -s antenna-strict-damaged

# Inside test of the saturating counters, failing release 1.1's
step counters-inside make -s counters-inside counters-inside-damaged

# Compact derivative: flow to placement with its checks, and each layout's
# floorplan check failing the other's utilization
step compact-to-placement make -s compact-ci
step floorplan-target-each make -s floorplan-targets-damaged

echo
echo "failed steps: ${failures[*]:-none}"
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
