#!/usr/bin/env bash
# ============================================================================
# run_signoff.sh: release 1.3 and the present sources' function checks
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

# The function checks of the present sources need no layout. PARTIAL is
# their verdict; a failed or erroneous check fails the step.
function_checks() {
  local level=$1
  signoff run "signoff/$level.toml" --only design,bench,coverage,mutants --out "build/signoff/${level}_function" \
    -j "$JOBS" > "build/signoff/${level}_function.log" 2>&1
  local status=$?
  grep -E '^(PASS|FAIL|OPEN|N/A|ERROR) |^SIGNOFF' "build/signoff/${level}_function.log"
  [ $status -eq 0 ] && grep -q '^SIGNOFF PARTIAL' "build/signoff/${level}_function.log" \
    && ! grep -qE '^(FAIL|ERROR) ' "build/signoff/${level}_function.log"
}

mkdir -p build/signoff

# ----------------------------------------------------------------------------
# Release 1.3, from its commit
# ----------------------------------------------------------------------------

# Its own make rebuilds the release 1.2 base and the fix, checks both
# against their sums, and runs the sign-off command and its own checks.
step "release 1.3: layouts, sign-off and own checks" make -s release-1.3-signoff JOBS="$JOBS" PYTHON="$PYTHON"
step "release 1.3: own equivalence proof of the fixed top" make -s release-equivalence PYTHON="$PYTHON"
step "release 1.3: test note tables" make -s test-note-1.3 PYTHON="$PYTHON"
step "release 1.3: clock, hold, power and cell baseline" make -s baseline baseline-power baseline-cells PYTHON="$PYTHON"

# ----------------------------------------------------------------------------
# Present sources
# ----------------------------------------------------------------------------

step "slice function checks" function_checks rneq_slice
step "top function checks" function_checks rneq_top

echo
[ -n "$failures" ] && echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
