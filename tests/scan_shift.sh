#!/bin/bash
# ============================================================================
# scan_shift.sh: shift simulation of the final scan chains
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${SCAN_BUILD:-build}
work=${SCAN_WORK:-$build/scan_shift}
simulate=${SIMULATE:-tools/simulate.sh}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
top_netlist=$build/rneq_top/8_final.v
slice_netlist=$build/rneq_slice/8_final.v
report=$build/rneq_top/scan_chains.txt

# A chain number in SCAN_BREAK ties that chain's head lockup input low in a
# copy of the netlist, to see the check fail.
broken=${SCAN_BREAK:-}

for file in "$top_netlist" "$slice_netlist" "$report" sim/fakeram_256x64.v "$cells/empty.v"; do
  if [ ! -f "$file" ]; then
    echo "scan_shift: missing input $file"
    exit 2
  fi
done
rm -rf "$work/models" "$work/files.f" "$work/run.log"
mkdir -p "$work/models"

# ----------------------------------------------------------------------------
# Cell models for every threshold flavour
# ----------------------------------------------------------------------------

# The kit ships RVT models only. The LVT and SLVT copies take new module
# names, and the shared primitives are kept once.
cat "$cells"/asap7sc7p5t_*_RVT_*.v "$cells/empty.v" \
  | awk '/^primitive/ { skip = ($2 in seen); seen[$2] = 1 } !skip { print } /^endprimitive/ { skip = 0 }' \
  > "$work/models/cells_R.v"
for flavour in L SL; do
  awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' "$work/models/cells_R.v" \
    | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" > "$work/models/cells_$flavour.v"
done

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

netlist=$top_netlist
if [ -n "$broken" ]; then
  netlist=$work/rneq_top_broken.v
  sed "/\\\\g_chain\\[$broken\\]\\.u_head_lockup\\.u_latch /,/);/ s/\\.D([^)]*)/.D(1'b0)/" \
    "$top_netlist" > "$netlist"
  if cmp -s "$top_netlist" "$netlist"; then
    echo "scan_shift: chain $broken has no head lockup to break"
    exit 2
  fi
  echo "scan_shift: chain $broken broken at its head lockup"
fi

printf '%s\n' "$work/models/cells_R.v" "$work/models/cells_L.v" "$work/models/cells_SL.v" \
  sim/fakeram_256x64.v "$slice_netlist" "$netlist" tests/scan_shift_tb.sv > "$work/files.f"

# ----------------------------------------------------------------------------
# Chain lengths and polarity
# ----------------------------------------------------------------------------

plusargs=()
chains=0
while read -r chain length inversions _; do
  case $chain in
    '#'*|'') continue ;;
  esac
  plusargs+=("+length_$chain=$length" "+inverted_$chain=$((inversions % 2))")
  chains=$((chains + 1))
done < "$report"
if [ "$chains" -ne 16 ]; then
  echo "scan_shift: $report lists $chains chains, not 16"
  exit 2
fi

# ----------------------------------------------------------------------------
# Run and judge
# ----------------------------------------------------------------------------

# A run that hangs ends after 20 minutes and counts as failed.
set +e
timeout "${SCAN_TIMEOUT:-1200}" "$simulate" "$work" "$work/files.f" scan_shift_tb "${plusargs[@]}" \
  > "$work/run.log" 2>&1
status=$?
set -e

grep -E '^chain ' "$work/run.log" || true
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/run.log" | tail -n 1 || true)
if [ -z "$summary" ]; then
  tail -n 20 "$work/run.log"
  echo "scan_shift: the simulation ended without a verdict (exit $status)"
  exit 2
fi
echo "$summary"
if [ "$status" -ne 0 ] || [ "$summary" != "16 passed, 0 failed" ]; then
  exit 1
fi
