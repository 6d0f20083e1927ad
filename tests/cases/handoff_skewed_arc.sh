#!/usr/bin/env bash
# Hand-off views with one setup arc of the SS model 20 ps late, in its late and early file alike
#
# Usage: tests/cases/handoff_skewed_arc.sh HANDOFF_DIR CASES_DIR
set -euo pipefail

views=$1
run=$2/skewed_arc
root=$(cd "$(dirname "$0")/../.." && pwd)
report=$run/check.txt
pin=fc_valid
skew=20

# Link the good views, and add the skew to the first setup value of the pin in both files of the SS model
rm -rf "$run"
mkdir -p "$run"
for file in "$views"/hazelwood_egq*; do
  ln -s "$(realpath "$file")" "$run/"
done
for model in hazelwood_egq_SS.lib hazelwood_egq_SS_early.lib; do
  rm "$run/$model"
  awk -v pin="$pin" -v skew="$skew" '
    $0 ~ "^ *pin\\(\"" pin "\"\\) \\{" { inside = 1 }
    inside && /timing_type : setup_rising;/ { setup = 1 }
    inside && setup && !done && match($0, /values\("[-0-9.]+"\)/) {
      value = substr($0, RSTART + 8, RLENGTH - 10)
      sub(/values\("[-0-9.]+"\)/, sprintf("values(\"%.5f\")", value + skew))
      done = 1
    }
    { print }
    END { if (!done) exit 1 }
  ' "$views/$model" > "$run/$model"
done

echo "handoff_skewed_arc: the check must fail on a model arc $skew ps off the flat timing"
if python3 "$root/flow/handoff_check.py" --views "$run" --reference "$views/check" > "$report"; then
  cat "$report"
  echo "handoff_skewed_arc: FAIL, the check passed a skewed arc"
  exit 1
fi
if ! grep -q "^FAIL timing SS: arc off the flat timing: setup $pin clk rise: " "$report" \
   || grep '^FAIL' "$report" | grep -v -q "setup $pin clk rise"; then
  grep '^FAIL' "$report"
  echo "handoff_skewed_arc: FAIL, the check failed on something else than the skewed arc"
  exit 1
fi
grep '^FAIL' "$report"
echo "handoff_skewed_arc: PASS, the check rejects the skewed arc"
