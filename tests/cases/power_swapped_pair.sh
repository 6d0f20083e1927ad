#!/usr/bin/env bash
# Power ratios from a swapped pair
#
# Usage: tests/cases/power_swapped_pair.sh POWER_OUT
set -euo pipefail

out=$1
root=$(cd "$(dirname "$0")/../.." && pwd)
report=$out/power_swapped_pair.txt

# Give the full-load run as the idle run and the idle run as full load
echo "power_swapped_pair: the ratios with full load and idle swapped must fail"
if "$root/tests/gate/power_check.py" ratios --idle "$out/full_load" --full "$out/idle" --partial "$out/partial" > "$report"; then
  cat "$report"
  echo "power_swapped_pair: FAIL, the check passed a swapped pair"
  exit 1
fi
if ! grep -q '^FAIL idle_power_pct' "$report"; then
  cat "$report"
  echo "power_swapped_pair: FAIL, the check failed without rejecting the idle ratio"
  exit 1
fi
grep -E '^FIGURE idle_power_pct|^FAIL' "$report"
echo "power_swapped_pair: PASS, the check rejects the pair"
