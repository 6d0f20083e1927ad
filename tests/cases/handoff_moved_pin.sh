#!/usr/bin/env bash
# Hand-off views with a west pin of the abstract LEF moved to the east edge
#
# Usage: tests/cases/handoff_moved_pin.sh HANDOFF_DIR CASES_DIR
set -euo pipefail

views=$1
run=$2/moved_pin
root=$(cd "$(dirname "$0")/../.." && pwd)
report=$run/check.txt
pin=rst_n

# Link the good views, and mirror the pin's shape onto the east edge of the LEF
rm -rf "$run"
mkdir -p "$run"
for file in "$views"/hazelwood_egq*; do
  ln -s "$(realpath "$file")" "$run/"
done
rm "$run/hazelwood_egq.lef"
awk -v pin="$pin" '
  /^  SIZE / { width = $2 }
  $0 == "  PIN " pin { inside = 1 }
  $0 == "  END " pin { inside = 0 }
  inside && $1 == "RECT" { $2 = sprintf("%.3f", width - $4); $4 = sprintf("%.3f", width); $0 = "        " $0; moved++ }
  { print }
  END { if (moved != 1) exit 1 }
' "$views/hazelwood_egq.lef" > "$run/hazelwood_egq.lef"

echo "handoff_moved_pin: the check must fail on a LEF pin on another side than in the database"
if python3 "$root/flow/handoff_check.py" --views "$run" --reference "$views/check" > "$report"; then
  cat "$report"
  echo "handoff_moved_pin: FAIL, the check passed a moved pin"
  exit 1
fi
if ! grep -q "^FAIL pins: LEF pin on another side or layer than in the database: $pin on east M4, database west M4\$" "$report" \
   || grep '^FAIL' "$report" | grep -v -q "$pin"; then
  grep '^FAIL' "$report"
  echo "handoff_moved_pin: FAIL, the check failed on something else than the moved pin"
  exit 1
fi
grep '^FAIL' "$report"
echo "handoff_moved_pin: PASS, the check rejects the moved pin"
