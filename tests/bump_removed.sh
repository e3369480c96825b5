#!/usr/bin/env bash
# ============================================================================
# bump_removed.sh: top IR drop with one VSS bump taken away
# ============================================================================

set -u
cd "$(dirname "$0")/.."
JOBS=${JOBS:-4}
OUT=build/signoff/top_bump_removed

# The VSS bump at x = 85, y = 95.78 um stands in the middle of the slices,
# so its loss should show in the drop of VSS.
mkdir -p "$OUT.config"
CONFIG="$OUT.config/rneq_top.toml"
sed -E 's/\["M9", (79\.00|83\.00|87\.00|91\.00), (89\.78|95\.78|101\.78)\],? *//g' \
    signoff/rneq_top.toml > "$CONFIG"
removed=$(( $(grep -o '"M9"' signoff/rneq_top.toml | wc -l) - $(grep -o '"M9"' "$CONFIG" | wc -l) ))
if [ "$removed" -ne 12 ]; then
  echo "expected to remove 12 source points, removed $removed"
  exit 2
fi

signoff run "$CONFIG" --only power,ir --out "$OUT" -j "$JOBS" > "$OUT.log" 2>&1
grep -E '^(PASS|FAIL|ERROR) |fail |^SIGNOFF' "$OUT.log"
grep -q '^ERROR' "$OUT.log" && exit 2
exit 0
