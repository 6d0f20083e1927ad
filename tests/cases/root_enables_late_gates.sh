#!/usr/bin/env bash
# Root-gate enable check on a tree budgeted with the root gates a whole period ahead, which it must fail
set -uo pipefail
flow_out=${1:-build/flow}
log=$flow_out/logs/root_enables_late_gates.log
mkdir -p "$(dirname "$log")"
echo "root enables, bad case: root gates budgeted 1250 ps ahead of their registers"
ROOT_GATE_LATENCY=1250 FLOW_OUT=$flow_out MEASURE_DB=$flow_out/3_place.odb TMPDIR=/tmp \
  openroad -no_init -no_splash -exit flow/report_root_enables.tcl > "$log" 2>&1
status=$?
grep -E '^root_enable' "$log"
if [ $status -ne 0 ] && grep -q 'root-gate enables miss setup' "$log"; then
  echo "PASS: the check failed on the late budget, as it must"
  exit 0
fi
echo "FAIL: the check did not fail on the late budget (exit $status), see $log"
exit 1
