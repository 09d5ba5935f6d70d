#!/usr/bin/env bash
# ============================================================================
# xcheck.sh: no control output unknown after reset, four-state run
# ============================================================================
# The bench's xcheck run resets the block, configures it before samples
# start and runs a short burst load. The bench reports every control output
# that is X or Z once reset has acted; this script fails on any such report,
# on a failed assertion, on a simulator error or on a missing verdict.
#
# RTL_DIR selects another copy of the RTL (default rtl), and SOURCE_DIR a
# folder holding another copy of model/ and tb/ (default the checkout's).
# OUT_DIR holds the
# log (default build/xcheck).
set -u
cd "$(dirname "$0")/.."

rtl_dir=${RTL_DIR:-rtl}
source_dir=${SOURCE_DIR:-.}
out_dir=${OUT_DIR:-build/xcheck}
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
} > "$file_list"
for file in $(cat "$file_list"); do
    [ -f "$file" ] || { echo "XCHECK FAIL: missing $file"; exit 1; }
done

# Run
# shellcheck source=../tools/xcheck_sim.sh
source tools/xcheck_sim.sh
log=$out_dir/xcheck.log
four_state_run "$file_list" "$log" +test=xcheck +seed=1 +period_ns=8.695
status=$?

# Verdict
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
unknown=$(grep -E 'BENCH ERROR.*unknown' "$log")
failures=$(four_state_failures "$log")
fail=0
if [ -n "$unknown" ]; then
    echo "$unknown" | head -n 20
    fail=1
fi
if [ -n "$failures" ]; then
    echo "$failures" | sort | uniq -c | head -n 20
    fail=1
fi
if [ "$verdict" != "BENCH PASS" ]; then
    grep -E 'BENCH (ERROR|FAIL)' "$log" | head -n 20
    echo "bench verdict: ${verdict:-none}"
    fail=1
fi
if [ "$status" -ne 0 ]; then
    echo "simulator exit status $status"
    fail=1
fi
if [ "$fail" -ne 0 ]; then
    echo "XCHECK FAIL (log $log)"
    exit 1
fi
echo "XCHECK PASS: no control output unknown after reset"
