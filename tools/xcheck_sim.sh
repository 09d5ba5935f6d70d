# ============================================================================
# xcheck_sim.sh: four-state simulator call of the own bench checks
# ============================================================================
# Sourced by tests/xcheck.sh and tests/gate_check.sh, which give the file
# list, the log and the run's plusargs.

# four_state_run FILE_LIST LOG PLUSARGS..., with BENCH_TOP naming another
# top than the sign-off bench's
four_state_run() {
    local file_list=$1
    local log=$2
    shift 2
    poppy sim -f "$file_list" -DFUNCTIONAL --top "${BENCH_TOP:-tb_rooibos_bdp}" --seed 1 "$@" > "$log" 2>&1
}

# Lines that the simulator prints for a failed assertion or a run error
four_state_failures() {
    grep -E '^ERROR:|\[ProcAssertFail\]' "$1"
}
