#!/usr/bin/env bash
# Power run whose activity matches too few pins
#
# Usage: tests/cases/power_wrong_scope.sh NETLIST POWER_OUT
set -euo pipefail

netlist=$1
out=$2
root=$(cd "$(dirname "$0")/../.." && pwd)
run=$out/power_wrong_scope
report=$run/check.txt

# Read the idle run's activity one level above the netlist, so no name matches
POWER_SCOPE=tb_hazelwood_egq/dut "$root/tests/gate/power_run.sh" --power "$netlist" "$out" "$run" idle
echo "power_wrong_scope: the ratios with activity on too few pins must fail"
if "$root/tests/gate/power_check.py" ratios --idle "$run" --full "$out/full_load" --partial "$out/partial" > "$report"; then
  cat "$report"
  echo "power_wrong_scope: FAIL, the check passed a run without activity"
  exit 1
fi
if ! grep -q '^FAIL .*% of pins\|^FAIL .*under 95%' "$report"; then
  cat "$report"
  echo "power_wrong_scope: FAIL, the check failed without rejecting the annotation"
  exit 1
fi
grep '^FAIL' "$report"
echo "power_wrong_scope: PASS, the check rejects the run"
