#!/usr/bin/env bash
# ============================================================================
# mask_xor_damaged.sh: the mask XOR must fail on a moved cell
# ============================================================================
# Moves one standard cell of the given GDS by one site and runs the mask XOR
# of the GDS against that copy. The test passes only if the XOR fails with
# at least one forbidden layer changed. OUT_DIR holds the copy and the
# report (default build/mask_xor).
set -u
cd "$(dirname "$0")/.."

if [ $# -ne 1 ]; then
    echo "usage: tests/mask_xor_damaged.sh LAYOUT.gds"
    exit 1
fi
layout=$1
out_dir=${OUT_DIR:-build/mask_xor}
python=${PYTHON_EXE:-python3}
mkdir -p "$out_dir"

# Damaged copy
copy=$out_dir/moved_cell.gds
report=$out_dir/moved_cell.txt
rm -f "$copy" "$report"
if ! "$python" scripts/gds_damage.py "$layout" "$copy" --mode move_cell; then
    echo "MASK XOR DAMAGED FAIL: no moved-cell copy of $layout"
    exit 1
fi

# XOR against the original
"$python" scripts/mask_xor.py "$layout" "$copy" "$report" > "$out_dir/moved_cell.log" 2>&1
status=$?
verdict=$(tail -n 1 "$report" 2>/dev/null)
forbidden=$(grep -c ' changed, forbidden$' "$report" 2>/dev/null)
grep -E 'changed|^mask xor' "$report" 2>/dev/null

# Verdict
if [ "$status" -eq 1 ] && [ "${forbidden:-0}" -gt 0 ] && [[ $verdict == "mask xor: FAIL, forbidden changes: "* ]]; then
    echo "MASK XOR DAMAGED PASS: the moved cell failed on $forbidden forbidden layers"
    exit 0
fi
echo "MASK XOR DAMAGED FAIL: exit status $status, ${forbidden:-0} forbidden layers, last line: ${verdict:-none}"
exit 1
