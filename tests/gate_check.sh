#!/usr/bin/env bash
# ============================================================================
# gate_check.sh: bench runs with the clock gate monitor bound
# ============================================================================
# The monitor reaches inside the block, which the sign-off bench may not, so
# this script compiles it into its own runs of the bench. A run fails on a
# bench error, a pulse of a gated clock with its enable low, a register
# field whose gate misbehaves, a monitor that bound to no gate, a simulator
# error or a missing verdict.
#
# RTL_DIR selects another copy of the RTL (default rtl), and SOURCE_DIR a
# folder holding another copy of model/ and tb/ (default the checkout's).
# OUT_DIR holds the
# logs (default build/gate_check). TESTS overrides the list of runs.
set -u
cd "$(dirname "$0")/.."

rtl_dir=${RTL_DIR:-rtl}
source_dir=${SOURCE_DIR:-.}
out_dir=${OUT_DIR:-build/gate_check}
tests=${TESTS:-"workload backpressure overrun exhaustion registers timing bist cutthrough core_reset cfg_reset resets detector"}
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
    echo "$source_dir/tb/bdp_gate_monitor.sv"
} > "$file_list"
for file in $(cat "$file_list"); do
    [ -f "$file" ] || { echo "GATE CHECK FAIL: missing $file"; exit 1; }
done

# Runs
# shellcheck source=../tools/xcheck_sim.sh
source tools/xcheck_sim.sh
failed=0
for test in $tests; do
    log=$out_dir/$test.log
    four_state_run "$file_list" "$log" +test="$test" +seed=1 +period_ns=8.695
    status=$?
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
    gates=$(sed -n 's/^BENCH INFO clock gates \([0-9]*\), pulses with the enable low \([0-9]*\)$/\1 \2/p' "$log" | tail -n 1)
    problems=()
    [ "$status" -eq 0 ] || problems+=("simulator exit status $status")
    [ "$verdict" = "BENCH PASS" ] || problems+=("bench verdict: ${verdict:-none}")
    grep -q 'gate checks left out' "$log" && problems+=("monitor not bound")
    if [ -z "$gates" ]; then
        problems+=("no clock gate summary")
    elif [ "${gates%% *}" -eq 0 ]; then
        problems+=("monitor bound to no gate")
    fi
    [ -z "$(four_state_failures "$log")" ] || problems+=("failed assertion or run error")
    if [ "${#problems[@]}" -eq 0 ]; then
        echo "pass  $test  (${gates%% *} gates, ${gates##* } pulses with the enable low)"
    else
        failed=1
        echo "FAIL  $test: ${problems[*]}"
        grep -E 'BENCH (ERROR|FAIL)' "$log" | head -n 5 | sed 's/^/      /'
    fi
done

# Verdict
if [ "$failed" -ne 0 ]; then
    echo "GATE CHECK FAIL (logs in $out_dir)"
    exit 1
fi
echo "GATE CHECK PASS: every gated clock pulsed only with its enable"
