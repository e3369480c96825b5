#!/bin/bash
# ============================================================================
# cmd_refused.sh: STATUS bit 12 (CMD_REFUSED) and revision 5 on a netlist
# ============================================================================

# Runs tests/cmd_refused_tb.sv on a top netlist and the slice netlist with
# the kit's cell models. CMD_REFUSED_TOP and CMD_REFUSED_SLICE name the
# netlists (the final top and slice of the present layout by
# default), CMD_REFUSED_REVISION the revision that they must read (5), and
# CMD_REFUSED_WORK the work folder. Exits with 0 when every check passed,
# 1 when a check failed, and 2 when an input is missing or the run ended
# without its closing line (a time-out among them).

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

top_netlist=${CMD_REFUSED_TOP:-build/rneq_top/8_final.v}
slice_netlist=${CMD_REFUSED_SLICE:-build/rneq_slice/8_final.v}
revision=${CMD_REFUSED_REVISION:-5}
work=${CMD_REFUSED_WORK:-build/cmd_refused/run}
simulate=${SIMULATE:-tools/simulate.sh}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
model=sim/fakeram_256x64.v
checks=13

for file in "$top_netlist" "$slice_netlist" "$model" "$cells/empty.v" tests/cmd_refused_tb.sv; do
  if [ ! -f "$file" ]; then
    echo "cmd_refused: missing input $file"
    exit 2
  fi
done
rm -rf "$work/models" "$work/files.f" "$work/run.log"
mkdir -p "$work/models"
echo "cmd_refused: top $top_netlist, slice $slice_netlist, revision $revision"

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
  "$model" "$slice_netlist" "$top_netlist" tests/cmd_refused_tb.sv > "$work/files.f"

# ----------------------------------------------------------------------------
# Run and judge
# ----------------------------------------------------------------------------

# A run that hangs ends after 20 minutes and counts as failed.
started=$SECONDS
set +e
timeout "${CMD_REFUSED_TIMEOUT:-1200}" "$simulate" "$work" "$work/files.f" cmd_refused_tb \
  "+revision=$revision" > "$work/run.log" 2>&1
status=$?
set -e
echo "cmd_refused: simulation ended after $((SECONDS - started)) s with exit $status"

grep -E '^(AHB|STATUS|COMMAND|TRAIN|TAP|TIMEOUT) ' "$work/run.log" || true
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/run.log" | tail -n 1 || true)
if [ -z "$summary" ]; then
  tail -n 20 "$work/run.log"
  echo "cmd_refused: the simulation ended without a verdict (exit $status)"
  exit 2
fi
echo "$summary"
if [ "$status" -ne 0 ] || [ "$summary" != "$checks passed, 0 failed" ]; then
  exit 1
fi
