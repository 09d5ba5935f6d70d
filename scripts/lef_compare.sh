#!/usr/bin/env bash
# ============================================================================
# lef_compare.sh: LEF views equal apart from antenna areas
# ============================================================================
# Usage: scripts/lef_compare.sh REFERENCE.lef LEF...
# Fails when any LEF differs from the reference in a line other than an
# antenna area, or when a file is missing or holds no pin.
set -uo pipefail
reference=$1
shift
[ -s "$reference" ] || { echo "LEF COMPARE FAIL: no reference $reference"; exit 1; }
failed=0
for lef in "$@"; do
    if [ ! -s "$lef" ] || ! grep -q '^  PIN ' "$lef"; then
        echo "FAIL  $lef: missing or without pins"
        failed=1
        continue
    fi
    pins=$(grep -c '^  PIN ' "$lef")
    antenna_ref=$(grep -c 'ANTENNA' "$reference")
    antenna_new=$(grep -c 'ANTENNA' "$lef")
    changes=$(diff <(grep -v 'ANTENNA' "$reference") <(grep -v 'ANTENNA' "$lef") | grep -c '^[<>]')
    if [ "$changes" -eq 0 ]; then
        echo "PASS  $lef: $pins pins, outline and obstructions as the reference; antenna lines $antenna_ref -> $antenna_new"
    else
        echo "FAIL  $lef: $changes lines other than antenna areas differ from the reference"
        diff <(grep -v 'ANTENNA' "$reference") <(grep -v 'ANTENNA' "$lef") | head -n 6 | sed 's/^/      /'
        failed=1
    fi
done
exit $failed
