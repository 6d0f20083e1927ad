#!/usr/bin/env bash
# Idle SRAM check on an idle run with one forced write
#
# Usage: tests/cases/idle_sram_forced_write.sh POWER_OUT
set -euo pipefail

out=$1
root=$(cd "$(dirname "$0")/../.." && pwd)
run=$out/idle_sram_forced_write
report=$run/check.txt

# Run test=idle on the netlist with wen_in of payload bank 3 forced high from 2000 ns
"$root/tests/gate/power_run.sh" "$out" "$run" idle +force_macro_write
echo "idle_sram_forced_write: the idle SRAM check must fail"
if "$root/tests/gate/power_check.py" idle-sram "$run/bench.log" > "$report"; then
  cat "$report"
  echo "idle_sram_forced_write: FAIL, the check passed a forced write"
  exit 1
fi
# The macro clocks are gated off in idle, so the forced enable shows as enabled cycles and one rise, not as writes
if ! grep -q '^FAIL SRAM accesses in the idle run: 1 of 12 macros' "$report" ||
   ! grep -E -q '^payload_ram\.u_bank3 +128x64 +[0-9]+ +[0-9]+ +[1-9][0-9]* +1$' "$report"; then
  cat "$report"
  echo "idle_sram_forced_write: FAIL, the check did not single out the forced enable on payload bank 3"
  exit 1
fi
grep -E '^FAIL|^payload_ram\.u_bank3 ' "$report"
echo "idle_sram_forced_write: PASS, the check rejects the run"
