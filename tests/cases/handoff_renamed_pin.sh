#!/usr/bin/env bash
# Hand-off views with a pin renamed in the abstract LEF
#
# Usage: tests/cases/handoff_renamed_pin.sh HANDOFF_DIR CASES_DIR
set -euo pipefail

views=$1
run=$2/renamed_pin
root=$(cd "$(dirname "$0")/../.." && pwd)
report=$run/check.txt
pin=fc_valid

# Link the good views, and give the LEF's pin another name
rm -rf "$run"
mkdir -p "$run"
for file in "$views"/hazelwood_egq*; do
  ln -s "$(realpath "$file")" "$run/"
done
rm "$run/hazelwood_egq.lef"
sed -e "s/^  PIN $pin\$/  PIN ${pin}_b/" -e "s/^  END $pin\$/  END ${pin}_b/" "$views/hazelwood_egq.lef" > "$run/hazelwood_egq.lef"
if ! grep -q "^  PIN ${pin}_b\$" "$run/hazelwood_egq.lef"; then
  echo "handoff_renamed_pin: FAIL, $pin was not renamed"
  exit 1
fi

echo "handoff_renamed_pin: the check must fail on a LEF pin that the other views name otherwise"
if python3 "$root/flow/handoff_check.py" --views "$run" --reference "$views/check" > "$report"; then
  cat "$report"
  echo "handoff_renamed_pin: FAIL, the check passed a renamed pin"
  exit 1
fi
if ! grep -q "^FAIL pins: LEF lacks the database pin: $pin\$" "$report" \
   || ! grep -q "^FAIL pins: LEF has a pin the database lacks: ${pin}_b\$" "$report" \
   || grep '^FAIL' "$report" | grep -v -q "$pin"; then
  grep '^FAIL' "$report"
  echo "handoff_renamed_pin: FAIL, the check failed on something else than the renamed pin"
  exit 1
fi
grep '^FAIL' "$report"
echo "handoff_renamed_pin: PASS, the check rejects the renamed pin"
