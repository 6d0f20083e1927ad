#!/usr/bin/env bash
# Four-state reset check against a core reset synchronizer without its asynchronous clear
#
# Usage: tests/cases/reset_sync_without_clear.sh NETLIST WORKDIR
#
# Both flops of core_reset get their reset pin tied high, so rst_n no longer
# reaches the core and the outputs that must be low in reset are not. The
# check must fail on those outputs.
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 NETLIST WORKDIR" >&2
  exit 2
fi
netlist=$1
work=$2
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$work"

# Write the faulty netlist
echo "reset_sync_without_clear: tying the reset pins of core_reset high"
python3 - "$netlist" "$work/faulty.v" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
flops = re.findall(r"^\s*\w+\s+(\\core_reset\.(?:meta|sync)\S*)\s+\((.*?)\);", text, re.M | re.S)
if len(flops) != 2:
    sys.exit(f"reset_sync_without_clear: expected the two core_reset flops, found {len(flops)}")
for name, pins in flops:
    tied, count = re.subn(r"\.RESETN\([^()]*\)", ".RESETN(1'b1)", pins)
    if count != 1:
        sys.exit(f"reset_sync_without_clear: {name} has no RESETN pin")
    text = text.replace(pins, tied, 1)
    print(f"reset_sync_without_clear: {name} RESETN tied high")
open(sys.argv[2], "w").write(text)
PY

# Indent the faulty netlist's log, so that its FIGURE and FAIL lines are not taken for the result of
# the check on the netlist itself
show_check() {
  sed 's/^/  [faulty] /' "$work/check.log"
}

# Run the check, which must fail on the outputs held low in reset
if "$root/tests/reset/check_reset.sh" "$work/faulty.v" "$work/check" > "$work/check.log" 2>&1; then
  show_check
  echo "FAIL reset_sync_without_clear: the check passed a core reset that never asserts"
  exit 1
fi
show_check
if ! grep -q "^FAIL .* in reset: {xbar_ready, xbar_accept, link_valid, fc_ready}" "$work/check.log"; then
  echo "FAIL reset_sync_without_clear: the check failed, but not on the outputs held low in reset"
  exit 1
fi
echo "PASS reset_sync_without_clear: the check failed on the outputs held low in reset"
