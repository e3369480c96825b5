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
sed -e '/\["M9", 85\.00, 89\.78\]/s/\["M9", 85\.00, 89\.78\], *//' \
    -e '/\["M9", 85\.00, 95\.78\]/s/\["M9", 85\.00, 95\.78\], *//' \
    -e '/\["M9", 85\.00, 101\.78\]/s/\["M9", 85\.00, 101\.78\], *//' \
    signoff/rneq_top.toml > "$CONFIG"
removed=$(( $(grep -o '"M9"' signoff/rneq_top.toml | wc -l) - $(grep -o '"M9"' "$CONFIG" | wc -l) ))
if [ "$removed" -ne 3 ]; then
  echo "expected to remove 3 source points, removed $removed"
  exit 2
fi

signoff run "$CONFIG" --only power,ir --out "$OUT" -j "$JOBS" > "$OUT.log" 2>&1
grep -E '^(PASS|FAIL|ERROR) |fail |^SIGNOFF' "$OUT.log"
grep -q '^ERROR' "$OUT.log" && exit 2
exit 0
