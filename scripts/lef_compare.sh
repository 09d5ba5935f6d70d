#!/usr/bin/env bash
# ============================================================================
# lef_compare.sh: LEF views equal apart from antennas and TopMetal1 OBS
# ============================================================================
# Usage: scripts/lef_compare.sh REFERENCE.lef LEF...
# Fails when any LEF differs from the reference in a line other than an
# antenna area or a TopMetal1 obstruction, or when a file is missing or holds
# no pin. The TopMetal1 obstructions cover the fill between the supply
# straps, and a reference written before them has none.
set -uo pipefail
reference=$1
shift
[ -s "$reference" ] || { echo "LEF COMPARE FAIL: no reference $reference"; exit 1; }

# Every line but the antenna areas and the TopMetal1 statements of OBS
comparable() {
    awk '/^  OBS/ { obs = 1 }
         obs && /^  END/ { obs = 0; strap = 0 }
         obs && /^ +LAYER / { strap = ($2 == "TopMetal1") }
         strap || /ANTENNA/ { next }
         { print }' "$1"
}

strap_obs() {
    awk '/^  OBS/ { obs = 1 }
         obs && /^  END/ { obs = 0; strap = 0 }
         obs && /^ +LAYER / { strap = ($2 == "TopMetal1") }
         strap && /^ +RECT / { count++ }
         END { print count + 0 }' "$1"
}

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
    changes=$(diff <(comparable "$reference") <(comparable "$lef") | grep -c '^[<>]')
    if [ "$changes" -eq 0 ]; then
        echo "PASS  $lef: $pins pins, outline and obstructions as the reference;" \
             "antenna lines $antenna_ref -> $antenna_new;" \
             "TopMetal1 obstructions $(strap_obs "$reference") -> $(strap_obs "$lef")"
    else
        echo "FAIL  $lef: $changes lines other than antenna areas and TopMetal1 obstructions differ from the reference"
        diff <(comparable "$reference") <(comparable "$lef") | head -n 6 | sed 's/^/      /'
        failed=1
    fi
done
exit $failed
