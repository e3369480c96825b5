#!/bin/bash
# ============================================================================
# mutant_proof.sh: eqcheck of one RTL mutant against its module
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

name=${1:-}
threads=${PROOF_THREADS:-4}
budget=${PROOF_BUDGET_S:-1200}

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------

# Each edit is FILE:LINE, the line as frozen, and what replaces it (empty
# deletes it). The numbers are those of the sign-off draw.
case "$name" in
  slice93)
    module=rneq_slice_weights
    edits=("rtl/rneq_slice_weights.sv:80" ".enable      (write | refresh | ~rst_n)," \
           ".enable      (write | refresh | rst_n),")
    ;;
  slice103)
    # The draw sticks write in the term of bank 0, weight 15 alone
    module=rneq_slice_weights
    edits=("rtl/rneq_slice_weights.sv:92" "end else if (write && write_bank == b[0] && write_addr == k[4:0]) begin" \
           "end else if ((write || (b == 0 && k == 15)) && write_bank == b[0] && write_addr == k[4:0]) begin")
    ;;
  slice107)
    module=rneq_slice_weights
    edits=("rtl/rneq_slice_weights.sv:75" "refresh <= write | ~rst_n;" "refresh <= write | 1'b1;")
    ;;
  top95)
    # The inverted IDLE match reaches term alone, so the IDLE arm no longer
    # clears it, and start clears it in the states that are neither IDLE nor
    # RUN (RUN's arm comes first).
    module=rneq_trainer
    edits=("rtl/rneq_trainer.sv:108" "term        <= 3'd0;" ""
           "rtl/rneq_trainer.sv:146" "endcase" \
           "endcase
      if (start && train_state != TRAIN_IDLE && train_state != TRAIN_RUN) term <= 3'd0;")
    ;;
  *)
    echo "usage: tools/mutant_proof.sh slice93|slice103|slice107|top95" >&2
    exit 5
    ;;
esac

for tool in gatesyn eqcheck python3; do
  command -v $tool > /dev/null || { echo "$name: missing tool $tool"; exit 5; }
done

# eqcheck refuses paths through links, so the work folder is resolved
mkdir -p build/mutant_proof
work=$(realpath build/mutant_proof)/$name
rm -rf "$work"
mkdir -p "$work/in" "$work/rtl" "$work/mutant_net"
cp rtl/*.sv "$work/rtl/"

# ----------------------------------------------------------------------------
# Mutated copy
# ----------------------------------------------------------------------------

python3 - "$work/rtl" "${edits[@]}" <<'EOF'
import sys

folder = sys.argv[1]
edits = sys.argv[2:]
# later lines first, so that the numbers of earlier edits hold
groups = sorted((edits[i:i + 3] for i in range(0, len(edits), 3)),
                key=lambda edit: int(edit[0].split(":")[1]), reverse=True)
for place, frozen, replacement in groups:
    path, line = place.split(":")
    target = "%s/%s" % (folder, path.split("/")[-1])
    lines = open(target).read().split("\n")
    number = int(line) - 1
    if lines[number].strip() != frozen:
        raise SystemExit("%s: line %s is '%s', not '%s'" % (path, line, lines[number].strip(), frozen))
    indent = lines[number][:len(lines[number]) - len(lines[number].lstrip())]
    lines[number:number + 1] = [indent + text for text in replacement.split("\n")] if replacement else []
    open(target, "w").write("\n".join(lines))
    print("mutated %s:%s" % (path, line))
EOF

# ----------------------------------------------------------------------------
# Reference of the frozen module, netlist of the mutant
# ----------------------------------------------------------------------------

export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
libs=$(echo 'source flow/kit.tcl; puts "$libs_ss $sram_lib"' | tclsh)
lib_flags=$(for lib in $libs; do echo --lib "$lib"; done)

gatesyn ref --top $module $lib_flags -y rtl --threads "$threads" -o "$work/in/ref.v" \
  rtl/$module.sv > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; exit 5; }
gatesyn ref --top $module $lib_flags -y "$work/rtl" --threads "$threads" -o "$work/mutant_ref.v" \
  "$work/rtl/$module.sv" > "$work/mutant_reference.log" 2>&1 || { tail -20 "$work/mutant_reference.log"; exit 5; }

echo "create_clock -name clk -period 1.0 [get_ports clk]" > "$work/clock.sdc"
FLOW_DIR=$root/flow SYNTH_TOP=$module SYNTH_OUT=$work/mutant_net SYNTH_THREADS=$threads \
  SYNTH_RTL=$work/rtl/$module.sv SYNTH_LIBRARY_DIR=$work/rtl SYNTH_BLACKBOXES="" SYNTH_PARAMETERS="" \
  SYNTH_MACRO_LIBS="" SYNTH_MACRO_LEFS="" SYNTH_SDC=$work/clock.sdc SIGNOFF_SDC_DIR=/opt/signoff \
  gatesyn tools/synth.tcl > "$work/synth.log" 2>&1 || { tail -20 "$work/synth.log"; exit 5; }
cp "$work/mutant_net/$module.v" "$work/in/net.v"
cp -r "$work/mutant_net/stages" "$work/in/stages"

# ----------------------------------------------------------------------------
# Jobs
# ----------------------------------------------------------------------------

lib_list=$(printf "'%s', " $libs | sed 's/, $//')

# The netlist against its own mutated RTL, register by register, shows that
# synthesis kept the mutant.
mkdir -p "$work/own/in"
cp "$work/mutant_ref.v" "$work/own/in/ref.v"
cp "$work/mutant_ref.v.boxes" "$work/own/in/ref.v.boxes"
cp "$work/in/net.v" "$work/own/in/net.v"
cp -r "$work/in/stages" "$work/own/in/stages"
sed -e "s|@TOP@|$module|" -e "s|@THREADS@|$threads|" -e "s|@LIBS@|$lib_list|" -e "s|@CLOCKS@|'clk'|" \
  -e "/^constants:/d" tools/eqcheck.job > "$work/own/job.yaml"

# The claim: after a reset of two cycles, the mutant's netlist and the
# frozen RTL give the same outputs whatever the inputs. Registers that no
# reset sets power up alike in both, and a clock gate counts as the enable of
# its registers, so that a mutant of a gate's enable is judged by what the
# registers load.
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$module'
verilog_design2_top: '$module'
liberty_files: [$lib_list]
mode: reset
reset: {rst_n: 0}
reset_cycles: 2
unset_registers: coupled
clock_gates: as_enables
golden_x: free
coarse_cells: true
clock: ['clk']
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget
EOF

# ----------------------------------------------------------------------------
# Runs and verdict
# ----------------------------------------------------------------------------

set +e
(cd "$work/own" && eqcheck --config job.yaml > own.log 2>&1)
own=$?
set -e
if [ $own -ne 0 ]; then
  tail -5 "$work/own/own.log"
  echo "$name: the mutant's netlist is not proved equal to its own RTL (exit $own)"
  exit 5
fi

set +e
(cd "$work" && eqcheck --config job.yaml > proof.log 2>&1)
status=$?
set -e
grep -E "Verdict|diagnosis" "$work/proof.log" | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' | head -8 || true
case $status in
  0) echo "$name: PROVED, $module with the mutant equals the frozen RTL after reset"; exit 0 ;;
  1) echo "$name: NOT EQUIVALENT, at the points listed above"; exit 1 ;;
  2) echo "$name: UNDECIDED within ${budget} s, which is no proof"; exit 2 ;;
  *) echo "$name: eqcheck could not judge (exit $status)"; exit 5 ;;
esac
