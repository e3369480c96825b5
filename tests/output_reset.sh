#!/bin/bash
# ============================================================================
# output_reset.sh: whole words or zero outputs at rst_n, skewed reset arrival
# ============================================================================

# Runs tests/output_reset_tb.sv on the RTL of RTL_DIR (rtl by default), once
# for each seed of OUTPUT_RESET_SEEDS, with the reset thresholds or with
# OUTPUT_RESET_THRESHOLDS ("LOW MIDDLE HIGH") written after each reset.
# Exits with 0 when every seed passes, 1 when one fails, and 2 when an input
# is missing or a run ends without its verdict line (a time-out among them).

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

rtl=${RTL_DIR:-rtl}
seeds=${OUTPUT_RESET_SEEDS:-1 2 3 4}
work=${OUTPUT_RESET_WORK:-build/tb/output_reset}
simulate=${SIMULATE:-tools/simulate.sh}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------

rm -rf "$work"
mkdir -p "$work"
if ! python3 -c 'import json, sys; d = json.load(open("design.json"))
print("\n".join(sys.argv[1] + f[3:] if f.startswith("rtl/") else f for f in d["files"]))' "$rtl" > "$work/design.f"; then
  echo "output_reset: cannot read the file list of design.json"
  exit 2
fi
{
  for model in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101; do
    echo "$cells/asap7sc7p5t_$model.v"
  done
  echo sim/fakeram_256x64.v
  cat "$work/design.f"
  echo tb/rneq_tb_model.sv
  echo tb/rneq_tb_ahb.sv
  echo tests/output_reset_tb.sv
} > "$work/files.f"
while read -r file; do
  if [ ! -f "$file" ]; then
    echo "output_reset: missing input $file"
    exit 2
  fi
done < "$work/files.f"
if ! command -v "$simulate" > /dev/null; then
  echo "output_reset: no simulator wrapper $simulate"
  exit 2
fi

# The registers that take the core reset at a clk edge differ between
# slicers. One with u_slicer.output_rst_n takes it there alone, and the
# define OUTPUT_RESET_REGISTER adds that register to the skewed ones. One
# without it takes it in its 67 output, capture and first registers. The
# bench skews those, and the four slices' rst_q, in either case, since the
# skew of a register that takes the reset from output_rst_n changes nothing.
defines=()
if grep -q 'output_rst_n' "$rtl/rneq_slicer.sv"; then
  defines+=(-DOUTPUT_RESET_REGISTER)
fi
plusargs=()
if [ -n "${OUTPUT_RESET_THRESHOLDS:-}" ]; then
  read -r low middle high <<< "$OUTPUT_RESET_THRESHOLDS"
  plusargs+=("+thresh_lo=$low" "+thresh_mid=$middle" "+thresh_hi=$high")
fi
echo "output_reset: RTL of $rtl, seeds $seeds${defines:+, with the output reset register}"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

failed=0
unjudged=0
for seed in $seeds; do
  log=$work/seed_$seed.log
  set +e
  timeout "${OUTPUT_RESET_TIMEOUT:-300}" "$simulate" "$work/seed_$seed" "$work/files.f" output_reset_tb \
    "${defines[@]}" "${plusargs[@]}" "+seed=$seed" > "$log" 2>&1
  status=$?
  set -e

  verdict=$(grep -E '^VERDICT (PASS|FAIL)' "$log" | tail -n 1 || true)
  if [ -z "$verdict" ]; then
    tail -n 5 "$log"
    echo "output_reset: seed $seed ended without a verdict (exit $status)"
    unjudged=$((unjudged + 1))
    continue
  fi
  grep -E '^OUTPUT FAIL' "$log" | head -n 3 || true
  grep -E '^output_reset: ' "$log" || true
  echo "output_reset: seed $seed ${verdict#VERDICT }, exit $status"
  if [ "$verdict" != "VERDICT PASS" ] || [ "$status" -ne 0 ]; then
    failed=$((failed + 1))
  fi
done

count=$(echo $seeds | wc -w)
echo "output_reset: $count seeds, $failed failed, $unjudged without a verdict"
if [ "$failed" -gt 0 ]; then
  exit 1
fi
if [ "$unjudged" -gt 0 ]; then
  exit 2
fi
