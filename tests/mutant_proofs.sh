#!/usr/bin/env bash
# ============================================================================
# mutant_proofs.sh: proofs and net checks of the surviving RTL mutants
# ============================================================================

set -u
cd "$(dirname "$0")/.."
OUT=build/mutant_proof
LIMIT_S=${PROOF_LIMIT_S:-600}

for tool in sby yosys yosys-smtbmc yosys-abc yices-smt2 timeout awk python3; do
  command -v $tool > /dev/null || { echo "missing tool $tool"; exit 2; }
done
mkdir -p "$OUT/src"

# ----------------------------------------------------------------------------
# Mutated copies
# ----------------------------------------------------------------------------

# A copy takes one edit, made only where the line reads exactly as frozen,
# and its module is renamed to NAME_mutant so that it can stand beside the
# frozen module.
mutate() {
  local source=$1 line=$2 frozen=$3 edited=$4 target=$5
  local module
  module=$(basename "$source" .sv)
  awk -v line="$line" -v frozen="$frozen" -v edited="$edited" -v module="$module" '
    NR == line {
      match($0, /^[ \t]*/)
      if (substr($0, RLENGTH + 1) != frozen) { found = 0; exit 1 }
      $0 = substr($0, 1, RLENGTH) edited
      found = 1
    }
    { sub("^module " module " ", "module " module "_mutant ") }
    { print }
    END { if (!found) exit 1 }' "$source" > "$OUT/src/$target" || {
    echo "$source:$line does not read '$frozen'"
    exit 2
  }
}

mutate rtl/rneq_slice_weights.sv 75 "refresh <= write | ~rst_n;" "refresh <= write | 1'b1;" \
  rneq_slice_weights_m107.sv
mutate rtl/rneq_slice_weights.sv 75 "refresh <= write | ~rst_n;" "refresh <= ~rst_n;" \
  rneq_slice_weights_refresh_dropped.sv

# Mutant 103 and its control, a slice that takes the mutant's weight module,
# a slicer that keeps the soft values of an empty cycle, and a weight
# controller that loads the active bank
weight_term="end else if (write && write_bank == b[0] && write_addr == k[4:0]) begin"
mutate rtl/rneq_slice_weights.sv 92 "$weight_term" \
  "end else if ((write || (b == 0 && k == 15)) && write_bank == b[0] && write_addr == k[4:0]) begin" \
  rneq_slice_weights_m103.sv
mutate rtl/rneq_slice_weights.sv 92 "$weight_term" \
  "end else if ((write || (b == 0 && k == 6)) && write_bank == b[0] && write_addr == k[4:0]) begin" \
  rneq_slice_weights_weight6.sv
mutate rtl/rneq_slice.sv 178 "rneq_slice_weights #(" "rneq_slice_weights_mutant #(" \
  rneq_slice_m103.sv
mutate rtl/rneq_slicer.sv 66 "if (!output_rst_n || !soft_valid) begin" "if (!output_rst_n) begin" \
  rneq_slicer_unclear.sv
mutate rtl/rneq_weight_ctrl.sv 210 "wgt_bank <= ~bank;" "wgt_bank <= bank;" \
  rneq_weight_ctrl_active_loaded.sv

# Mutant 101 and its control, and a capture control that drives cap_select
# only with a request
memory_b_enable="assign ram_ce[1] = write | (read_q & select_q);"
mutate rtl/rneq_slice_capture.sv 132 "$memory_b_enable" \
  "assign ram_ce[1] = write | (~read_q & select_q);" \
  rneq_slice_capture_m101.sv
mutate rtl/rneq_slice_capture.sv 132 "$memory_b_enable" \
  "assign ram_ce[1] = write | (~read_q & select_q & ~read);" \
  rneq_slice_capture_read_ahead.sv
mutate rtl/rneq_capture.sv 230 "cap_select   <= read_memory[0];" \
  "cap_select   <= read_memory[0] & read_request;" \
  rneq_capture_select_on_request.sv

# Users of read_data that ignore read_valid, and a BIST collar that compares
# in every cycle
mutate rtl/rneq_regs.sv 453 "if (fetching && read_valid) begin" "if (fetching) begin" \
  rneq_regs_fetch_unchecked.sv
mutate rtl/rneq_trainer.sv 223 ".enable      (read_valid && arrival == 3'd0)," \
  ".enable      (arrival == 3'd0)," \
  rneq_trainer_state_gate_open.sv
mutate rtl/rneq_sram.sv 98 "mismatch[i] <= check & |(rdata[8*i+:8] ^ {8{expected}});" \
  "mismatch[i] <= |(rdata[8*i+:8] ^ {8{expected}});" \
  rneq_sram_compare_always.sv

# Tops for the net checks: slice 2 reset from the pin, soft_data of slice 2
# read by the capture control, read_data read by the weight controller, and
# a capture control that also reads the slice words into cap_addr
mutate rtl/rneq_top.sv 472 ".rst_n        (core_rst_n)," ".rst_n        (rst_n)," \
  rneq_top_reset_apart.sv
mutate rtl/rneq_top.sv 609 ".decision_data    (decision_data)," \
  ".decision_data    (soft_data[2][63:0])," \
  rneq_top_soft_tapped.sv
mutate rtl/rneq_top.sv 649 ".host_value      (host_value)," ".host_value      (read_data[15:0])," \
  rneq_top_read_tapped.sv
mutate rtl/rneq_top.sv 593 "rneq_capture u_capture (" "rneq_capture_mutant u_capture (" \
  rneq_top_capture_tapped.sv
mutate rtl/rneq_capture.sv 231 "cap_addr     <= read_index;" "cap_addr     <= read_index ^ cap_rdata[0][7:0];" \
  rneq_capture_tapped.sv

