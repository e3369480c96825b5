#!/usr/bin/env bash
# ============================================================================
# run_signoff.sh: release 1.5 layouts, sign-off and own checks
# ============================================================================

set -u
cd "$(dirname "$0")/.."
PYTHON=${PYTHON:-python3}
JOBS=${JOBS:-8}

passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "-- $name passed in $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "-- $name FAILED in $((SECONDS - started)) s"
  fi
}

# Only SIGNOFF PASS counts here: OPEN and FAIL both leave the step failed.
# The figures go to the run table, which a release run compares with.
signoff_level() {
  local level=$1
  signoff run "signoff/$level.toml" --record -j "$JOBS" > "build/signoff/$level.log" 2>&1
  grep -E '^(PASS|FAIL|OPEN|N/A|ERROR) |^SIGNOFF' "build/signoff/$level.log"
  grep -q '^SIGNOFF PASS' "build/signoff/$level.log"
}

mkdir -p build/signoff

# ----------------------------------------------------------------------------
# Release 1.3, from its commit: its layouts against its sums and its
# hand-off, which release 1.5's views are held to
# ----------------------------------------------------------------------------

step "release 1.3 layouts from its commit, against its sums" make -s release-1.3 PYTHON="$PYTHON"
step "release 1.3 hand-off" make -s release-1.3-handoff PYTHON="$PYTHON"

RELEASE="LAYOUT=build/release_1.5"

# ----------------------------------------------------------------------------
# Layout of the top from the present sources
# ----------------------------------------------------------------------------

step "top to GDS and views on the release 1.2 slice" make -s top PYTHON="$PYTHON"
step "release 1.5 layout sums" make -s release-1.5-sums PYTHON="$PYTHON"

# ----------------------------------------------------------------------------
# Sign-off, the slice first, since the top's levels check reads its report
# ----------------------------------------------------------------------------

step "slice sign-off" signoff_level rneq_slice
step "top sign-off" signoff_level rneq_top
step "top drop with one VSS bump removed" bash tests/bump_removed.sh

# ----------------------------------------------------------------------------
# Own checks on the final layouts and netlists
# ----------------------------------------------------------------------------

step "floorplan and spare rules, placed and final" \
  make -s check-floorplan check-floorplan-final check-floorplan-spares-broken "$RELEASE" PYTHON="$PYTHON"
step "scan shift through all 16 chains" make -s scan-shift-check scan-shift-broken "$RELEASE" PYTHON="$PYTHON"
step "four-state reset simulation" make -s reset-four-state "$RELEASE" PYTHON="$PYTHON"
step "TAP-driven BIST on the final netlists" make -s bist-final bist-final-broken "$RELEASE" PYTHON="$PYTHON"
step "CMD_REFUSED on the final netlists" make -s cmd-refused-final cmd-refused-broken "$RELEASE" PYTHON="$PYTHON"
step "flat timing across both levels" make -s flat-timing "$RELEASE" PYTHON="$PYTHON"

# ----------------------------------------------------------------------------
# Hand-off, with the test note's tables from the runs above
# ----------------------------------------------------------------------------

step "test note tables" make -s test-note test-note-broken "$RELEASE" PYTHON="$PYTHON"
step "hand-off views" make -s handoff "$RELEASE" PYTHON="$PYTHON"
step "hand-off read back" make -s readback readback-broken "$RELEASE" PYTHON="$PYTHON"
step "hand-off views against release 1.3" make -s views-compare views-compare-broken PYTHON="$PYTHON"

echo
[ -n "$failures" ] && echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
