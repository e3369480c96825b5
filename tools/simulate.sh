#!/bin/bash
# ============================================================================
# simulate.sh: Poppy run of a file list, kit cells without timing
# ============================================================================

set -euo pipefail

work=$1
file_list=$2
top=$3
shift 3
threads=${SIM_THREADS:-4}

# The kit's cell models hold zero-delay specify paths, so they run with
# specify blocks off, from X.
exec poppy sim -f "$file_list" --top "$top" -nospecify \
  --threads "$threads" --build-threads "$threads" --cache "$work/cache" "$@"