# ----------------------------------------------------------------------------
# Proofs and negative controls
# ----------------------------------------------------------------------------

# A proof passes only on PASS. A negative control passes only on FAIL with a
# counterexample trace. A time-out, an error or an unknown result fails both.
failures=0

run() {
  local file=$1 task=$2 expect=$3
  local dir=$OUT/$task
  local start status verdict
  rm -rf "$dir"
  start=$(date +%s)
  timeout "$LIMIT_S" sby -f "$file" -d "$dir" "$task" > "$OUT/$task.log" 2>&1
  status=$?
  verdict=$(awk '{ print $1 }' "$dir/status" 2>/dev/null)
  [ $status -eq 124 ] && verdict="TIMEOUT"
  [ -n "$verdict" ] || verdict="ERROR"
  if [ "$expect" = pass ] && [ "$verdict" = PASS ]; then
    result=ok
  elif [ "$expect" = fail ] && [ "$verdict" = FAIL ] && ls "$dir"/engine_*/trace*.vcd > /dev/null 2>&1; then
    result=ok
  else
    result=WRONG
    failures=$((failures + 1))
  fi
  printf "%-18s %-30s expected %-4s got %-7s %4d s  %s\n" "$task" "$file" "$expect" "$verdict" \
    $(( $(date +%s) - start )) "$result"
}

# A net check passes only on PASS and its control only on FAIL, each with
# its message in the log. A check that cannot run exits with 2 and fails
# both.
nets() {
  local check=$1 task=$2 expect=$3 top=$4
  shift 4
  local start status verdict
  start=$(date +%s)
  timeout "$LIMIT_S" python3 tb/rneq_top_nets.py "$check" "$top" "$@" > "$OUT/$task.log" 2>&1
  status=$?
  case $status in
    0) verdict=PASS ;;
    1) verdict=FAIL ;;
    124) verdict=TIMEOUT ;;
    *) verdict=ERROR ;;
  esac
  result=WRONG
  if [ "$expect" = pass ] && [ "$verdict" = PASS ] || { [ "$expect" = fail ] && [ "$verdict" = FAIL ]; }; then
    grep -q "^$verdict $check on $top: " "$OUT/$task.log" && result=ok
  fi
  [ "$result" = ok ] || failures=$((failures + 1))
  printf "%-18s %-30s expected %-4s got %-7s %4d s  %s\n" "$task" tb/rneq_top_nets.py "$expect" "$verdict" \
    $(( $(date +%s) - start )) "$result"
}

run tb/rneq_trainer_term.sby       mutant95         pass
run tb/rneq_trainer_term.sby       started_in_run   fail
run tb/rneq_slice_refresh.sby      mutant107        pass
run tb/rneq_slice_refresh.sby      refresh_dropped  fail
run tb/rneq_slice_weight15.sby     rules103         pass
run tb/rneq_slice_weight15.sby     active_loaded    fail
run tb/rneq_slice_weight15.sby     weights103       pass
run tb/rneq_slice_weight15.sby     weight6          fail
run tb/rneq_slice_weight15.sby     step103          pass
run tb/rneq_slice_weight15.sby     state1_free      fail
run tb/rneq_slice_weight15.sby     bias_free        fail
run tb/rneq_slice_weight15.sby     layer103         pass
run tb/rneq_slice_weight15.sby     offset_free      fail
run tb/rneq_slice_weight15.sby     macro103         pass
run tb/rneq_slice_weight15.sby     data_free        fail
run tb/rneq_slice_weight15.sby     slice103         pass
run tb/rneq_slice_weight15.sby     zero_free        fail
run tb/rneq_slice_weight15.sby     reach103         pass
run tb/rneq_slice_weight15.sby     slicer103        pass
run tb/rneq_slice_weight15.sby     slicer_unclear   fail
run tb/rneq_slice_weight15.sby     tags103          pass
run tb/rneq_slice_weight15.sby     tags_apart       fail
run tb/rneq_slice_read_b.sby       pins101          pass
run tb/rneq_slice_read_b.sby       select_on_request fail
run tb/rneq_slice_read_b.sby       mutant101        pass
run tb/rneq_slice_read_b.sby       read_ahead       fail
run tb/rneq_read_users.sby        regs101          pass
run tb/rneq_read_users.sby        fetch_unchecked  fail
run tb/rneq_read_users.sby        trainer101       pass
run tb/rneq_read_users.sby        state_gate_open  fail
run tb/rneq_read_users.sby        scan_loads       fail
run tb/rneq_read_users.sby        collar101        pass
run tb/rneq_read_users.sby        compare_always   fail

src=$OUT/src
nets slice_nets slice_nets     pass rneq_top        rtl/*.sv
nets slice_nets reset_apart    fail rneq_top_mutant rtl/*.sv "$src/rneq_top_reset_apart.sv"
nets soft_loads soft_loads     pass rneq_top        rtl/*.sv
nets soft_loads soft_tapped    fail rneq_top_mutant rtl/*.sv "$src/rneq_top_soft_tapped.sv"
nets read_loads read_loads     pass rneq_top        rtl/*.sv
nets read_loads read_tapped    fail rneq_top_mutant rtl/*.sv "$src/rneq_top_read_tapped.sv"
nets read_loads capture_tapped fail rneq_top_mutant rtl/*.sv "$src/rneq_top_capture_tapped.sv" \
  "$src/rneq_capture_tapped.sv"

if [ $failures -ne 0 ]; then
  echo "MUTANT PROOFS FAILED: $failures task(s) gave the wrong result, see $OUT/TASK.log"
  exit 1
fi
echo "MUTANT PROOFS PASSED"
