#!/usr/bin/env bash
# check_findings.sh FINDINGS
# The equivalence job lets an x of the reference take any value. That is sound only for the x
# sources known here: the seeding unit's line buffer read past its 17 slots, which the reset makes
# unreachable, and a constant that the reference already named while the proof still passed with
# every x free. Any other x, undriven net, z or case directive in the findings fails the check.
set -euo pipefail

findings=$1
[ -s "$findings" ] || { echo "check_findings: $findings is missing or empty"; exit 1; }

top=${DESIGN_NAME:-flameback_hdr}
known=(
  "x Const in $top"
  "x Index in $top"
  'x u_seed.line_read'
)
grep_args=()
for line in "${known[@]}"; do
  grep_args+=(-e "$line")
done

unexpected=$(grep -E '^(x|z|undriven|full_case|parallel_case) ' "$findings" | grep -vxF "${grep_args[@]}" || true)
if [ -n "$unexpected" ]; then
  echo "check_findings: sources of x in the reference that the proof would take as free:"
  echo "$unexpected"
  exit 1
fi
echo "check_findings: only the known x sources"
