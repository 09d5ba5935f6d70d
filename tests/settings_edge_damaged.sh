#!/usr/bin/env bash
# ============================================================================
# settings_edge_damaged.sh: the settings edge bench on the unmended claim
# ============================================================================
# The reverse patch gives a copy of the RTL whose claim reads BURST_LEN one
# core_clk edge after the decision that loaded the hold-off. This script
# passes only if the bench failed on that copy, and only with window lengths
# that do not match the hold-off. OUT_DIR holds the copy and the log (default
# build/settings_edge).
set -u
cd "$(dirname "$0")/.."

out_dir=${OUT_DIR:-build/settings_edge}
patch_file=tests/cases/settings_edge_before.patch
rtl_copy=$out_dir/rtl_before
run_dir=$out_dir/before

# Damaged copy
rm -rf "$rtl_copy" "$run_dir"
mkdir -p "$rtl_copy" "$run_dir"
cp rtl/*.sv "$rtl_copy"/
if ! patch --quiet --fuzz=0 --no-backup-if-mismatch -p1 -d "$rtl_copy" < "$patch_file"; then
    echo "SETTINGS EDGE DAMAGED FAIL: $patch_file does not apply to rtl/"
    exit 1
fi

# Bench run
RTL_DIR=$rtl_copy OUT_DIR=$run_dir bash tests/settings_edge.sh > "$run_dir/check.out" 2>&1
status=$?
cat "$run_dir/check.out"
log=$run_dir/settings_edge.log
verdict=$(grep -E '^SETTINGS EDGE (PASS|FAIL)' "$log" 2>/dev/null | tail -n 1)
errors=$(grep -c '^SETTINGS EDGE ERROR' "$log" 2>/dev/null)
mismatches=$(grep -c '^SETTINGS EDGE ERROR .*does not match the hold-off' "$log" 2>/dev/null)

# Verdict
problems=()
[ "$status" -eq 1 ] || problems+=("exit status $status")
grep -q '^SETTINGS EDGE RUN FAIL: bench FAIL (log ' "$run_dir/check.out" \
    || problems+=("the run did not fail on the bench verdict alone")
[[ $verdict == "SETTINGS EDGE FAIL: "* ]] || problems+=("bench verdict: ${verdict:-none}")
[ "${mismatches:-0}" -gt 0 ] || problems+=("no window length against hold-off mismatch")
[ "${errors:-0}" -eq "${mismatches:-0}" ] || problems+=("$((errors - mismatches)) other errors")
if [ "${#problems[@]}" -eq 0 ]; then
    echo "SETTINGS EDGE DAMAGED PASS: $mismatches window lengths that do not match the hold-off, and no other error"
    exit 0
fi
reasons=$(printf '%s, ' "${problems[@]}")
echo "SETTINGS EDGE DAMAGED FAIL: ${reasons%, } (log $log)"
exit 1
