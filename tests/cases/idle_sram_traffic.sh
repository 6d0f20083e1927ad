#!/usr/bin/env bash
# Idle SRAM check fed a run with traffic
#
# Usage: tests/cases/idle_sram_traffic.sh POWER_OUT
set -euo pipefail

out=$1
root=$(cd "$(dirname "$0")/../.." && pwd)
report=$out/idle_sram_traffic.txt

# Check the gate-level test=partial run as if it were the idle run
echo "idle_sram_traffic: the idle SRAM check on the test=partial run must fail"
if "$root/tests/gate/power_check.py" idle-sram "$out/partial/bench.log" > "$report"; then
  cat "$report"
  echo "idle_sram_traffic: FAIL, the check passed a run with traffic"
  exit 1
fi
if ! grep -q '^FAIL SRAM accesses in the idle run: 12 of 12 macros' "$report"; then
  cat "$report"
  echo "idle_sram_traffic: FAIL, the check failed without finding the accesses on every macro"
  exit 1
fi
grep '^FAIL' "$report"
echo "idle_sram_traffic: PASS, the check rejects the run"
