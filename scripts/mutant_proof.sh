#!/usr/bin/env bash
# Usage: scripts/mutant_proof.sh PATCH [FOLDER]
# Exit 0 when the mutant is proved equal at its unit's ports, 1 when the ports differ, 2 when
# the proof is undecided in its budget, 3 when the patch changes nothing and 4 when a step fails.
set -euo pipefail
trap 'echo "MUTANT proof stopped: a step failed"; exit 4' ERR

patch_file=$(realpath "$1")
name=$(basename "$patch_file" .patch)
work=${2:-build/mutproof/$name}
budget=${MUTANT_PROOF_WALL_S:-240}
reset_cycles=${MUTANT_PROOF_RESET_CYCLES:-4}
root=$(pwd -P)
export TMPDIR=/tmp

# UNIT
# The sequencer is proved with the frame clock gate that the top places beside it, so that both
# of its clocks come from clk.
changed=$(sed -n 's|^+++ b/||p' "$patch_file")
unit=$(basename "$changed" .sv)
top=$unit
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
if [ "$unit" = fb_seq ]; then
  top=fb_seq_frame
  files="$files $root/tests/cases/mutants/fb_seq_frame.sv"
fi

# COPIES
rm -rf "$work"
mkdir -p "$work/gold" "$work/mutant"
work=$(cd "$work" && pwd -P)
cp -r rtl "$work/gold/"
cp -r rtl "$work/mutant/"
patch --quiet -d "$work/mutant" -p1 < "$patch_file"
if diff -q -r "$work/gold/rtl" "$work/mutant/rtl" > /dev/null; then
  echo "MUTANT $name changes nothing"
  exit 3
fi
cd "$work"

# READING
# The RTL is read as the sign-off reads it for mutants. The kit's clock gate is a box here, and
# the miter turns it into the enables of the registers behind it.
cat > clock_gate_box.v <<'EOF'
(* blackbox *)
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
endmodule
EOF
for copy in gold mutant; do
  sources=$(for file in $files; do case $file in /*) echo "$file" ;; *) echo "$copy/$file" ;; esac; done)
  yosys -q -l "read_$copy.log" -p "read_verilog -lib clock_gate_box.v;
    read_slang --top $top -j 1 --single-unit --ignore-timing --ignore-assertions $(echo $sources);
    proc; flatten; opt_expr -mux_undef -mux_bool; opt_clean;
    memory -nomap; memory_map; opt_expr -mux_undef -mux_bool; opt_clean;
    rename $top $copy; write_rtlil $copy.il" > /dev/null
done

# MITER
# Lemmas beside the patch (NAME.sv, and NAME.differ for the registers that may differ) turn the
# proof into an induction over them.
lemmas=${patch_file%.patch}.sv
if [ -f "$lemmas" ]; then
  export MITER_LEMMAS=$lemmas MITER_DIFFER=${patch_file%.patch}.differ
fi
MITER_GOLD=gold.il MITER_MUTANT=mutant.il MITER_OUT=miter.il MITER_RESET_CYCLES=$reset_cycles \
  yosys -q -y "$root/scripts/mutant_miter.py" | tee miter.log

# PROOF BY INDUCTION
if [ -f "$lemmas" ]; then
  depth=${MUTANT_PROOF_DEPTH:-5}
  cat > induction.sby <<EOF
[options]
mode prove
depth $depth
timeout $budget

[engines]
smtbmc yices

[script]
read_rtlil miter.il
prep -top miter

[files]
miter.il
EOF
  start=$(date +%s)
  sby -f induction.sby > induction.log 2>&1 || true
  seconds=$(( $(date +%s) - start ))
  grep -E 'summary|DONE|failed|Status' induction.log | sed 's/^SBY *[0-9:]* *//' | tail -12 || true
  if grep -q 'DONE (PASS' induction.log; then
    echo "VERDICT $name proved equal by induction of depth $depth in $seconds s"
    exit 0
  fi
  if grep -q 'DONE (FAIL' induction.log; then
    python3 "$root/scripts/mutant_trace.py" induction/engine_0/trace.vcd | tee trace.txt
    if grep -q '^TRACE   port ' trace.txt; then
      echo "VERDICT $name differs, after $seconds s"
      exit 1
    fi
    echo "VERDICT $name undecided: a lemma or a register held equal fails from the reset, after $seconds s"
    exit 2
  fi
  if [ -f induction/engine_0/trace_induct.vcd ]; then
    python3 "$root/scripts/mutant_trace.py" induction/engine_0/trace_induct.vcd > induction_trace.txt || true
  fi
  echo "VERDICT $name undecided: the induction fails or runs out of time, after $seconds s"
  exit 2
fi

# MODEL
# The same steps as the formal tools take from a design to an and-inverter graph.
cat > model.ys <<'EOF'
read_rtlil miter.il
prep -top miter
flatten
opt_clean
formalff -setundef -clk2ff -ff2anyinit
setundef -undriven -anyseq
opt -fast
setattr -unset keep
opt -full
techmap
opt -fast
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
aigmap
opt_clean
write_aiger -I -B -zinit -no-startoffset miter.aig
EOF
yosys -q -l model.log -s model.ys > /dev/null 2> model.err
echo "MODEL $(head -1 miter.aig)"

# PROOF
# Signal correspondence first merges the registers that agree in both copies from the reset on,
# and property-directed reachability then works on what is left.
start=$(date +%s)
status=0
timeout $((budget + 60)) yosys-abc -c "read_aiger miter.aig; print_stats; &get; &scorr -F 2; &put;
  scleanup; print_stats; pdr -T $budget" > proof.log 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
grep -E 'i/o =|Property|asserted|timeout|Reached' proof.log | sed 's/\x1b\[[0-9;]*m//g' || true

if grep -q 'Property proved' proof.log; then
  echo "VERDICT $name proved equal in $seconds s"
  exit 0
fi
frame=$(sed -n 's/.*asserted in frame \([0-9]*\).*/\1/p' proof.log | head -1)
if [ -z "$frame" ]; then
  echo "VERDICT $name undecided after $seconds s (solver exit $status)"
  exit 2
fi

# TRACE
# A bounded run to the failing frame writes the waves, and the summary names the ports and
# inputs.
cat > trace.sby <<EOF
[options]
mode bmc
depth $((frame + 2))

[engines]
abc bmc3

[script]
read_rtlil miter.il
prep -top miter

[files]
miter.il
EOF
sby -f trace.sby > trace.log 2>&1 || true
python3 "$root/scripts/mutant_trace.py" trace/engine_0/trace.vcd | tee trace.txt
echo "VERDICT $name differs (the solver's failing frame $frame), after $seconds s"
exit 1
