#!/usr/bin/env bash
set -euo pipefail

netlist=$1
stages=$2
work=$3

# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the
# real folder behind build/ and its inputs lie one folder below.
mkdir -p "$work"
work=$(cd "$work" && pwd -P)
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log" "$work/run.log"
mkdir "$work/in"

# REFERENCE
libraries=$(realpath $LIB_FILES $ADDITIONAL_LIBS)
gatesyn ref --top "$DESIGN_NAME" $(printf -- '--lib %s ' $libraries) --remove-port scan_out \
  --findings "$work/in/ref.findings" --threads "$NUM_THREADS" -o "$work/in/ref.v" $RTL_FILES

bash "$(dirname "$0")/check_findings.sh" "$work/in/ref.findings"

# NETLIST
python3 tools/drop_ports.py "$netlist" "$work/in/net.v" --top "$DESIGN_NAME" --port scan_out
cp -r "$stages" "$work/in/stages"

# JOB
# Both clocks count, so control_rule is off and glitches on clocks and resets are not looked for.
# The reference reads x where the seeding unit's line buffer index passes its 17 slots. The index
# is cleared by the reset and wraps after slot 16, so only a power-up state that the reset leaves
# reaches it; under golden_x: free the proof would have to hold for those states too, and found no
# relation between the registers. So an x of the reference may be any value (dont_care), and the
# reference's findings must name no other source of x than that read and a constant.
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN_NAME'
verilog_design2_top: '$DESIGN_NAME'
liberty_files: [$(printf "'%s', " $libraries | sed 's/, $//')]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'cfg_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $NUM_THREADS
budget_wall_s: ${EQUIV_WALL_S:-300}
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# PROOF
# Only exit 0 is a proof, since a real fault can also end as 2 (no answer).
cd "$work"
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Verdict:' run.log || tail -20 run.log
exit "${status:-0}"
