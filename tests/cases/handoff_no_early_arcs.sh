#!/usr/bin/env bash
# Hand-off views whose SS early model has lost its output arcs
#
# Usage: tests/cases/handoff_no_early_arcs.sh HANDOFF_DIR CASES_DIR
set -euo pipefail

views=$1
run=$2/no_early_arcs
root=$(cd "$(dirname "$0")/../.." && pwd)
report=$run/check.txt
model=hazelwood_egq_SS_early.lib

# Link the good views, and drop every clock-to-output group from the SS early model
rm -rf "$run"
mkdir -p "$run"
for file in "$views"/hazelwood_egq*; do
  ln -s "$(realpath "$file")" "$run/"
done
rm "$run/$model"
awk '
  depth == 0 && /^ *timing\(\) \{$/ { group = $0; depth = 1; next }
  depth > 0 {
    group = group "\n" $0
    depth += gsub(/\{/, "{") - gsub(/\}/, "}")
    if (depth == 0) {
      if (group ~ /timing_type : (rising|falling)_edge;/) removed++
      else print group
    }
    next
  }
  { print }
  END { if (!removed) exit 1; print "handoff_no_early_arcs: removed " removed " output arcs" > "/dev/stderr" }
' "$views/$model" > "$run/$model"

echo "handoff_no_early_arcs: the check must fail on an early model without its output arcs"
if python3 "$root/flow/handoff_check.py" --views "$run" --reference "$views/check" > "$report"; then
  cat "$report"
  echo "handoff_no_early_arcs: FAIL, the check passed a model without early arcs"
  exit 1
fi
if ! grep -q -E "^FAIL timing SS: arc off the flat timing: output \S+ \S+ (rise|fall) early: " "$report" \
   || ! grep -q -E "^FAIL liberty SS: early model differs from the late model beyond its output tables: .* lacks timing\((rising|falling)_edge " "$report" \
   || grep '^FAIL' "$report" | grep -v -q -E "^FAIL (timing|liberty) SS: |^FAIL liberty: .*${model%.lib}/" \
   || grep -q -E "^FAIL timing SS: arc off the flat timing: (setup|hold|output \S+ \S+ \S+ late)" "$report"; then
  grep '^FAIL' "$report"
  echo "handoff_no_early_arcs: FAIL, the check failed on something else than the early arcs"
  exit 1
fi
grep '^FAIL' "$report"
echo "handoff_no_early_arcs: PASS, the check rejects the model without early arcs"
