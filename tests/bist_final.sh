#!/bin/bash
# ============================================================================
# bist_final.sh: TAP-driven memory BIST on the final netlists
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${BIST_BUILD:-build}
work=${BIST_WORK:-$build/bist_final}
simulate=${SIMULATE:-tools/simulate.sh}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
top_netlist=$build/rneq_top/8_final.v
slice_netlist=$build/rneq_slice/8_final.v
checks=10

# BIST_SRAM_MODEL swaps in another memory model, such as the OR-write one
# in tests/cases, to see the check fail.
model=${BIST_SRAM_MODEL:-sim/fakeram_256x64.v}

# BIST_REVISION names the revision that the netlist must read in IDCODE and
# CONFIG, passed as +revision=N; without it the testbench expects 2, that of
# the release 1.2 layout.
revision_args=()
if [ -n "${BIST_REVISION:-}" ]; then
  revision_args=("+revision=$BIST_REVISION")
fi

for file in "$top_netlist" "$slice_netlist" "$model" "$cells/empty.v"; do
  if [ ! -f "$file" ]; then
    echo "bist_final: missing input $file"
    exit 2
  fi
done
rm -rf "$work/models" "$work/files.f" "$work/run.log"
mkdir -p "$work/models"
echo "bist_final: memory model $model"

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

printf '%s\n' "$work/models/cells_R.v" "$work/models/cells_L.v" "$work/models/cells_SL.v" \
  "$model" "$slice_netlist" "$top_netlist" tests/bist_final_tb.sv > "$work/files.f"

# ----------------------------------------------------------------------------
# Run and judge
# ----------------------------------------------------------------------------

# A run that hangs ends after 20 minutes and counts as failed.
started=$SECONDS
set +e
timeout "${BIST_TIMEOUT:-1200}" "$simulate" "$work" "$work/files.f" bist_final_tb \
  ${revision_args[@]+"${revision_args[@]}"} > "$work/run.log" 2>&1
status=$?
set -e
echo "bist_final: simulation ended after $((SECONDS - started)) s with exit $status"

grep -E '^(AHB|IR|TAP) ' "$work/run.log" || true
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/run.log" | tail -n 1 || true)
if [ -z "$summary" ]; then
  tail -n 20 "$work/run.log"
  echo "bist_final: the simulation ended without a verdict (exit $status)"
  exit 2
fi
echo "$summary"
if [ "$status" -ne 0 ] || [ "$summary" != "$checks passed, 0 failed" ]; then
  exit 1
fi
