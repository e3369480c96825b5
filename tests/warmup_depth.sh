#!/bin/bash
# ============================================================================
# warmup_depth.sh: top-level testbench runs at WARMUP_STEPS 2
# ============================================================================

# Builds the testbench with the RTL of RTL_DIR (rtl by default) at the depth
# WARMUP_DEPTH (2 by default) and runs the runs that judge decisions,
# latency, captured states and training. Exits with 0 when every run passes,
# 1 when a run fails, and 2 when an input is missing or a run ends without
# its verdict line (a time-out among them).

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

rtl=${RTL_DIR:-rtl}
depth=${WARMUP_DEPTH:-2}
work=${WARMUP_WORK:-build/tb/warmup_depth}
simulate=${SIMULATE:-tools/simulate.sh}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
runs=(workload gaps datapath train tap)

# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------

rm -rf "$work"
mkdir -p "$work"
if ! python3 -c 'import json, sys; d = json.load(open("design.json"))
print("\n".join([sys.argv[1] + f[3:] if f.startswith("rtl/") else f for f in d["files"]] + d["bench"]["files"]))' \
    "$rtl" > "$work/design.f"; then
  echo "warmup_depth: cannot read the file lists of design.json"
  exit 2
fi
{
  for model in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101; do
    echo "$cells/asap7sc7p5t_$model.v"
  done
  echo sim/fakeram_256x64.v
  cat "$work/design.f"
} > "$work/files.f"
while read -r file; do
  if [ ! -f "$file" ]; then
    echo "warmup_depth: missing input $file"
    exit 2
  fi
done < "$work/files.f"
if ! command -v "$simulate" > /dev/null; then
  echo "warmup_depth: no simulator wrapper $simulate"
  exit 2
fi
echo "warmup_depth: RTL of $rtl at WARMUP_STEPS $depth"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# RNEQ_WARMUP_STEPS sets the depth of the RTL, and RNEQ_TB_WARMUP_STEPS
# passes it to dut as well, for a top that takes it as a parameter alone.
failed=0
unjudged=0
for run in "${runs[@]}"; do
  set +e
  timeout "${WARMUP_TIMEOUT:-600}" "$simulate" "$work/$run" "$work/files.f" rneq_tb \
    "-DRNEQ_WARMUP_STEPS=$depth" "-DRNEQ_TB_WARMUP_STEPS=$depth" "+test=$run" +period_ns=1.0 \
    > "$work/$run.log" 2>&1
  status=$?
  set -e

  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$work/$run.log" | tail -n 1 || true)
  latency=$(grep -E '^FIGURE latency_cycles ' "$work/$run.log" | tail -n 1 | awk '{print $3}' || true)
  if [ -z "$verdict" ]; then
    tail -n 5 "$work/$run.log"
    echo "warmup_depth: $run ended without a verdict (exit $status)"
    unjudged=$((unjudged + 1))
    continue
  fi
  grep -E '^BENCH FAIL' "$work/$run.log" | head -n 3 || true
  echo "warmup_depth: $run ${verdict#BENCH }, worst latency ${latency:-none} cycles, exit $status"
  if [ "$verdict" != "BENCH PASS" ] || [ "$status" -ne 0 ]; then
    failed=$((failed + 1))
  fi
done

# The bench takes D from CONFIG, so a depth that did not reach the
# register file would pass at the default
read_depth=$(grep -E '^FIGURE warmup_steps ' "$work/workload.log" | awk '{print $3}' || true)
if [ -z "$read_depth" ]; then
  echo "warmup_depth: the workload run printed no depth"
  unjudged=$((unjudged + 1))
elif [ "$read_depth" != "$depth" ]; then
  echo "warmup_depth: CONFIG reads WARMUP_STEPS $read_depth, expected $depth"
  failed=$((failed + 1))
fi

echo "warmup_depth: ${#runs[@]} runs, $failed failed, $unjudged without a verdict"
if [ "$failed" -gt 0 ]; then
  exit 1
fi
if [ "$unjudged" -gt 0 ]; then
  exit 2
fi
