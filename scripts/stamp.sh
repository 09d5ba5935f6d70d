#!/usr/bin/env bash
# ============================================================================
# stamp.sh: rewrite a stage stamp only when its inputs' content changes
# ============================================================================
# Usage: scripts/stamp.sh STAMP INPUT...
set -euo pipefail
stamp="$1"
shift
mkdir -p "$(dirname "$stamp")"
sha256sum "$@" > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
    rm -f "$stamp.new"
else
    mv "$stamp.new" "$stamp"
fi
