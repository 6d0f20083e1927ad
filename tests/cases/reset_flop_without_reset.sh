#!/usr/bin/env bash
# Four-state reset check against a flop without reset
#
# Usage: tests/cases/reset_flop_without_reset.sh NETLIST WORKDIR
#
# The flop behind fc_ready (credit.ready_q) is made to hold its own value, so
# its reset no longer reaches it and it stays unknown from power-up. The check
# must fail, and report fc_ready unknown.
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
echo "reset_flop_without_reset: feeding credit.ready_q from its own output"
python3 - "$netlist" "$work/faulty.v" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
flops = re.findall(r"^\s*\w+\s+(\\credit\.ready_q\S*)\s+\((.*?)\);", text, re.M | re.S)
if len(flops) != 1:
    sys.exit(f"reset_flop_without_reset: expected one credit.ready_q flop, found {len(flops)}")
name, pins = flops[0]
output = re.search(r"\.QN\(\s*(\\\S+ |[\w$]+)\s*\)", pins)
data = re.search(r"\.D\(\s*(\\\S+ |[^()]+?)\s*\)", pins)
if not output or not data:
    sys.exit(f"reset_flop_without_reset: {name} has no D or QN connection")
held = pins.replace(data.group(0), f".D(~{output.group(1).strip()} )", 1)
text = text.replace(pins, held, 1)
open(sys.argv[2], "w").write(text)
print(f"reset_flop_without_reset: {name} D {data.group(1).strip()} -> ~{output.group(1).strip()}")
PY

# Indent the faulty netlist's log, so that its FIGURE and FAIL lines are not taken for the result of
# the check on the netlist itself
show_check() {
  sed 's/^/  [faulty] /' "$work/check.log"
}

# Run the check, which must fail on fc_ready
if "$root/tests/reset/check_reset.sh" "$work/faulty.v" "$work/check" > "$work/check.log" 2>&1; then
  show_check
  echo "FAIL reset_flop_without_reset: the check passed a flop without reset"
  exit 1
fi
show_check
if ! grep -q "^FAIL .* fc_ready is [xz]" "$work/check.log"; then
  echo "FAIL reset_flop_without_reset: the check failed, but did not report fc_ready unknown"
  exit 1
fi
unknown=$(sed -n 's/^FIGURE four_state_unknown_outputs \([0-9]*\)$/\1/p' "$work/check.log")
if [ -z "$unknown" ] || [ "$unknown" -lt 1 ]; then
  echo "FAIL reset_flop_without_reset: unknown output count '${unknown}', expected at least 1"
  exit 1
fi
echo "PASS reset_flop_without_reset: the check failed with fc_ready unknown ($unknown unknown outputs)"
