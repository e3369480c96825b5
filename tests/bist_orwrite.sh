#!/bin/bash
# ============================================================================
# bist_orwrite.sh: TAP BIST run must fail with an OR-write SRAM
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# Another model can be named to see this check fail on a good memory
model=${BIST_MODEL:-tests/cases/fakeram_256x64_orwrite.v}
work=build/tb/bist_orwrite
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# The bench's run procedures compile into one very large function, which
# the C++ compiler spends about nine minutes optimizing. Unoptimized, the
# build takes about a minute and the tap run a few seconds.
files=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module rneq_tb \
    -j 8 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" --Mdir "$work/obj" \
    "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
    "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    "$model" $files > "$work/build.log" 2>&1; then
  tail -n 20 "$work/build.log"
  echo "bist_orwrite: build failed"
  exit 2
fi

# ----------------------------------------------------------------------------
# Run and judge
# ----------------------------------------------------------------------------

set +e
"$work/obj/Vrneq_tb" +test=tap +period_ns=1.0 > "$work/run.log" 2>&1
set -e

# The simulator's own report follows the bench's verdict line
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$work/run.log" | tail -n 1 || true)
if [ "$verdict" = "BENCH PASS" ]; then
  echo "bist_orwrite: the tap run passed with $model"
  exit 1
fi
if ! grep -q "BIST_STATUS fail bits [0-9a-f]*[1-9a-f][0-9a-f]* after a run" "$work/run.log"; then
  grep "BENCH FAIL" "$work/run.log" | head -n 5 || true
  echo "bist_orwrite: the tap run did not fail on BIST fail bits"
  exit 1
fi
grep "BIST_STATUS fail bits" "$work/run.log" | head -n 1
echo "bist_orwrite: BIST reports failing memories with $model, as it must"
