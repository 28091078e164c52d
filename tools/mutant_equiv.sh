#!/usr/bin/env bash
# Usage: tools/mutant_equiv.sh PATCH [FOLDER]
# The frozen unit's reference against a netlist of the mutated unit, in eqcheck's mode reset.
# Only exit 0 is a proof.
set -euo pipefail

patch_file=$(realpath "$1")
name=$(basename "$patch_file" .patch)
work=${2:-build/mutproof/equiv_$name}
budget=${EQUIV_WALL_S:-240}
threads=${NUM_THREADS:-4}
root=$(pwd -P)

changed=$(sed -n 's|^+++ b/||p' "$patch_file")
unit=$(basename "$changed" .sv)
top=$unit
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
if [ "$unit" = fb_seq ]; then
  top=fb_seq_frame
  files="$files $root/tests/cases/mutants/fb_seq_frame.sv"
fi
kit=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}/lib/NLDM
libraries="$kit/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz $kit/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
  $kit/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz $kit/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
  $kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"

# COPIES
# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the
# real folder and its inputs lie one folder below.
rm -rf "$work"
mkdir -p "$work/in" "$work/gold" "$work/mutant"
work=$(cd "$work" && pwd -P)
cp -r rtl "$work/gold/"
cp -r rtl "$work/mutant/"
patch --quiet -d "$work/mutant" -p1 < "$patch_file"
cd "$work"
sources() {
  for file in $files; do case $file in /*) echo "$file" ;; *) echo "$1/$file" ;; esac; done
}

# REFERENCE AND NETLIST
gatesyn ref --top "$top" $(printf -- '--lib %s ' $libraries) --findings in/gold.findings \
  --threads "$threads" -o in/gold.v $(sources gold) > ref.log 2>&1
gatesyn --top "$top" $(printf -- '--lib %s ' $libraries) --registers keep --same-polarity \
  --threads "$threads" --stages in/stages -o in/mutant.v $(sources mutant) > synth.log 2>&1

# JOB
# The reference reads x where the seeding unit's line buffer index passes its 17 slots, which only
# a state that the reset clears reaches, so an x of the reference may be any value.
cat > job.yaml <<EOF
input_paths:
  - ['in/gold.v', 'in/gold.v.boxes']
  - ['in/mutant.v', 'in/gold.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(printf "'%s', " $libraries | sed 's/, $//')]
mode: reset
reset: {rst: 1}
reset_cycles: ${MUTANT_PROOF_RESET_CYCLES:-4}
golden_x: dont_care
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
trace_vcd: 'difference.vcd'
EOF

# PROOF
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Verdict:' run.log || tail -20 run.log
exit "$status"
