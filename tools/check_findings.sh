#!/usr/bin/env bash
# check_findings.sh FINDINGS
# The equivalence job lets an x of the reference take any value. That is sound only for the x
# sources known here: the seeding unit's line buffer read past its 17 slots, which the reset makes
# unreachable, and a constant that the reference already named while the proof still passed with
# every x free. Any other x, undriven net, z or case directive in the findings fails the check.
# Every read past an end falls under the one finding "x Index", so each is also checked by the
# warning that names its array.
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

# READS PAST AN END
# The stream sweep reads its queue shifts and pending flow words behind a guard that keeps the
# index in range. Its word and gradient reads pass the end only for lane 5 of six at offset 3.
# The reset clears both stream positions, which then advance by six pixels or by the last two at
# 2046, so the offset stays even.
known_reads=(
  'rtl/fb_seed\.sv:[0-9]+: this read of line can pass the end '
  'rtl/fb_relax_stream\.sv:[0-9]+: this read of (word_data|grad_data|word_valid|right_valid|right_data|grad_valid|pending) can pass the end '
)
read_args=()
for pattern in "${known_reads[@]}"; do
  read_args+=(-e "^warning $pattern")
done

unexpected=$(grep -E '^warning .* can pass the end ' "$findings" | grep -vE "${read_args[@]}" || true)
if [ -n "$unexpected" ]; then
  echo "check_findings: reads past an end that the proof would take as free:"
  echo "$unexpected"
  exit 1
fi
echo "check_findings: only the known x sources"
