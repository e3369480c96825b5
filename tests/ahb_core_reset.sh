#!/bin/bash
# ============================================================================
# ahb_core_reset.sh: AHB access held across a short rst_n pulse
# ============================================================================

# Runs tests/ahb_core_reset_tb.sv on the RTL of RTL_DIR (rtl by default),
# once for each seed of AHB_CORE_RESET_SEEDS. Exits with 0 when every seed
# passes, 1 when one fails, and 2 when an input is missing, a run ends
# without its verdict line (a time-out among them) or a run had no pulse
# that fell between two hclk edges.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

rtl=${RTL_DIR:-rtl}
seeds=${AHB_CORE_RESET_SEEDS:-1 2 3 4}
work=${AHB_CORE_RESET_WORK:-build/tb/ahb_core_reset}
simulate=${SIMULATE:-tools/simulate.sh}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------

rm -rf "$work"
mkdir -p "$work"
if ! python3 -c 'import json, sys; d = json.load(open("design.json"))
print("\n".join(sys.argv[1] + f[3:] if f.startswith("rtl/") else f for f in d["files"]))' "$rtl" > "$work/design.f"; then
  echo "ahb_core_reset: cannot read the file list of design.json"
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
  echo tests/ahb_core_reset_tb.sv
} > "$work/files.f"
while read -r file; do
  if [ ! -f "$file" ]; then
    echo "ahb_core_reset: missing input $file"
    exit 2
  fi
done < "$work/files.f"
if ! command -v "$simulate" > /dev/null; then
  echo "ahb_core_reset: no simulator wrapper $simulate"
  exit 2
fi

# An odd phase below 250 ps puts an hclk edge into every core reset, which
# leaves the run without a pulse that can show the fault
plusargs=()
if [ -n "${AHB_CORE_RESET_PHASE:-}" ]; then
  plusargs+=("+phase_ps=$AHB_CORE_RESET_PHASE")
fi
echo "ahb_core_reset: RTL of $rtl, seeds $seeds${plusargs:+, clk ${AHB_CORE_RESET_PHASE} ps after hclk}"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

failed=0
unjudged=0
for seed in $seeds; do
  log=$work/seed_$seed.log
  set +e
  timeout "${AHB_CORE_RESET_TIMEOUT:-120}" "$simulate" "$work/seed_$seed" "$work/files.f" ahb_core_reset_tb \
    "${plusargs[@]}" "+seed=$seed" > "$log" 2>&1
  status=$?
  set -e

  verdict=$(grep -E '^VERDICT (PASS|FAIL|UNJUDGED)' "$log" | tail -n 1 || true)
  if [ -z "$verdict" ]; then
    tail -n 5 "$log"
    echo "ahb_core_reset: seed $seed ended without a verdict (exit $status)"
    unjudged=$((unjudged + 1))
    continue
  fi
  grep -E '^AHB_CORE_RESET FAIL|^BENCH FAIL' "$log" | head -n 5 || true
  grep -E '^ahb_core_reset: ' "$log" || true
  echo "ahb_core_reset: seed $seed ${verdict#VERDICT }, exit $status"
  case $verdict in
    "VERDICT PASS"*)
      if [ "$status" -ne 0 ]; then
        failed=$((failed + 1))
      fi
      ;;
    "VERDICT UNJUDGED"*)
      echo "ahb_core_reset: seed $seed cannot be judged, no pulse fell between two hclk edges"
      unjudged=$((unjudged + 1))
      ;;
    *)
      failed=$((failed + 1))
      ;;
  esac
done

count=$(echo $seeds | wc -w)
echo "ahb_core_reset: $count seeds, $failed failed, $unjudged not judged"
if [ "$failed" -gt 0 ]; then
  exit 1
fi
if [ "$unjudged" -gt 0 ]; then
  exit 2
fi
