#!/bin/bash
# ============================================================================
# bist_status.sh: BIST_STATUS done and fail bits of one run, skewed crossing
# ============================================================================

# Runs tests/bist_status_tb.sv on the RTL of RTL_DIR (rtl by default) with
# memory 5 failing, once for each seed of BIST_SEEDS. Exits with 0 when every
# seed passes, 1 when one fails, and 2 when an input is missing or a run ends
# without its verdict line (a time-out among them).

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

rtl=${RTL_DIR:-rtl}
seeds=${BIST_SEEDS:-1 2 3 4 5 6}
work=${BIST_STATUS_WORK:-build/tb/bist_status}
simulate=${SIMULATE:-tools/simulate.sh}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------

rm -rf "$work"
mkdir -p "$work"
if ! python3 -c 'import json, sys; d = json.load(open("design.json"))
print("\n".join(sys.argv[1] + f[3:] if f.startswith("rtl/") else f for f in d["files"]))' "$rtl" > "$work/design.f"; then
  echo "bist_status: cannot read the file list of design.json"
  exit 2
fi
{
  for model in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101; do
    echo "$cells/asap7sc7p5t_$model.v"
  done
  echo tests/cases/fakeram_256x64_memory5.v
  cat "$work/design.f"
  echo tb/rneq_tb_model.sv
  echo tb/rneq_tb_ahb.sv
  echo tb/rneq_tb_tap.sv
  echo tests/bist_status_tb.sv
} > "$work/files.f"
while read -r file; do
  if [ ! -f "$file" ]; then
    echo "bist_status: missing input $file"
    exit 2
  fi
done < "$work/files.f"
if ! command -v "$simulate" > /dev/null; then
  echo "bist_status: no simulator wrapper $simulate"
  exit 2
fi

# A top that loads the fail flags into tck registers of its own gets the
# same random timing on them. The define is chosen by the RTL: it names
# dut.bist_fail_tck, which a top without those registers lacks.
defines=()
if grep -q 'bist_fail_tck' "$rtl/rneq_top.sv"; then
  defines+=(-DBIST_FAIL_REGISTERS)
fi
echo "bist_status: RTL of $rtl, seeds $seeds${defines:+, fail flag registers skewed too}"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

failed=0
unjudged=0
for seed in $seeds; do
  log=$work/seed_$seed.log
  set +e
  timeout "${BIST_STATUS_TIMEOUT:-300}" "$simulate" "$work/seed_$seed" "$work/files.f" bist_status_tb \
    "${defines[@]}" "+seed=$seed" > "$log" 2>&1
  status=$?
  set -e

  verdict=$(grep -E '^VERDICT (PASS|FAIL)' "$log" | tail -n 1 || true)
  if [ -z "$verdict" ]; then
    tail -n 5 "$log"
    echo "bist_status: seed $seed ended without a verdict (exit $status)"
    unjudged=$((unjudged + 1))
    continue
  fi
  grep -E '^BIST_STATUS FAIL' "$log" | head -n 3 || true
  grep -E '^bist_status: seed ' "$log" || true
  echo "bist_status: seed $seed ${verdict#VERDICT }, exit $status"
  if [ "$verdict" != "VERDICT PASS" ] || [ "$status" -ne 0 ]; then
    failed=$((failed + 1))
  fi
done

count=$(echo $seeds | wc -w)
echo "bist_status: $count seeds, $failed failed, $unjudged without a verdict"
if [ "$failed" -gt 0 ]; then
  exit 1
fi
if [ "$unjudged" -gt 0 ]; then
  exit 2
fi
