#!/usr/bin/env bash
# ============================================================================
# settings_edge.sh: BURST_LEN writes around a decision
# ============================================================================
# Runs tests/settings_edge/tb_settings_edge.sv on the RTL in RTL_DIR (default
# rtl), with the file list and log in OUT_DIR (default build/settings_edge).
# The run fails on a simulator error, a time-out, a missing verdict or a
# bench FAIL.
set -u
cd "$(dirname "$0")/.."

rtl_dir=${RTL_DIR:-rtl}
out_dir=${OUT_DIR:-build/settings_edge}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out_dir"

# Sources
file_list=$out_dir/files.f
{
    echo "model/bdp_model_pkg.sv"
    echo "tb/sg13g2_slgcp_1.sv"
    echo "tb/sg13g2_mux2_1.sv"
    echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
    echo "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
    ls "$rtl_dir"/*.sv
    echo "tests/settings_edge/tb_settings_edge.sv"
} > "$file_list"
for file in $(cat "$file_list"); do
    [ -f "$file" ] || { echo "SETTINGS EDGE RUN FAIL: missing $file"; exit 1; }
done

# Simulator call
# shellcheck source=../tools/xcheck_sim.sh
source tools/xcheck_sim.sh
export -f four_state_run

# Run
# The run takes a few seconds, and one still going after two minutes has hung.
log=$out_dir/settings_edge.log
rm -f "$log"
BENCH_TOP=tb_settings_edge timeout 120 bash -c 'four_state_run "$@"' settings_edge "$file_list" "$log" +period_ns=8.695
status=$?
[ -f "$log" ] || { echo "SETTINGS EDGE RUN FAIL: no log, exit status $status"; exit 1; }

verdict=$(grep -E '^SETTINGS EDGE (PASS|FAIL)' "$log" | tail -n 1)
grep -E '^SETTINGS EDGE (INFO|TABLE)' "$log"
grep -E '^SETTINGS EDGE ERROR' "$log" | head -n 20
[ -n "$verdict" ] && echo "$verdict"

# Verdict
problems=()
[ "$status" -ne 124 ] || problems+=("time-out")
[ "$status" -eq 0 ] || [ "$status" -eq 124 ] || problems+=("simulator exit status $status")
[ -z "$(four_state_failures "$log")" ] || problems+=("failed assertion or run error")
if [ -z "$verdict" ]; then
    problems+=("no verdict")
elif [[ $verdict != "SETTINGS EDGE PASS: "* ]]; then
    problems+=("bench FAIL")
fi
if [ "${#problems[@]}" -ne 0 ]; then
    reasons=$(printf '%s, ' "${problems[@]}")
    echo "SETTINGS EDGE RUN FAIL: ${reasons%, } (log $log)"
    exit 1
fi
echo "SETTINGS EDGE RUN PASS (log $log)"
