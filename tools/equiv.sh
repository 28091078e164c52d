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

# HINTS
# The first stage, read.v, writes a read past the end of an inner array dimension as a read of the
# next element, where the reference and the next stage hold x. Lane 5 of the six-lane stream sweep
# has such a read at offset 3, so the ladder of stages broke at its first rung, eqcheck dropped the
# hints, and its unguided search ended undecided on the scan netlists. The ladder therefore starts
# at the second stage. Hints are not believed, so the proof claims the same.
cp -r "$stages" "$work/in/stages"
rm -f "$work/in/stages/read.v"
grep -v $'^stage\tread\t' "$stages/ladder.txt" > "$work/in/stages/ladder.txt"

# JOB
# Both clocks count, so control_rule is off and glitches on clocks and resets are not looked for.
# The reference reads x where the seeding unit's line buffer index passes its 17 slots. The index
# is cleared by the reset and wraps after slot 16, so only a power-up state that the reset leaves
# reaches it; under golden_x: free the proof would have to hold for those states too, and found no
# relation between the registers. So an x of the reference may be any value (dont_care), and the
# reference's findings must name no other source of x than that read, the stream sweep's reads
# that check_findings.sh lists, and a constant.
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
