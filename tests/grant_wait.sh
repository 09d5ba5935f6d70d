#!/usr/bin/env bash
# ============================================================================
# grant_wait.sh: exact grant waits of the sustained workload
# ============================================================================
# The bench measures the grant wait at the ports, which gives only bounds, so
# this script binds a monitor into the arbiter and runs the workload test
# with it. A context may be passed over by at most as many grants as there
# are other contexts. The run fails on a wait above that limit, a bench
# error, a monitor that did not bind or saw no grant or request, a simulator
# error, a time-out or a missing verdict. Every grant of the run yields one
# stream word, so the two counts must agree.
#
# RTL_DIR selects another copy of the RTL (default rtl), and SOURCE_DIR a
# folder holding another copy of model/ and tb/ (default the checkout's).
# OUT_DIR holds the log (default build/grant_wait). LIMIT replaces the
# largest allowed wait, which is otherwise the bound arbiter's context count
# less one.
set -u
cd "$(dirname "$0")/.."

rtl_dir=${RTL_DIR:-rtl}
source_dir=${SOURCE_DIR:-.}
out_dir=${OUT_DIR:-build/grant_wait}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out_dir"

# Sources
file_list=$out_dir/files.f
{
    echo "$source_dir/model/bdp_model_pkg.sv"
    echo "$source_dir/tb/bdp_bench_pkg.sv"
    echo "$source_dir/tb/sg13g2_slgcp_1.sv"
    echo "$source_dir/tb/sg13g2_mux2_1.sv"
    echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
    echo "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
    ls "$rtl_dir"/*.sv
    echo "$source_dir/tb/tb_rooibos_bdp.sv"
    echo "$source_dir/tb/bdp_grant_monitor.sv"
} > "$file_list"
for file in $(cat "$file_list"); do
    [ -f "$file" ] || { echo "GRANT WAIT FAIL: missing $file"; exit 1; }
done

# Workload run
# The run takes seconds, and one still going after ten minutes has hung.
# shellcheck source=../tools/xcheck_sim.sh
source tools/xcheck_sim.sh
log=$out_dir/workload.log
rm -f "$log"
limit_args=()
[ -n "${LIMIT:-}" ] && limit_args=(+grant_wait_limit="$LIMIT")
timeout 600 bash -c 'source tools/xcheck_sim.sh && four_state_run "$@"' grant_wait \
    "$file_list" "$log" +test=workload +seed=1 +period_ns=8.695 "${limit_args[@]}"
status=$?
[ -f "$log" ] || { echo "GRANT WAIT FAIL: no log, simulator exit status $status"; exit 1; }

# Figures
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
bench_contexts=$(sed -n 's/^BENCH INFO test .* contexts \([0-9]*\)$/\1/p' "$log" | tail -n 1)
words=$(sed -n 's/^BENCH INFO packets .* words \([0-9]*\)$/\1/p' "$log" | tail -n 1)
bounds=$(sed -n 's/^BENCH INFO grant wait bounds \([0-9]*\) to \([0-9]*\),.*$/\1 \2/p' "$log" | tail -n 1)
bound=$(grep -c '^GRANT MONITOR bound to ' "$log")
monitor_contexts=$(sed -n 's/^GRANT MONITOR bound to .*, contexts \([0-9]*\), limit [0-9]*$/\1/p' "$log" | head -n 1)
counts=$(sed -n 's/^GRANT MONITOR edges [0-9]*, held [0-9]*, grants \([0-9]*\), requests \([0-9]*\), withdrawn \([0-9]*\), fewest grants of a context \([0-9]*\)$/\1 \2 \3 \4/p' "$log")
largest=$(sed -n 's/^GRANT MONITOR largest wait \([0-9]*\) of context \(-\{0,1\}[0-9]*\) at .*, limit \([0-9]*\), waits above it [0-9]*, grants not one-hot \([0-9]*\)$/\1 \2 \3 \4/p' "$log")
read -r grants requests withdrawn fewest <<< "$counts"
read -r wait context limit not_one_hot <<< "$largest"

problems=()
[ "$status" -ne 124 ] || problems+=("time-out")
[ "$status" -eq 0 ] || [ "$status" -eq 124 ] || problems+=("simulator exit status $status")
[ -z "$(four_state_failures "$log")" ] || problems+=("failed assertion or run error")
[ "$verdict" = "BENCH PASS" ] || problems+=("bench verdict: ${verdict:-none}")
[ -n "$bounds" ] || problems+=("no port bounds")
if [ "$bound" -ne 1 ]; then
    problems+=("monitor bound $bound times")
elif [ -z "$counts" ] || [ -z "$largest" ]; then
    problems+=("no monitor summary")
else
    [ "$monitor_contexts" = "$bench_contexts" ] \
        || problems+=("monitor sees ${monitor_contexts:-no} contexts, the bench ${bench_contexts:-none}")
    [ "$grants" -gt 0 ] || problems+=("no grants seen")
    [ "$grants" = "$words" ] || problems+=("$grants grants against ${words:-no} stream words")
    [ "$requests" -gt 0 ] || problems+=("no requests seen")
    [ "$fewest" -gt 0 ] || problems+=("a context never granted")
    [ "$wait" -le "$limit" ] || problems+=("wait above limit")
    [ "$not_one_hot" -eq 0 ] || problems+=("$not_one_hot grants not one-hot")
fi

# Verdict
echo "contexts ${monitor_contexts:-?}: largest wait ${wait:-?} grants (context ${context:-?}), limit ${limit:-?}"
echo "grants ${grants:-?} for ${words:-?} stream words, requests ${requests:-?}, withdrawn ${withdrawn:-?}, fewest grants of a context ${fewest:-?}"
echo "port bounds ${bounds% *} to ${bounds#* }, ${verdict:-no bench verdict}"
grep -E '^(BENCH (ERROR|FAIL)|GRANT MONITOR ERROR)' "$log" | head -n 5 | sed 's/^/    /'
if [ "${#problems[@]}" -ne 0 ]; then
    reasons=$(printf '%s, ' "${problems[@]}")
    echo "GRANT WAIT FAIL: ${reasons%, } (log $log)"
    exit 1
fi
echo "GRANT WAIT PASS: no context passed over by more than $limit grants"
