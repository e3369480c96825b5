#!/usr/bin/env bash
# ============================================================================
# run_tests.sh: the project's landing tests, one line of result each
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

# A sign-off run passes here on PARTIAL or OPEN, never on FAIL or ERROR
signoff_checks() {
  local config=$1 out=$2 only=$3
  shift 3
  signoff run "$config" --only "$only" --out "$out" -j "$JOBS" "$@" > "$out.log" 2>&1
  local status=$?
  grep -E '^(PASS|FAIL|OPEN|N/A|ERROR) |^SIGNOFF' "$out.log"
  return $status
}

# The landing tests build the layouts in build/, not the release's folder.
signoff_early() {
  local config=$1 database=$2
  signoff run "$config" --early "$database" -D layout=. -j "$JOBS" > "$database.early.log" 2>&1
  local status=$?
  grep -E '^(PASS|FAIL|OPEN|N/A|ERROR) |^SIGNOFF' "$database.early.log"
  return $status
}

mkdir -p build/ci

# ----------------------------------------------------------------------------
# Model and function
# ----------------------------------------------------------------------------

step "model self-tests" "$PYTHON" model/test_model.py
step "slice lock, design, bench" signoff_checks signoff/rneq_slice.toml build/ci/slice_bench lock,design,bench
step "top lock, design, bench, mutants, coverage" signoff_checks signoff/rneq_top.toml build/ci/top_bench lock,design,bench,mutants,coverage
step "BIST fails with an OR-write memory model" bash tests/bist_orwrite.sh
step "bench at WARMUP_STEPS 2" bash tests/warmup_depth.sh
step "BIST_STATUS with skewed crossing bits" bash tests/bist_status.sh
step "east outputs at rst_n with skewed reset arrival" bash tests/output_reset.sh
step "east outputs at rst_n with written thresholds" \
  env OUTPUT_RESET_THRESHOLDS="-96 24 80" OUTPUT_RESET_WORK=build/tb/output_reset_thresholds bash tests/output_reset.sh
step "AHB write held at a short rst_n pulse" bash tests/ahb_core_reset.sh
step "mutant proofs and their negative controls" make -s mutant-proofs

# ----------------------------------------------------------------------------
# Flow, equivalence and floorplan
# ----------------------------------------------------------------------------

step "slice flow through global placement" make -s ci-slice-gpl PYTHON="$PYTHON"
step "slice equivalence after global placement" make -s ci-equivalence PYTHON="$PYTHON"
step "slice floorplan and scan targets" make -s check-floorplan-slice PYTHON="$PYTHON"
step "floorplan check rejects a broken layout" make -s check-floorplan-broken PYTHON="$PYTHON"
step "floorplan check rejects a layout without a spare group" make -s check-floorplan-spares-broken PYTHON="$PYTHON"

# ----------------------------------------------------------------------------
# Early sign-off of both levels
# ----------------------------------------------------------------------------

step "slice early sign-off on its placed layout" signoff_early signoff/rneq_slice.toml build/rneq_slice/5_place.def
# The top is synthesized here with the slice as a bare black box, because
# its timing views come only from the routed slice, which the landing tests
# do not build.
step "top synthesis" make -s synth-rneq_top BUILD=build/ci rneq_top_MACRO_LIBS= rneq_top_MACRO_LIBS_FAST= rneq_top_MACRO_LEFS= PYTHON="$PYTHON"
step "top early sign-off on its netlist" signoff_early signoff/rneq_top.toml build/ci/rneq_top/synth/rneq_top.v

echo
[ -n "$failures" ] && echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
